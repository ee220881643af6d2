// Top of the Maradi-OPN operand network: four ports, their links and landing buffers.
module maradi_opn
  import opn_pkg::*;
(
  // CLOCKS, RESETS AND TEST
  input  logic                  core_clk,
  input  logic                  cfg_clk,
  input  logic                  scan_clk,
  input  logic                  core_rst_n,
  input  logic                  cfg_rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]           scan_in,      // bits 11:8 reach the top's chains after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]           scan_out,

  // CLUSTER 0
  input  logic [1:0]            copy_c0_valid,
  input  logic [2*VALUE_W-1:0]  copy_c0_value,
  input  logic [2*TAG_W-1:0]    copy_c0_tag,
  input  logic [3:0]            copy_c0_dest,
  input  logic                  copy_c0_lookahead,
  output logic [2:0]            credit_c0_return,
  output logic [1:0]            wakeup_c0_valid,
  output logic [2*TAG_W-1:0]    wakeup_c0_tag,
  output logic [1:0]            rf_write_c0_valid,
  output logic [2*TAG_W-1:0]    rf_write_c0_tag,
  output logic [2*VALUE_W-1:0]  rf_write_c0_value,
  input  logic [1:0]            rf_grant_c0,

  // CLUSTER 1
  input  logic [1:0]            copy_c1_valid,
  input  logic [2*VALUE_W-1:0]  copy_c1_value,
  input  logic [2*TAG_W-1:0]    copy_c1_tag,
  input  logic [3:0]            copy_c1_dest,
  input  logic                  copy_c1_lookahead,
  output logic [2:0]            credit_c1_return,
  output logic [1:0]            wakeup_c1_valid,
  output logic [2*TAG_W-1:0]    wakeup_c1_tag,
  output logic [1:0]            rf_write_c1_valid,
  output logic [2*TAG_W-1:0]    rf_write_c1_tag,
  output logic [2*VALUE_W-1:0]  rf_write_c1_value,
  input  logic [1:0]            rf_grant_c1,

  // CLUSTER 2
  input  logic [1:0]            copy_c2_valid,
  input  logic [2*VALUE_W-1:0]  copy_c2_value,
  input  logic [2*TAG_W-1:0]    copy_c2_tag,
  input  logic [3:0]            copy_c2_dest,
  input  logic                  copy_c2_lookahead,
  output logic [2:0]            credit_c2_return,
  output logic [1:0]            wakeup_c2_valid,
  output logic [2*TAG_W-1:0]    wakeup_c2_tag,
  output logic [1:0]            rf_write_c2_valid,
  output logic [2*TAG_W-1:0]    rf_write_c2_tag,
  output logic [2*VALUE_W-1:0]  rf_write_c2_value,
  input  logic [1:0]            rf_grant_c2,

  // CLUSTER 3
  input  logic [1:0]            copy_c3_valid,
  input  logic [2*VALUE_W-1:0]  copy_c3_value,
  input  logic [2*TAG_W-1:0]    copy_c3_tag,
  input  logic [3:0]            copy_c3_dest,
  input  logic                  copy_c3_lookahead,
  output logic [2:0]            credit_c3_return,
  output logic [1:0]            wakeup_c3_valid,
  output logic [2*TAG_W-1:0]    wakeup_c3_tag,
  output logic [1:0]            rf_write_c3_valid,
  output logic [2*TAG_W-1:0]    rf_write_c3_tag,
  output logic [2*VALUE_W-1:0]  rf_write_c3_value,
  input  logic [1:0]            rf_grant_c3,

  // AXI4-LITE ON CFG_CLK
  input  logic [7:0]            axi_awaddr,
  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [31:0]           axi_wdata,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  output logic [1:0]            axi_bresp,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  input  logic [7:0]            axi_araddr,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp,
  output logic                  axi_rvalid,
  input  logic                  axi_rready
);

  // CLOCK ROOTS
  logic core_root_clk;
  logic cfg_root_clk;

  opn_clock_mux u_core_root (
    .func_clk (core_clk),
    .test_clk (scan_clk),
    .select   (test_mode),
    .clk      (core_root_clk)
  );

  opn_clock_mux u_cfg_root (
    .func_clk (cfg_clk),
    .test_clk (scan_clk),
    .select   (test_mode),
    .clk      (cfg_root_clk)
  );

  // RESET PIPELINE
  logic core_sync_n;          // asserted asynchronously
  logic core_top_rst_n;       // top stage
  logic core_region_rst_n;    // mirror of every region's own stage
  logic cfg_sync_n;
  logic hold_open;
  logic core_in_reset;

  opn_reset_sync u_core_reset_sync (
    .clk        (core_root_clk),
    .rst_n      (core_rst_n),
    .rst_sync_n (core_sync_n)
  );

  opn_reset_sync u_cfg_reset_sync (
    .clk        (cfg_root_clk),
    .rst_n      (cfg_rst_n),
    .rst_sync_n (cfg_sync_n)
  );

  always_ff @(posedge core_root_clk) begin
    core_top_rst_n <= core_sync_n;
    core_region_rst_n <= core_top_rst_n;
  end

  // Every gate stays open until the last stage behind it has released.
  assign hold_open = !core_sync_n || !core_top_rst_n || !core_region_rst_n;

  // The synchronizer output is included so that the register block answers SLVERR
  // from the cycle in which the pin falls, one edge before the top stage follows.
  assign core_in_reset = !core_sync_n || !core_top_rst_n;

  // PARTITION AND LANDING BUSES
  logic [3:0][1:0]           copy_valid;        // masked by the reset
  logic [3:0]                copy_lookahead;
  logic [3:0][2:0]           credit_return;
  logic [3:0][2:0]           link_out_valid;
  logic [3:0][3*VALUE_W-1:0] link_out_value;
  logic [3:0][3*TAG_W-1:0]   link_out_tag;
  logic [3:0][2:0]           link_out_credit;
  logic [3:0][2:0]           link_in_valid;
  logic [3:0][3*VALUE_W-1:0] link_in_value;
  logic [3:0][3*TAG_W-1:0]   link_in_tag;
  logic [3:0][2:0]           link_in_credit;
  logic [11:0]               link_valid;
  logic [3:0][1:0]           land_valid;
  logic [3:0][2*TAG_W-1:0]   land_tag;
  logic [3:0][2*VALUE_W-1:0] land_value;
  logic [3:0][1:0]           land_credit;       // from the landing buffers
  logic [3:0][1:0]           land_credit_q;     // LC1
  logic [3:0][1:0]           rf_write_valid;
  logic [3:0][2*TAG_W-1:0]   rf_write_tag;
  logic [3:0][2*VALUE_W-1:0] rf_write_value;
  logic [3:0]                port_busy;
  logic [3:0]                landing_busy;
  logic [3:0]                dest_error;
  logic [3:0]                gate_error;
  logic [3:0][1:0]           port_scan_out;

  // CLUSTER INPUTS
  logic [3:0] cluster_mask_n;  // from the cluster masks below

  assign copy_valid[0] = copy_c0_valid & {2{cluster_mask_n[0]}};
  assign copy_valid[1] = copy_c1_valid & {2{cluster_mask_n[1]}};
  assign copy_valid[2] = copy_c2_valid & {2{cluster_mask_n[2]}};
  assign copy_valid[3] = copy_c3_valid & {2{cluster_mask_n[3]}};

  assign copy_lookahead = {copy_c3_lookahead, copy_c2_lookahead, copy_c1_lookahead, copy_c0_lookahead};

  // REGIONAL GATES
  logic       gate_override;
  logic [3:0] port_enable;
  logic [3:0] landing_enable;
  logic [3:0] port_clk;
  logic [3:0] landing_clk;

  opn_gate_control u_gate_control (
    .clk             (core_root_clk),
    .hold_open       (hold_open),
    .gate_override   (gate_override),
    .copy_lookahead  (copy_lookahead),
    .copy_valid      (copy_valid),
    .link_out_valid  (link_out_valid),
    .link_valid      (link_valid),
    .link_out_credit (link_out_credit),
    .link_in_credit  (link_in_credit),
    .land_credit     (land_credit),
    .port_busy       (port_busy),
    .landing_busy    (landing_busy),
    .port_enable     (port_enable),
    .landing_enable  (landing_enable),
    .gate_error      (gate_error)
  );

  opn_clock_gate u_gate_port0 (
    .clk         (core_root_clk),
    .enable      (port_enable[0]),
    .test_enable (test_mode),
    .gated_clk   (port_clk[0])
  );

  opn_clock_gate u_gate_port1 (
    .clk         (core_root_clk),
    .enable      (port_enable[1]),
    .test_enable (test_mode),
    .gated_clk   (port_clk[1])
  );

  opn_clock_gate u_gate_port2 (
    .clk         (core_root_clk),
    .enable      (port_enable[2]),
    .test_enable (test_mode),
    .gated_clk   (port_clk[2])
  );

  opn_clock_gate u_gate_port3 (
    .clk         (core_root_clk),
    .enable      (port_enable[3]),
    .test_enable (test_mode),
    .gated_clk   (port_clk[3])
  );

  opn_clock_gate u_gate_landing0 (
    .clk         (core_root_clk),
    .enable      (landing_enable[0]),
    .test_enable (test_mode),
    .gated_clk   (landing_clk[0])
  );

  opn_clock_gate u_gate_landing1 (
    .clk         (core_root_clk),
    .enable      (landing_enable[1]),
    .test_enable (test_mode),
    .gated_clk   (landing_clk[1])
  );

  opn_clock_gate u_gate_landing2 (
    .clk         (core_root_clk),
    .enable      (landing_enable[2]),
    .test_enable (test_mode),
    .gated_clk   (landing_clk[2])
  );

  opn_clock_gate u_gate_landing3 (
    .clk         (core_root_clk),
    .enable      (landing_enable[3]),
    .test_enable (test_mode),
    .gated_clk   (landing_clk[3])
  );

  // CLUSTER MASKS
  // One flip-flop per cluster, placed by that cluster's ports, so that no single
  // register drives every cluster edge. Each clears with the synchronizer output and
  // sets on the next edge of its landing buffer's clock, one edge after the
  // synchronizer and in step with the top stage, while every source behind the mask
  // still holds its reset value. That edge always passes, since every gate is held
  // open until the regional stage releases. The four clocks also keep synthesis from
  // merging the four flip-flops into one.
  for (genvar n = 0; n < 4; n++) begin : g_mask
    always_ff @(posedge landing_clk[n] or negedge core_sync_n) begin
      if (!core_sync_n) begin
        cluster_mask_n[n] <= 1'b0;
      end else begin
        cluster_mask_n[n] <= 1'b1;
      end
    end
  end

  // PARTITIONS
  opn_port u_port0 (
    .core_clk        (port_clk[0]),
    .reset_n         (core_top_rst_n),
    .cluster_id      (2'd0),
    .copy_valid      (copy_valid[0]),
    .copy_value      (copy_c0_value),
    .copy_tag        (copy_c0_tag),
    .copy_dest       (copy_c0_dest),
    .credit_return   (credit_return[0]),
    .link_out_valid  (link_out_valid[0]),
    .link_out_value  (link_out_value[0]),
    .link_out_tag    (link_out_tag[0]),
    .link_out_credit (link_out_credit[0]),
    .link_in_valid   (link_in_valid[0]),
    .link_in_value   (link_in_value[0]),
    .link_in_tag     (link_in_tag[0]),
    .link_in_credit  (link_in_credit[0]),
    .land_valid      (land_valid[0]),
    .land_tag        (land_tag[0]),
    .land_value      (land_value[0]),
    .land_credit     (land_credit_q[0]),
    .busy            (port_busy[0]),
    .dest_error      (dest_error[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (port_scan_out[0])
  );

  opn_port u_port1 (
    .core_clk        (port_clk[1]),
    .reset_n         (core_top_rst_n),
    .cluster_id      (2'd1),
    .copy_valid      (copy_valid[1]),
    .copy_value      (copy_c1_value),
    .copy_tag        (copy_c1_tag),
    .copy_dest       (copy_c1_dest),
    .credit_return   (credit_return[1]),
    .link_out_valid  (link_out_valid[1]),
    .link_out_value  (link_out_value[1]),
    .link_out_tag    (link_out_tag[1]),
    .link_out_credit (link_out_credit[1]),
    .link_in_valid   (link_in_valid[1]),
    .link_in_value   (link_in_value[1]),
    .link_in_tag     (link_in_tag[1]),
    .link_in_credit  (link_in_credit[1]),
    .land_valid      (land_valid[1]),
    .land_tag        (land_tag[1]),
    .land_value      (land_value[1]),
    .land_credit     (land_credit_q[1]),
    .busy            (port_busy[1]),
    .dest_error      (dest_error[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (port_scan_out[1])
  );

  opn_port u_port2 (
    .core_clk        (port_clk[2]),
    .reset_n         (core_top_rst_n),
    .cluster_id      (2'd2),
    .copy_valid      (copy_valid[2]),
    .copy_value      (copy_c2_value),
    .copy_tag        (copy_c2_tag),
    .copy_dest       (copy_c2_dest),
    .credit_return   (credit_return[2]),
    .link_out_valid  (link_out_valid[2]),
    .link_out_value  (link_out_value[2]),
    .link_out_tag    (link_out_tag[2]),
    .link_out_credit (link_out_credit[2]),
    .link_in_valid   (link_in_valid[2]),
    .link_in_value   (link_in_value[2]),
    .link_in_tag     (link_in_tag[2]),
    .link_in_credit  (link_in_credit[2]),
    .land_valid      (land_valid[2]),
    .land_tag        (land_tag[2]),
    .land_value      (land_value[2]),
    .land_credit     (land_credit_q[2]),
    .busy            (port_busy[2]),
    .dest_error      (dest_error[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (port_scan_out[2])
  );

  opn_port u_port3 (
    .core_clk        (port_clk[3]),
    .reset_n         (core_top_rst_n),
    .cluster_id      (2'd3),
    .copy_valid      (copy_valid[3]),
    .copy_value      (copy_c3_value),
    .copy_tag        (copy_c3_tag),
    .copy_dest       (copy_c3_dest),
    .credit_return   (credit_return[3]),
    .link_out_valid  (link_out_valid[3]),
    .link_out_value  (link_out_value[3]),
    .link_out_tag    (link_out_tag[3]),
    .link_out_credit (link_out_credit[3]),
    .link_in_valid   (link_in_valid[3]),
    .link_in_value   (link_in_value[3]),
    .link_in_tag     (link_in_tag[3]),
    .link_in_credit  (link_in_credit[3]),
    .land_valid      (land_valid[3]),
    .land_tag        (land_tag[3]),
    .land_value      (land_value[3]),
    .land_credit     (land_credit_q[3]),
    .busy            (port_busy[3]),
    .dest_error      (dest_error[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (port_scan_out[3])
  );

  // LANDING BUFFERS
  opn_landing u_landing0 (
    .clk            (landing_clk[0]),
    .reset_n        (core_top_rst_n),
    .land_valid     (land_valid[0]),
    .land_tag       (land_tag[0]),
    .land_value     (land_value[0]),
    .rf_grant       (rf_grant_c0),
    .rf_write_valid (rf_write_valid[0]),
    .rf_write_tag   (rf_write_tag[0]),
    .rf_write_value (rf_write_value[0]),
    .land_credit    (land_credit[0]),
    .busy           (landing_busy[0])
  );

  opn_landing u_landing1 (
    .clk            (landing_clk[1]),
    .reset_n        (core_top_rst_n),
    .land_valid     (land_valid[1]),
    .land_tag       (land_tag[1]),
    .land_value     (land_value[1]),
    .rf_grant       (rf_grant_c1),
    .rf_write_valid (rf_write_valid[1]),
    .rf_write_tag   (rf_write_tag[1]),
    .rf_write_value (rf_write_value[1]),
    .land_credit    (land_credit[1]),
    .busy           (landing_busy[1])
  );

  opn_landing u_landing2 (
    .clk            (landing_clk[2]),
    .reset_n        (core_top_rst_n),
    .land_valid     (land_valid[2]),
    .land_tag       (land_tag[2]),
    .land_value     (land_value[2]),
    .rf_grant       (rf_grant_c2),
    .rf_write_valid (rf_write_valid[2]),
    .rf_write_tag   (rf_write_tag[2]),
    .rf_write_value (rf_write_value[2]),
    .land_credit    (land_credit[2]),
    .busy           (landing_busy[2])
  );

  opn_landing u_landing3 (
    .clk            (landing_clk[3]),
    .reset_n        (core_top_rst_n),
    .land_valid     (land_valid[3]),
    .land_tag       (land_tag[3]),
    .land_value     (land_value[3]),
    .rf_grant       (rf_grant_c3),
    .rf_write_valid (rf_write_valid[3]),
    .rf_write_tag   (rf_write_tag[3]),
    .rf_write_value (rf_write_value[3]),
    .land_credit    (land_credit[3]),
    .busy           (landing_busy[3])
  );

  // LINK STAGES
  opn_links u_links (
    .clk             (core_root_clk),
    .reset_n         (core_top_rst_n),
    .link_out_valid  (link_out_valid),
    .link_out_value  (link_out_value),
    .link_out_tag    (link_out_tag),
    .link_valid      (link_valid),
    .link_in_valid   (link_in_valid),
    .link_in_value   (link_in_value),
    .link_in_tag     (link_in_tag),
    .link_out_credit (link_out_credit),
    .link_in_credit  (link_in_credit),
    .land_credit     (land_credit),
    .land_credit_q   (land_credit_q)
  );

  // REGISTER BLOCK
  logic             count_enable;
  logic             snapshot_toggle;
  logic             clear_toggle;
  logic [7:0]       clear_mask;
  logic [7:0]       error;
  logic [12*32-1:0] snapshot;

  opn_regs u_regs (
    .clk             (cfg_root_clk),
    .reset_sync_n    (cfg_sync_n),
    .core_in_reset   (core_in_reset),
    .axi_awaddr      (axi_awaddr),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .gate_override   (gate_override),
    .count_enable    (count_enable),
    .snapshot_toggle (snapshot_toggle),
    .clear_toggle    (clear_toggle),
    .clear_mask      (clear_mask),
    .error           (error),
    .snapshot        (snapshot)
  );

  // COUNTERS AND ERROR BITS
  opn_counters u_counters (
    .clk             (core_root_clk),
    .reset_n         (core_top_rst_n),
    .link_valid      (link_valid),
    .count_enable    (count_enable),
    .snapshot_toggle (snapshot_toggle),
    .clear_toggle    (clear_toggle),
    .clear_mask      (clear_mask),
    .dest_error      (dest_error),
    .gate_error      (gate_error),
    .snapshot        (snapshot),
    .error           (error)
  );

  // CLUSTER OUTPUTS
  assign credit_c0_return = credit_return[0] & {3{cluster_mask_n[0]}};
  assign wakeup_c0_valid = land_valid[0] & {2{cluster_mask_n[0]}};
  assign wakeup_c0_tag = land_tag[0];
  assign rf_write_c0_valid = rf_write_valid[0] & {2{cluster_mask_n[0]}};
  assign rf_write_c0_tag = rf_write_tag[0];
  assign rf_write_c0_value = rf_write_value[0];

  assign credit_c1_return = credit_return[1] & {3{cluster_mask_n[1]}};
  assign wakeup_c1_valid = land_valid[1] & {2{cluster_mask_n[1]}};
  assign wakeup_c1_tag = land_tag[1];
  assign rf_write_c1_valid = rf_write_valid[1] & {2{cluster_mask_n[1]}};
  assign rf_write_c1_tag = rf_write_tag[1];
  assign rf_write_c1_value = rf_write_value[1];

  assign credit_c2_return = credit_return[2] & {3{cluster_mask_n[2]}};
  assign wakeup_c2_valid = land_valid[2] & {2{cluster_mask_n[2]}};
  assign wakeup_c2_tag = land_tag[2];
  assign rf_write_c2_valid = rf_write_valid[2] & {2{cluster_mask_n[2]}};
  assign rf_write_c2_tag = rf_write_tag[2];
  assign rf_write_c2_value = rf_write_value[2];

  assign credit_c3_return = credit_return[3] & {3{cluster_mask_n[3]}};
  assign wakeup_c3_valid = land_valid[3] & {2{cluster_mask_n[3]}};
  assign wakeup_c3_tag = land_tag[3];
  assign rf_write_c3_valid = rf_write_valid[3] & {2{cluster_mask_n[3]}};
  assign rf_write_c3_tag = rf_write_tag[3];
  assign rf_write_c3_value = rf_write_value[3];

  // SCAN
  // The top's own chains are stitched after synthesis and drive the upper four outputs.
  assign scan_out = {4'b0000, port_scan_out};

endmodule
