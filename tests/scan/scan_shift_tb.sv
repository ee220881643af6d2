// Shifts a seeded random pattern through every scan chain and checks scan_out and the regional gates.
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef TOP
  localparam int CHAINS = 12;
  localparam int GATES = 8;
`else
  localparam int CHAINS = 2;
`endif
  localparam int MAX_CYCLES = 16384;
  localparam int CHECK_BITS = 256;        // after the longest chain has filled
  localparam int SEARCH_BITS = 64;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  // DESIGN
  // Functional inputs are left open. With SE high the SDFHx1 ignores D, so
  // their values stay off the chains.
`ifdef TOP
  maradi_opn dut (
    .core_clk   (1'b0),
    .cfg_clk    (1'b0),
    .scan_clk   (clk),
    .core_rst_n (1'b1),
    .cfg_rst_n  (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  opn_port dut (
    .core_clk (clk),
    .reset_n  (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

`ifdef TOP
  // REGIONAL GATES
  // Each ICG latches ENA or SE while CLK is low, and that effective enable
  // lets the next CLK pulse through to GCLK.
  localparam string GATE_NAMES [GATES] = '{"u_gate_port0", "u_gate_port1", "u_gate_port2", "u_gate_port3",
                                           "u_gate_landing0", "u_gate_landing1", "u_gate_landing2", "u_gate_landing3"};
  wire [GATES-1:0] gate_enable;
  wire [GATES-1:0] gated_clk;
  wire [31:0]      gate_edges [GATES];

  assign gate_enable[0] = dut.\u_gate_port0.u_icg .ENA | dut.\u_gate_port0.u_icg .SE;
  assign gate_enable[1] = dut.\u_gate_port1.u_icg .ENA | dut.\u_gate_port1.u_icg .SE;
  assign gate_enable[2] = dut.\u_gate_port2.u_icg .ENA | dut.\u_gate_port2.u_icg .SE;
  assign gate_enable[3] = dut.\u_gate_port3.u_icg .ENA | dut.\u_gate_port3.u_icg .SE;
  assign gate_enable[4] = dut.\u_gate_landing0.u_icg .ENA | dut.\u_gate_landing0.u_icg .SE;
  assign gate_enable[5] = dut.\u_gate_landing1.u_icg .ENA | dut.\u_gate_landing1.u_icg .SE;
  assign gate_enable[6] = dut.\u_gate_landing2.u_icg .ENA | dut.\u_gate_landing2.u_icg .SE;
  assign gate_enable[7] = dut.\u_gate_landing3.u_icg .ENA | dut.\u_gate_landing3.u_icg .SE;

  assign gated_clk[0] = dut.\u_gate_port0.u_icg .GCLK;
  assign gated_clk[1] = dut.\u_gate_port1.u_icg .GCLK;
  assign gated_clk[2] = dut.\u_gate_port2.u_icg .GCLK;
  assign gated_clk[3] = dut.\u_gate_port3.u_icg .GCLK;
  assign gated_clk[4] = dut.\u_gate_landing0.u_icg .GCLK;
  assign gated_clk[5] = dut.\u_gate_landing1.u_icg .GCLK;
  assign gated_clk[6] = dut.\u_gate_landing2.u_icg .GCLK;
  assign gated_clk[7] = dut.\u_gate_landing3.u_icg .GCLK;

  for (genvar g = 0; g < GATES; g++) begin : g_gate
    int edges = 0;
    always @(posedge gated_clk[g]) edges <= edges + 1;
    assign gate_edges[g] = edges;
  end
`endif

`ifdef GATING_ENABLE
  // CTRL BIT 0
  // gating_enable.svh, which the script writes, connects this to the QN pin
  // of the register's flop, the inverse of gating_enable.
  wire gating_enable_qn;
  `include "gating_enable.svh"
`endif

  int   length [CHAINS];
  logic pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];

  // Cycles after which the pattern first shows at scan_out for SEARCH_BITS
  // bits in a row, with the inversion of that many stages, or -1.
  function automatic int seen_after(int chain, int cycles);
    for (int delay = 1; delay + SEARCH_BITS <= cycles; delay++) begin
      int wrong = 0;
      for (int k = delay; k < delay + SEARCH_BITS; k++) begin
        if (observed[chain][k] !== (pattern[chain][k - delay] ^ (delay % 2 == 1))) wrong++;
      end
      if (wrong == 0) return delay;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int cycles;
    int seed;
    int passed;
    int failed;
    int hold;
    int gating_chain;
    int gating_position;
    int gates_failed;
    int gating_wrong;
