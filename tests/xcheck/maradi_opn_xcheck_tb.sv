// Four-state check that no control output of maradi_opn is unknown once its resets have acted.
`timescale 1ns / 1ps

module maradi_opn_xcheck_tb;

  localparam real CORE_PERIOD = 1.0714;
  localparam int  CORE_HOLD = 2;         // core_clk cycles, the least the interface allows
  localparam int  CFG_HOLD = 2;          // cfg_clk cycles
  localparam int  CYCLES = 200;          // core_clk cycles after the release
  localparam int  TRAFFIC_END = 120;
  localparam int  MAX_REPORTS = 20;
  localparam int  LINK_DEPTH = opn_pkg::LINK_DEPTH;

  // CTRL with the counters on and the gates following the lookahead. Bit 0 is
  // gate_override up to release 1.0 and gating_enable from release 1.1 (run.sh).
`ifdef GATING_ENABLE
  localparam logic [31:0] CTRL_GATING = 32'h3;
`else
  localparam logic [31:0] CTRL_GATING = 32'h2;
`endif

  // DUT PORTS
  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         scan_clk;
  logic         core_rst_n, cfg_rst_n;
  logic         test_mode, scan_en;
  logic [11:0]  scan_in;
  wire  [11:0]  scan_out;

  logic [1:0]   copy_valid [4];
  logic [127:0] copy_value [4];
  logic [19:0]  copy_tag [4];
  logic [3:0]   copy_dest [4];
  logic [3:0]   copy_lookahead;
  logic [1:0]   rf_grant [4];
  wire  [2:0]   credit_return [4];
  wire  [1:0]   wakeup_valid [4];
  wire  [19:0]  wakeup_tag [4];
  wire  [1:0]   rf_write_valid [4];
  wire  [19:0]  rf_write_tag [4];
  wire  [127:0] rf_write_value [4];

  logic [7:0]   axi_awaddr;
  logic         axi_awvalid;
  wire          axi_awready;
  logic [31:0]  axi_wdata;
  logic         axi_wvalid;
  wire          axi_wready;
  wire  [1:0]   axi_bresp;
  wire          axi_bvalid;
  logic         axi_bready;
  logic [7:0]   axi_araddr;
  logic         axi_arvalid;
  wire          axi_arready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_rvalid;
  logic         axi_rready;

  maradi_opn dut (
    .core_clk          (core_clk),
    .cfg_clk           (cfg_clk),
    .scan_clk          (scan_clk),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .copy_c0_valid     (copy_valid[0]),
    .copy_c0_value     (copy_value[0]),
    .copy_c0_tag       (copy_tag[0]),
    .copy_c0_dest      (copy_dest[0]),
    .copy_c0_lookahead (copy_lookahead[0]),
    .credit_c0_return  (credit_return[0]),
    .wakeup_c0_valid   (wakeup_valid[0]),
    .wakeup_c0_tag     (wakeup_tag[0]),
    .rf_write_c0_valid (rf_write_valid[0]),
    .rf_write_c0_tag   (rf_write_tag[0]),
    .rf_write_c0_value (rf_write_value[0]),
    .rf_grant_c0       (rf_grant[0]),
    .copy_c1_valid     (copy_valid[1]),
    .copy_c1_value     (copy_value[1]),
    .copy_c1_tag       (copy_tag[1]),
    .copy_c1_dest      (copy_dest[1]),
    .copy_c1_lookahead (copy_lookahead[1]),
    .credit_c1_return  (credit_return[1]),
    .wakeup_c1_valid   (wakeup_valid[1]),
    .wakeup_c1_tag     (wakeup_tag[1]),
    .rf_write_c1_valid (rf_write_valid[1]),
    .rf_write_c1_tag   (rf_write_tag[1]),
    .rf_write_c1_value (rf_write_value[1]),
    .rf_grant_c1       (rf_grant[1]),
    .copy_c2_valid     (copy_valid[2]),
    .copy_c2_value     (copy_value[2]),
    .copy_c2_tag       (copy_tag[2]),
    .copy_c2_dest      (copy_dest[2]),
    .copy_c2_lookahead (copy_lookahead[2]),
    .credit_c2_return  (credit_return[2]),
    .wakeup_c2_valid   (wakeup_valid[2]),
    .wakeup_c2_tag     (wakeup_tag[2]),
    .rf_write_c2_valid (rf_write_valid[2]),
    .rf_write_c2_tag   (rf_write_tag[2]),
    .rf_write_c2_value (rf_write_value[2]),
    .rf_grant_c2       (rf_grant[2]),
    .copy_c3_valid     (copy_valid[3]),
    .copy_c3_value     (copy_value[3]),
    .copy_c3_tag       (copy_tag[3]),
    .copy_c3_dest      (copy_dest[3]),
    .copy_c3_lookahead (copy_lookahead[3]),
    .credit_c3_return  (credit_return[3]),
    .wakeup_c3_valid   (wakeup_valid[3]),
    .wakeup_c3_tag     (wakeup_tag[3]),
    .rf_write_c3_valid (rf_write_valid[3]),
    .rf_write_c3_tag   (rf_write_tag[3]),
    .rf_write_c3_value (rf_write_value[3]),
    .rf_grant_c3       (rf_grant[3]),
    .axi_awaddr        (axi_awaddr),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_wdata         (axi_wdata),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_araddr        (axi_araddr),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready)
  );

  // CLOCKS
  // cfg_clk toggles at every rising edge of core_clk, so the two are edge aligned.
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  // RUN STATE
  int cycle;                             // core_clk cycle, counted at falling edges
  int release_edge;                      // e, the first edge sampling core_rst_n high
  bit core_released, cfg_released;
  int reports, unknown_count, checked_count;
  int sent, woken, written;
  int credits [4][3];
  int next_relation [4];

  function automatic void flag(string name, int bits);
    unknown_count++;
    if (reports < MAX_REPORTS) $display("XCHECK-FAIL cycle %0d: %s is unknown (%0d bits)", cycle, name, bits);
    reports++;
  endfunction

  function automatic int unknown_bits(logic [31:0] value, int width);
    int count;
    count = 0;
    for (int i = 0; i < width; i++)
      if ($isunknown(value[i])) count++;
    return count;
  endfunction

  function automatic void check(string name, logic [31:0] value, int width);
    int count;
    checked_count++;
    count = unknown_bits(value, width);
    if (count > 0) flag(name, count);
  endfunction

  // TOP OUTPUTS
  // The reset masks hold the cluster and AXI handshake outputs low from the fall of each pin, so
  // they are checked in every cycle. A response is checked while its valid is high, as AXI
  // allows an unknown response beside a low valid.
  function automatic void check_top();
    for (int n = 0; n < 4; n++) begin
      check($sformatf("credit_c%0d_return", n), 32'(credit_return[n]), 3);
      check($sformatf("wakeup_c%0d_valid", n), 32'(wakeup_valid[n]), 2);
      check($sformatf("rf_write_c%0d_valid", n), 32'(rf_write_valid[n]), 2);
    end
    check("axi_awready", 32'(axi_awready), 1);
    check("axi_wready", 32'(axi_wready), 1);
    check("axi_bvalid", 32'(axi_bvalid), 1);
    check("axi_arready", 32'(axi_arready), 1);
    check("axi_rvalid", 32'(axi_rvalid), 1);
    if (axi_bvalid === 1'b1) check("axi_bresp", 32'(axi_bresp), 2);
    if (axi_rvalid === 1'b1) check("axi_rresp", 32'(axi_rresp), 2);
  endfunction

  // PARTITION AND LANDING BUFFER OUTPUTS
  // These are checked from cycle e+4, once every regional reset stage has released.
  function automatic void check_regions();
    check("u_port0.busy", 32'(dut.u_port0.busy), 1);
    check("u_port1.busy", 32'(dut.u_port1.busy), 1);
    check("u_port2.busy", 32'(dut.u_port2.busy), 1);
    check("u_port3.busy", 32'(dut.u_port3.busy), 1);
    check("u_port0.dest_error", 32'(dut.u_port0.dest_error), 1);
    check("u_port1.dest_error", 32'(dut.u_port1.dest_error), 1);
    check("u_port2.dest_error", 32'(dut.u_port2.dest_error), 1);
    check("u_port3.dest_error", 32'(dut.u_port3.dest_error), 1);
    check("u_port0.link_out_valid", 32'(dut.u_port0.link_out_valid), 3);
    check("u_port1.link_out_valid", 32'(dut.u_port1.link_out_valid), 3);
    check("u_port2.link_out_valid", 32'(dut.u_port2.link_out_valid), 3);
    check("u_port3.link_out_valid", 32'(dut.u_port3.link_out_valid), 3);
    check("u_port0.link_out_credit", 32'(dut.u_port0.link_out_credit), 3);
    check("u_port1.link_out_credit", 32'(dut.u_port1.link_out_credit), 3);
    check("u_port2.link_out_credit", 32'(dut.u_port2.link_out_credit), 3);
    check("u_port3.link_out_credit", 32'(dut.u_port3.link_out_credit), 3);
    check("u_landing0.busy", 32'(dut.u_landing0.busy), 1);
    check("u_landing1.busy", 32'(dut.u_landing1.busy), 1);
    check("u_landing2.busy", 32'(dut.u_landing2.busy), 1);
    check("u_landing3.busy", 32'(dut.u_landing3.busy), 1);
    check("u_landing0.land_credit", 32'(dut.u_landing0.land_credit), 2);
    check("u_landing1.land_credit", 32'(dut.u_landing1.land_credit), 2);
    check("u_landing2.land_credit", 32'(dut.u_landing2.land_credit), 2);
    check("u_landing3.land_credit", 32'(dut.u_landing3.land_credit), 2);
  endfunction

  // CLUSTERS
  // Each cluster sends one copy per cycle on lane 0, to the remote clusters in turn, and a
  // credit pulse counted in one cycle can be spent from the next.
  function automatic void drive_clusters(bit lookahead, bit sending);
    for (int n = 0; n < 4; n++) begin
      copy_valid[n] = 2'b00;
      copy_lookahead[n] = lookahead;
      if (sending) begin
        int first;
        first = next_relation[n];
        for (int j = 0; j < 3; j++) begin
          int r;
          r = (first + j) % 3;
          if (copy_valid[n] == 2'b00 && credits[n][r] > 0) begin
            credits[n][r]--;
            next_relation[n] = (r + 1) % 3;
            copy_valid[n] = 2'b01;
            copy_dest[n] = {2'b00, 2'(n ^ (r + 1))};
            copy_tag[n] = {10'd0, 10'(sent)};
            copy_value[n] = {64'd0, 32'(sent) * 32'h9E37_79B9, 32'(sent)};
            sent++;
          end
        end
      end
      for (int r = 0; r < 3; r++)
        if (credit_return[n][r] === 1'b1) credits[n][r]++;
      if (wakeup_valid[n][0] === 1'b1) woken++;
      if (wakeup_valid[n][1] === 1'b1) woken++;
      if (rf_write_valid[n][0] === 1'b1) written++;
      if (rf_write_valid[n][1] === 1'b1) written++;
    end
  endfunction

  // AXI MASTER
  // Inputs change at falling edges of core_clk in the first half of a cfg_clk cycle.
  task automatic cfg_step();
    do @(negedge core_clk); while (cfg_clk !== 1'b1);
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    axi_awaddr = address;
    axi_wdata = data;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    do cfg_step(); while (axi_awready !== 1'b1);
    cfg_step();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (axi_bvalid !== 1'b1) cfg_step();
    if (axi_bresp !== 2'b00) begin
      $display("XCHECK-FAIL write of %h to 0x%02h answered %b", data, address, axi_bresp);
      reports++;
    end
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do cfg_step(); while (axi_arready !== 1'b1);
    cfg_step();
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1) cfg_step();
    data = axi_rdata;
    if (axi_rresp !== 2'b00) begin
      $display("XCHECK-FAIL read of 0x%02h answered %b", address, axi_rresp);
      reports++;
    end
  endtask

  // BAD CASE
  // One landing-buffer register is held unknown through every reset edge, as if it had no
  // reset, and released in cycle e+3. The check must then fail on rf_write_c1_valid.
`ifdef XCHECK_BAD
  initial begin
    force dut.u_landing1.prefetch_count = 'x;
    wait (core_released);
    while (cycle != release_edge + 3) @(negedge core_clk);
    #(CORE_PERIOD / 4.0);
    release dut.u_landing1.prefetch_count;
    $display("bad case: prefetch_count of u_landing1 left unknown after the reset");
  end
`endif

  // INPUTS AND RESETS
  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    copy_lookahead = '0;
    for (int n = 0; n < 4; n++) begin
      copy_valid[n] = '0;
      copy_value[n] = '0;
      copy_tag[n] = '0;
      copy_dest[n] = '0;
      rf_grant[n] = 2'b11;
      next_relation[n] = n % 3;
      for (int r = 0; r < 3; r++) credits[n][r] = 0;
    end
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    cycle = 1;
    core_released = 0;
    cfg_released = 0;
    reports = 0;
    unknown_count = 0;
    checked_count = 0;
    sent = 0;
    woken = 0;
    written = 0;
  end

  // Both pins fall at time zero and rise at falling edges of core_clk after their hold.
  initial begin
    repeat (CORE_HOLD) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    release_edge = cycle + 1;
    core_released = 1;
  end

  initial begin
    repeat (CFG_HOLD) @(posedge cfg_clk);
    @(negedge core_clk);
    cfg_rst_n = 1'b1;
    cfg_released = 1;
  end

  // CYCLE LOOP
  always @(negedge core_clk) begin
    cycle <= cycle + 1;
    check_top();
    if (core_released && cycle >= release_edge + 4) check_regions();
    drive_clusters(core_released && cycle >= release_edge + 4 && cycle < release_edge + TRAFFIC_END,
                   core_released && cycle >= release_edge + 5 && cycle < release_edge + TRAFFIC_END);
  end

  // REGISTER TRAFFIC AND END OF RUN
  initial begin
    logic [31:0] data;
    wait (core_released && cfg_released);
    repeat (8) cfg_step();
    axi_read(8'h0C, data);
    if (data !== 32'(LINK_DEPTH)) begin
      $display("XCHECK-FAIL PARAM read %h", data);
      reports++;
    end
    axi_write(8'h00, CTRL_GATING);
    repeat (30) cfg_step();
    axi_write(8'h04, 32'h0);
    axi_read(8'h40, data);
    axi_read(8'h08, data);
    axi_write(8'h08, 32'hFF);
    wait (cycle == release_edge + CYCLES);
    if (woken != sent || written != sent) begin
      $display("XCHECK-FAIL traffic did not complete: %0d copies sent, %0d woken, %0d written", sent, woken, written);
      reports++;
    end

    // With the gating on, every regional gate has closed once the traffic stopped.
    if (dut.port_enable !== 4'b0000 || dut.landing_enable !== 4'b0000) begin
      $display("XCHECK-FAIL gates open after the traffic: port %b, landing %b; CTRL %h did not turn the gating on",
               dut.port_enable, dut.landing_enable, CTRL_GATING);
      reports++;
    end
    $display("xcheck: %0d cycles, %0d copies sent, %0d woken, %0d written, %0d output checks, %0d unknown",
             cycle, sent, woken, written, checked_count, unknown_count);
    if (reports == 0 && unknown_count == 0) $display("XCHECK-PASS");
    $finish;
  end

  initial begin
    #(CORE_PERIOD * (CYCLES + 100));
    $display("XCHECK-FAIL watchdog expired at cycle %0d", cycle);
    $finish;
  end

endmodule
