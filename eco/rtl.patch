--- a/rtl/maradi_opn.sv
+++ b/rtl/maradi_opn.sv
@@ -178,7 +178,7 @@
   assign copy_lookahead = {copy_c3_lookahead, copy_c2_lookahead, copy_c1_lookahead, copy_c0_lookahead};
 
   // REGIONAL GATES
-  logic       gate_override;
+  logic       gating_enable;
   logic [3:0] port_enable;
   logic [3:0] landing_enable;
   logic [3:0] port_clk;
@@ -187,7 +187,7 @@
   opn_gate_control u_gate_control (
     .clk             (core_root_clk),
     .hold_open       (hold_open),
-    .gate_override   (gate_override),
+    .gating_enable   (gating_enable),
     .copy_lookahead  (copy_lookahead),
     .copy_valid      (copy_valid),
     .link_out_valid  (link_out_valid),
@@ -491,7 +491,7 @@
     .axi_rresp       (axi_rresp),
     .axi_rvalid      (axi_rvalid),
     .axi_rready      (axi_rready),
-    .gate_override   (gate_override),
+    .gating_enable   (gating_enable),
     .count_enable    (count_enable),
     .snapshot_toggle (snapshot_toggle),
     .clear_toggle    (clear_toggle),
--- a/rtl/opn_gate_control.sv
+++ b/rtl/opn_gate_control.sv
@@ -2,7 +2,7 @@
 module opn_gate_control (
   input  logic        clk,              // ungated core branch
   input  logic        hold_open,        // a core reset stage is asserted
-  input  logic        gate_override,
+  input  logic        gating_enable,    // 0 holds every gate open
   input  logic [3:0]  copy_lookahead,
   input  logic [7:0]  copy_valid,       // masked by the reset, lane k of N at 2*N+k
   input  logic [11:0] link_out_valid,   // S3 outputs by link index
@@ -19,6 +19,7 @@
 
   logic [3:0] port_wake;
   logic [3:0] landing_wake;
+  logic       held_open;
 
   // PARTITION TERMS
   // Link terms toward N come from link (N XOR r, r), and the R2 credit of partition
@@ -36,9 +37,11 @@
   assign landing_wake = port_busy | landing_busy;
 
   // ENABLE REGISTERS
+  assign held_open = hold_open || !gating_enable;
+
   always_ff @(posedge clk) begin
-    port_enable <= port_wake | {4{hold_open || gate_override}};
-    landing_enable <= landing_wake | {4{hold_open || gate_override}};
+    port_enable <= port_wake | {4{held_open}};
+    landing_enable <= landing_wake | {4{held_open}};
   end
 
   // CLOSED GATE ERRORS
--- a/rtl/opn_regs.sv
+++ b/rtl/opn_regs.sv
@@ -28,7 +28,7 @@
   input  logic             axi_rready,
 
   // CORE DOMAIN
-  output logic             gate_override,
+  output logic             gating_enable,
   output logic             count_enable,
   output logic             snapshot_toggle,
   output logic             clear_toggle,
@@ -115,10 +115,10 @@
   // CTRL
   always_ff @(posedge clk) begin
     if (!reset_stage_n) begin
-      gate_override <= 1'b0;
+      gating_enable <= 1'b0;
       count_enable <= 1'b0;
     end else if (write_strobe && (write_word == CTRL)) begin
-      gate_override <= axi_wdata[0];
+      gating_enable <= axi_wdata[0];
       count_enable <= axi_wdata[1];
     end
   end
@@ -143,7 +143,7 @@
       read_data = snapshot[read_word[3:0]*32 +: 32];
     end
     case (read_word)
-      CTRL: read_data = {30'd0, count_enable, gate_override};
+      CTRL: read_data = {30'd0, count_enable, gating_enable};
       ERROR: read_data = core_in_reset ? 32'd0 : {24'd0, error};
       PARAM: read_data = {28'd0, 4'(LINK_DEPTH)};
       default: ;