`ifdef TOP
    int          closed [GATES];
    int          closed_held [GATES][2];
    int          first_closed [GATES];
    logic        first_enable [GATES];
    int          first_edges [GATES];
    int          cycles_held [2];
    logic [31:0] edges_before [GATES];
    logic [GATES-1:0] enable_low;
    int          gates_passed;
`endif
`ifdef GATING_ENABLE
    int   gating_first;
    logic gating_expected_first;
`endif

    // CHAIN LENGTHS
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int given;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), given) || given < 1) begin
        $fatal(1, "SCAN-FAIL chain %0d: no length given", c);
      end
      length[c] = given;
      if (given > longest) longest = given;
    end

    // GATING_ENABLE POSITION
    // The register is a scan flop, so every bit of its chain's pattern
    // passes through it. The chain's first bits hold it at 0 for a whole
    // load of the longest chain and then at 1 for another, and the random
    // tail after them still checks that chain.
    hold = 0;
    gating_chain = -1;
    gating_position = 0;
`ifdef GATING_ENABLE
    if (!$value$plusargs("gating_chain=%d", gating_chain) || gating_chain < 0 || gating_chain >= CHAINS
        || !$value$plusargs("gating_position=%d", gating_position) || gating_position < 1
        || gating_position > length[gating_chain]) begin
      $fatal(1, "SCAN-FAIL gating_enable: no chain and position given");
    end
    hold = longest;
`endif
    cycles = 2 * hold + longest + CHECK_BITS;
    if (cycles >= MAX_CYCLES) $fatal(1, "SCAN-FAIL chains of %0d flops exceed the bench", longest);

    // PATTERN
    // After edge n, flop p of a chain holds bit n-p of its pattern, inverted
    // when p is even. Bits 0 to hold-1 of the gating_enable chain put 0 in
    // the register and the next hold bits put 1.
    seed = 32'h5ca7_0001;
    for (int c = 0; c < CHAINS; c++) begin
      for (int n = 0; n < cycles; n++) pattern[c][n] = 1'($random(seed));
    end
    for (int n = 0; n < 2 * hold; n++) begin
      pattern[gating_chain][n] = 1'(n >= hold) ^ (gating_position % 2 == 0);
    end

    // SHIFT
    // Bit n is applied before edge n+1 and observed after each edge. Every
    // SDFHx1 stage inverts, so a chain of L flops returns bit n after edge
    // n+L, inverted when L is odd. Shift cycle n+1 ends with edge n+1, and
    // the enables and gating_enable are read in its low phase, when the
    // gates latch.
`ifdef TOP
    for (int g = 0; g < GATES; g++) begin
      closed[g] = 0;
      closed_held[g] = '{0, 0};
      first_closed[g] = 0;
    end
    cycles_held = '{0, 0};
`endif
    gating_wrong = 0;
`ifdef GATING_ENABLE
    gating_first = 0;
`endif
    @(negedge clk);
    for (int n = 0; n < cycles; n++) begin
      int held;
      for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][n];
      held = -1;
      if (hold > 0 && n >= gating_position && n - gating_position < 2 * hold) begin
        held = int'(n - gating_position >= hold);
      end
