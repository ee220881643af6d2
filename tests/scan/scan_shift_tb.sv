// Shifts a seeded random pattern through every scan chain of a stitched netlist and checks scan_out.
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef TOP
  localparam int CHAINS = 12;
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
    cycles = longest + CHECK_BITS;
    if (cycles >= MAX_CYCLES) $fatal(1, "SCAN-FAIL chains of %0d flops exceed the bench", longest);

    // PATTERN
    seed = 32'h5ca7_0001;
    for (int c = 0; c < CHAINS; c++) begin
      for (int n = 0; n < cycles; n++) pattern[c][n] = 1'($random(seed));
    end

    // SHIFT
    // Bit n is applied before edge n+1 and observed after each edge. Every
    // SDFHx1 stage inverts, so a chain of L flops returns bit n after edge
    // n+L, inverted when L is odd.
    @(negedge clk);
    for (int n = 0; n < cycles; n++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][n];
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) observed[c][n + 1] = scan_out[c];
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

    $display("scan shift: %0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "scan shift failed");
    $finish;
  end

endmodule