`ifdef GATING_ENABLE
      if (held >= 0 && !gating_enable_qn !== 1'(held)) held = -1;
      if (n >= gating_position) begin
        logic expected;
        expected = pattern[gating_chain][n - gating_position] ^ (gating_position % 2 == 0);
        if (!gating_enable_qn !== expected) begin
          if (gating_wrong == 0) begin
            gating_first = n + 1;
            gating_expected_first = expected;
          end
          gating_wrong++;
        end
      end
`endif
`ifdef TOP
      enable_low = gate_enable;
      for (int g = 0; g < GATES; g++) edges_before[g] = gate_edges[g];
      if (held >= 0) cycles_held[held]++;
`endif
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) observed[c][n + 1] = scan_out[c];
`ifdef TOP
      for (int g = 0; g < GATES; g++) begin
        int rises;
        rises = int'(gate_edges[g] - edges_before[g]);
        if (enable_low[g] !== 1'b1 || rises != 1) begin
          if (closed[g] == 0) begin
            first_closed[g] = n + 1;
            first_enable[g] = enable_low[g];
            first_edges[g] = rises;
          end
          closed[g]++;
          if (held >= 0) closed_held[g][held]++;
        end
      end
`endif
    end

    // CHECK
    passed = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int   wrong;
      int   first;
      logic expected_first;
      logic got_first;
      wrong = 0;
      first = -1;
      for (int k = length[c]; k <= cycles; k++) begin
        logic expected;
        expected = pattern[c][k - length[c]] ^ (length[c] % 2 == 1);
        if (observed[c][k] !== expected) begin
          if (first < 0) begin
            first = k;
            expected_first = expected;
            got_first = observed[c][k];
          end
          wrong++;
        end
      end
      if (wrong == 0) begin
        $display("SCAN-PASS chain %0d: %0d flops, %0d bits out of scan_out after exactly %0d cycles",
                 c, length[c], cycles - length[c] + 1, length[c]);
        passed++;
      end else begin
        int    delay;
        string seen;
        delay = seen_after(c, cycles);
        if (delay < 0) seen = "pattern never seen at scan_out";
        else seen = $sformatf("pattern seen after %0d cycles", delay);
        $display("SCAN-FAIL chain %0d: %0d of %0d bits wrong, first after cycle %0d (expected %b, got %b), %s",
                 c, wrong, cycles - length[c] + 1, first, expected_first, got_first, seen);
        failed++;
      end
    end

    // GATING_ENABLE CHECK
`ifdef GATING_ENABLE
    if (gating_wrong == 0) begin
      $display("SCAN-PASS gating_enable: chain %0d flop %0d, held at 0 in cycles %0d to %0d and at 1 in cycles %0d to %0d",
               gating_chain, gating_position, gating_position + 1, gating_position + hold,
               gating_position + hold + 1, gating_position + 2 * hold);
    end else begin
      $display("SCAN-FAIL gating_enable: chain %0d flop %0d differs from the shifted pattern in %0d of %0d cycles, first cycle %0d (expected %b)",
               gating_chain, gating_position, gating_wrong, cycles - gating_position, gating_first,
               gating_expected_first);
    end
`endif

    // GATE CHECK
    gates_failed = 0;
`ifdef TOP
    gates_passed = 0;
    for (int g = 0; g < GATES; g++) begin
      string held_counts;
      held_counts = "";
      if (closed[g] == 0) begin
        if (hold > 0) begin
          held_counts = $sformatf(", %0d of them with gating_enable held at 0 and %0d at 1",
                                  cycles_held[0], cycles_held[1]);
        end
        $display("SCAN-PASS gate %s: open in all %0d shift cycles%s", GATE_NAMES[g], cycles, held_counts);
        gates_passed++;
      end else begin
        if (hold > 0) begin
          held_counts = $sformatf(" (%0d of %0d with gating_enable held at 0, %0d of %0d at 1)",
                                  closed_held[g][0], cycles_held[0], closed_held[g][1], cycles_held[1]);
        end
        $display("SCAN-FAIL gate %s: closed in %0d of %0d shift cycles%s, first cycle %0d: enable %b, %0d rising edges at GCLK",
                 GATE_NAMES[g], closed[g], cycles, held_counts, first_closed[g], first_enable[g], first_edges[g]);
        gates_failed++;
      end
    end
    $display("scan shift gates: %0d passed, %0d failed", gates_passed, gates_failed);
`endif

    $display("scan shift: %0d passed, %0d failed", passed, failed);
    if (failed > 0 || gates_failed > 0 || gating_wrong > 0) $fatal(1, "scan shift failed");
    $finish;
  end

endmodule
