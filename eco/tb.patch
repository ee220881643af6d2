--- a/tb/maradi_opn_tb.sv
+++ b/tb/maradi_opn_tb.sv
@@ -944,9 +944,83 @@
     if (credits[src][r] == 0) fail($sformatf("no credit came back to cluster %0d for cluster %0d", src, dst));
   endtask
 
+  // GATING CONTROL
+
+  // gating_enable is 0 after every cfg reset, which holds every gate open
+  task automatic enable_gating();
+    write_expect(8'h00, 32'h1, RESP_OKAY);
+  endtask
+
+  function automatic longint next_cfg_edge(longint edge_number);
+    return is_cfg_edge(edge_number) ? edge_number : edge_number + 1;
+  endfunction
+
+  // Queue a CTRL write that takes effect at core edge write_edge. That must be a cfg_clk edge,
+  // with the AXI port idle and out of reset from edge write_edge-4 on.
+  function automatic void timed_ctrl_write(logic [31:0] data, longint write_edge);
+    if (!is_cfg_edge(write_edge)) fail("bench: timed CTRL write off the cfg_clk edges");
+    if (wr_busy || wr_ops.size() > 0) fail("bench: timed CTRL write behind another");
+    wr_ops.push_back('{addr: 8'h00, data: data, at: write_edge - 4});
+  endfunction
+
+  task automatic send_at(longint at, int src, int lane, int dst, bit no_lookahead, bit expect_lost);
+    if (at <= cyc) fail($sformatf("bench: copy for cycle %0d scheduled in cycle %0d", at, cyc));
+    oneshots.push_back('{at: at, src: src, lane: lane, dst: dst, no_lookahead: no_lookahead,
+                         expect_lost: expect_lost, no_credit: 0});
+  endtask
+
+  // Copies without their lookahead from cluster early_src in cycle c and from cluster late_src
+  // in cycle c+1, into idle ports. A CTRL change that the gate enables take at edge c+1
+  // decides the late copy's gate and not the early one's.
+  task automatic send_pair_without_lookahead(longint c, int early_src, bit early_lost, int late_src, bit late_lost);
+    send_at(c, early_src, 0, early_src ^ 1, 1, early_lost);
+    send_at(c + 1, late_src, 1, late_src ^ 2, 1, late_lost);
+  endtask
+
+  function automatic bit ports_idle();
+    if (oneshots.size() > 0 || pending_copies() > 0) return 0;
+    for (int p = 0; p < 4; p++)
+      if (model.partition_busy(p) || model.partition_inbound(p) || model.rf_valid[p][0] || model.rf_valid[p][1])
+        return 0;
+    return 1;
+  endfunction
+
+  // stop sending, open the grants and wait until no port holds or expects work, so that a
+  // gate that follows the lookahead would be closed
+  task automatic wait_ports_idle();
+    int waited;
+    set_traffic(M_IDLE);
+    set_grants(G_HIGH);
+    waited = 0;
+    while (!ports_idle() && waited < 400) begin
+      step();
+      waited++;
+    end
+    if (pending_copies() > 0)
+      fail($sformatf("%0d copies never reached the register file", pending_copies()));
+    else if (!ports_idle())
+      fail("ports never went idle");
+    run(2);
+  endtask
+
+  // a copy without its lookahead on both lanes of every cluster, all in one cycle, for gates
+  // held open that lose none of them
+  task automatic send_all_without_lookahead();
+    wait_ports_idle();
+    for (int s = 0; s < 4; s++) begin
+      send_one(s, 0, s ^ 1, 1, 0);
+      send_one(s, 1, s ^ 2, 1, 0);
+    end
+    run(20);
+  endtask
+
   // TESTS
 
   task automatic test_workload();
+    // +gates_open leaves every gate held open, for the power without gating
+    if ($test$plusargs("gates_open")) $display("gating_enable left at 0");
+    else enable_gating();
+
     set_grants(G_HIGH);
     set_traffic(M_WORKLOAD);
     run(500);
@@ -959,6 +1033,7 @@
   endtask
 
   task automatic test_latency();
+    enable_gating();
     set_grants(G_HIGH);
     check_isolated_latency = 1;
     for (int s = 0; s < 4; s++) begin
@@ -984,6 +1059,7 @@
     int  pairs [4][2] = '{'{0, 1}, '{1, 3}, '{2, 1}, '{3, 0}};
     real worst;
     worst = 1.0e9;
+    enable_gating();
     set_grants(G_HIGH);
     foreach (pairs[i]) begin
       int  s, d;
@@ -1006,6 +1082,7 @@
   endtask
 
   task automatic test_grants_toggle();
+    enable_gating();
     set_grants(G_TOGGLE);
     for (int n = 0; n < 4; n++) rate[n] = 90;
     set_traffic(M_RANDOM);
@@ -1017,6 +1094,7 @@
   endtask
 
   task automatic test_grants_held();
+    enable_gating();
     set_traffic(M_WORKLOAD);
     set_grants(G_LOW);
     run(450);
@@ -1036,14 +1114,14 @@
   endtask
 
   task automatic test_core_reset();
-    longint fall, release_cycle, e, first_out;
+    longint fall, release_cycle, e, first_out, c;
     longint woken_before, written_before;
 
     // traffic, errors and counts before the reset
+    write_expect(8'h00, 32'h3, RESP_OKAY);
     set_grants(G_RANDOM);
     for (int n = 0; n < 4; n++) rate[n] = 60;
     set_traffic(M_RANDOM);
-    write_expect(8'h00, 32'h2, RESP_OKAY);
     send_one(2, 1, 2);
     run(300);
     read_expect(8'h08, 32'h04, RESP_OKAY);
@@ -1060,15 +1138,15 @@
     expect_last(RESP_SLVERR, 32'h04, RESP_OKAY, "accesses around the fall of core_rst_n");
 
     // register accesses while the reset is held
-    read_expect(8'h00, 32'h2, RESP_OKAY);
+    read_expect(8'h00, 32'h3, RESP_OKAY);
     read_expect(8'h08, 32'h0, RESP_SLVERR);
     read_expect(8'h4C, 32'h0, RESP_SLVERR);
     read_expect(8'h04, 32'h0, RESP_SLVERR);
     write_expect(8'h04, 32'h1, RESP_SLVERR);
     write_expect(8'h08, 32'hFF, RESP_SLVERR);
-    write_expect(8'h00, 32'h3, RESP_OKAY);
+    write_expect(8'h00, 32'h2, RESP_OKAY);
     read_expect(8'h0C, LINK_DEPTH, RESP_OKAY);
-    read_expect(8'h00, 32'h3, RESP_OKAY);
+    read_expect(8'h00, 32'h2, RESP_OKAY);
 
     // release with traffic waiting, a write at the last cfg edge still in reset and a read at
     // the first one after edge e+3
@@ -1092,13 +1170,33 @@
     run(200);
     drain();
 
-    // second reset, then idle ports well after the release before the first copy
+    // second reset with idle clusters, and gating_enable written from the cycle of the release
+    // so that it takes effect at edge e+3, the first at which the top logic runs. The enable
+    // registers take it at e+4, but busy holds every gate open through the initial credits,
+    // the last in cycle e+3+LINK_DEPTH, so the gates follow it from edge e+6+LINK_DEPTH.
     core_rst_req = 0;
-    run(3);
+    release_cycle = cyc + 4;
+    if (!is_cfg_edge(release_cycle + 4)) release_cycle++;
+    e = release_cycle + 1;
+    c = e + 4 + LINK_DEPTH;
+    timed_ctrl_write(32'h3, e + 3);
+    run(int'(release_cycle - cyc));
+    send_pair_without_lookahead(c, 1, 0, 3, 1);
     core_rst_req = 1;
-    run(60);
+    run(int'(c - cyc) + 20);
+    if (core_release_edge != e) fail($sformatf("bench: release edge %0d, planned %0d", core_release_edge, e));
+    read_expect(8'h00, 32'h3, RESP_OKAY);
+    read_expect(8'h08, 32'h80, RESP_OKAY);
+    write_expect(8'h08, 32'h80, RESP_OKAY);
+
+    // the write holds, so a copy without its lookahead into an idle port is lost
+    wait_gates_closed(1, 3);
+    send_one(1, 0, 3, 1, 1);
+    run(10);
+    read_expect(8'h08, 32'h20, RESP_OKAY);
+    write_expect(8'h08, 32'h20, RESP_OKAY);
     write_expect(8'h04, 32'h0, RESP_OKAY);
-    for (int i = 0; i < 12; i++) read_expect(8'h40 + 8'(4 * i), 32'h0, RESP_OKAY);
+    for (int i = 0; i < 12; i++) read_expect(8'h40 + 8'(4 * i), i == link_index(1, 1) ? 32'h1 : 32'h0, RESP_OKAY);
     for (int s = 0; s < 4; s++) begin
       send_one(s, 0, s ^ 1);
       send_one(s, 1, s ^ 2);
@@ -1152,13 +1250,15 @@
   task automatic test_cfg_reset();
     logic [31:0] saved [12];
     logic [31:0] value;
+    longint      release_cycle, fall, c;
 
+    enable_gating();
     set_grants(G_RANDOM);
     for (int n = 0; n < 4; n++) rate[n] = 70;
     set_traffic(M_RANDOM);
     run(100);
 
-    // reset while a read waits for its ready
+    // reset in mid-traffic while a read waits for its ready
     rready_hold = 1;
     rd_ops.push_back('{addr: 8'h0C, data: 0, at: 0});
     run(16);
@@ -1167,11 +1267,27 @@
     run(30);
     rready_hold = 0;
     rd_ops.delete();
+
+    // no copy lost, and every gate held open while the reset lasts
+    send_all_without_lookahead();
+    wait_ports_idle();
+
+    // gating_enable written in cycle f+2, the first in which the register block takes a
+    // write, so that it takes effect at edge f+4
+    release_cycle = cyc + 4;
+    c = next_cfg_edge(release_cycle + 1) + 8;
+    timed_ctrl_write(32'h3, c);
+    send_pair_without_lookahead(c, 1, 0, 3, 1);
+    run(int'(release_cycle - cyc));
     cfg_rst_req = 1;
-    wr_ops.push_back('{addr: 8'h00, data: 32'h2, at: 0});
     while (wr_busy || wr_ops.size() > 0) step();
     if (wr_last_resp !== RESP_OKAY) fail("first write after the cfg reset not OKAY");
-    read_expect(8'h00, 32'h2, RESP_OKAY);
+    run(10);
+    read_expect(8'h00, 32'h3, RESP_OKAY);
+    read_expect(8'h08, 32'h80, RESP_OKAY);
+    write_expect(8'h08, 32'h80, RESP_OKAY);
+    set_grants(G_RANDOM);
+    set_traffic(M_RANDOM);
     run(100);
 
     // commands issued before a cfg reset must not repeat after it
@@ -1181,16 +1297,22 @@
     run(100);
     read_expect(8'h08, 32'h2, RESP_OKAY);
     for (int i = 0; i < 12; i++) read_value(8'h40 + 8'(4 * i), saved[i]);
-    set_traffic(M_IDLE);
-    run(20);
+
+    // CTRL clears at edge c, two cfg_clk edges after the fall, and the gates are open from c+2
+    wait_ports_idle();
+    fall = cyc + 2;
+    c = (is_cfg_edge(fall) ? fall : fall - 1) + 4;
+    send_pair_without_lookahead(c, 2, 1, 0, 0);
+    run(int'(fall - cyc));
     cfg_rst_req = 0;
     run(12);
+    set_grants(G_RANDOM);
     set_traffic(M_RANDOM);
     run(20);
     cfg_rst_req = 1;
     run(8);
     read_expect(8'h00, 32'h0, RESP_OKAY);
-    read_expect(8'h08, 32'h2, RESP_OKAY);
+    read_expect(8'h08, 32'h42, RESP_OKAY);
     for (int i = 0; i < 12; i++) read_expect(8'h40 + 8'(4 * i), saved[i], RESP_OKAY);
     write_expect(8'h04, 32'h0, RESP_OKAY);
     for (int i = 0; i < 12; i++) read_value(8'h40 + 8'(4 * i), value);
@@ -1200,9 +1322,21 @@
   endtask
 
   task automatic test_protocol_errors();
+    longint c;
+
     set_grants(G_HIGH);
     run(40);
 
+    // gating_enable written at edge c: a copy without its lookahead is still accepted in
+    // cycle c and lost from cycle c+1 on
+    c = next_cfg_edge(cyc + 8);
+    timed_ctrl_write(32'h1, c);
+    send_pair_without_lookahead(c, 1, 0, 3, 1);
+    run(int'(c - cyc) + 20);
+    read_expect(8'h00, 32'h1, RESP_OKAY);
+    read_expect(8'h08, 32'h80, RESP_OKAY);
+    write_expect(8'h08, 32'h80, RESP_OKAY);
+
     // a copy without its lookahead into an idle port
     wait_gates_closed(1, 2);
     send_one(1, 0, 2, 1, 1);
@@ -1292,8 +1426,11 @@
   task automatic test_registers();
     logic [31:0] data;
     logic [1:0]  resp;
+    longint      c, release_cycle, e;
 
+    // every gate held open after the cfg reset
     set_grants(G_HIGH);
+    send_all_without_lookahead();
     read_expect(8'h0C, LINK_DEPTH, RESP_OKAY);
     read_expect(8'h0F, LINK_DEPTH, RESP_OKAY);
     read_expect(8'h00, 32'h0, RESP_OKAY);
@@ -1302,9 +1439,15 @@
     write_expect(8'h04, 32'h0, RESP_OKAY);
     for (int i = 0; i < 12; i++) read_expect(8'h40 + 8'(4 * i), 32'h0, RESP_OKAY);
 
-    // every link counts its own copies
+    // count_enable alone leaves every gate open
     write_expect(8'h00, 32'hFFFF_FFFE, RESP_OKAY);
     read_expect(8'h00, 32'h2, RESP_OKAY);
+    send_all_without_lookahead();
+    read_expect(8'h08, 32'h0, RESP_OKAY);
+
+    // every link counts its own copies, after one more on each row and column link above
+    write_expect(8'h00, 32'hFFFF_FFFF, RESP_OKAY);
+    read_expect(8'h00, 32'h3, RESP_OKAY);
     for (int s = 0; s < 4; s++) begin
       for (int r = 1; r <= 3; r++) begin
         for (int j = 0; j <= link_index(s, r); j++) begin
@@ -1314,23 +1457,23 @@
       end
     end
     drain(300);
-    write_expect(8'h00, 32'h0, RESP_OKAY);
+    write_expect(8'h00, 32'h1, RESP_OKAY);
     write_expect(8'h04, 32'h0, RESP_OKAY);
-    for (int i = 0; i < 12; i++) read_expect(8'h40 + 8'(4 * i), i + 1, RESP_OKAY);
+    for (int i = 0; i < 12; i++) read_expect(8'h40 + 8'(4 * i), i + 1 + (i % 3 == 2 ? 0 : 1), RESP_OKAY);
 
     // count_enable and snapshots while copies flow
     set_traffic(M_WORKLOAD);
     run(37);
-    write_expect(8'h00, 32'h2, RESP_OKAY);
+    write_expect(8'h00, 32'h3, RESP_OKAY);
     run(51);
     write_expect(8'h04, 32'h0, RESP_OKAY);
     for (int i = 0; i < 12; i++) read_value(8'h40 + 8'(4 * i), data);
     run(23);
-    write_expect(8'h00, 32'h0, RESP_OKAY);
+    write_expect(8'h00, 32'h1, RESP_OKAY);
     run(9);
     write_expect(8'h04, 32'h0, RESP_OKAY);
     for (int i = 0; i < 12; i++) read_value(8'h40 + 8'(4 * i), data);
-    write_expect(8'h00, 32'h2, RESP_OKAY);
+    write_expect(8'h00, 32'h3, RESP_OKAY);
     for (int i = 0; i < 6; i++) begin
       write_expect(8'h04, 32'h0, RESP_OKAY);
       run(i);
@@ -1340,10 +1483,10 @@
 
     // a read and a write of one register in the same cycle
     rd_ops.push_back('{addr: 8'h00, data: 0, at: 0});
-    axi_write(8'h00, 32'h1, resp);
+    axi_write(8'h00, 32'h0, resp);
     while (rd_busy || rd_ops.size() > 0) step();
-    if (rd_last_data !== 32'h2) fail($sformatf("read beside a write of CTRL gave %h, expected the old 2", rd_last_data));
-    read_expect(8'h00, 32'h1, RESP_OKAY);
+    if (rd_last_data !== 32'h3) fail($sformatf("read beside a write of CTRL gave %h, expected the old 3", rd_last_data));
+    read_expect(8'h00, 32'h0, RESP_OKAY);
     send_one(0, 0, 0);
     send_one(2, 1, 2);
     run(10);
@@ -1361,17 +1504,17 @@
     read_expect(8'hFC, 32'h0, RESP_SLVERR);
     write_expect(8'h10, 32'h3, RESP_SLVERR);
     write_expect(8'hB0, 32'h3, RESP_SLVERR);
-    read_expect(8'h00, 32'h1, RESP_OKAY);
+    read_expect(8'h00, 32'h0, RESP_OKAY);
     read_expect(8'h08, 32'h04, RESP_OKAY);
 
-    // gate_override keeps every gate open
+    // gating_enable at 0 keeps every gate open
     run(40);
     send_one(1, 0, 2, 1, 0);
     run(20);
     send_one(3, 1, 0, 1, 0);
     run(20);
     read_expect(8'h08, 32'h04, RESP_OKAY);
-    write_expect(8'h00, 32'h0, RESP_OKAY);
+    write_expect(8'h00, 32'h1, RESP_OKAY);
     wait_gates_closed(1, 3);
     send_one(1, 1, 3, 1, 1);
     run(10);
@@ -1379,8 +1522,19 @@
     write_expect(8'h08, 32'hFF, RESP_OKAY);
     read_expect(8'h08, 32'h00, RESP_OKAY);
 
+    // gating_enable cleared at edge c: a copy without its lookahead is still lost in cycle c
+    // and accepted from cycle c+1 on
+    wait_gates_closed(1, 3);
+    c = next_cfg_edge(cyc + 8);
+    timed_ctrl_write(32'h0, c);
+    send_pair_without_lookahead(c, 1, 1, 3, 0);
+    run(int'(c - cyc) + 20);
+    read_expect(8'h00, 32'h0, RESP_OKAY);
+    read_expect(8'h08, 32'h20, RESP_OKAY);
+    write_expect(8'h08, 32'h20, RESP_OKAY);
+
     // core registers during a core reset alone, with copies in flight
-    write_expect(8'h00, 32'h2, RESP_OKAY);
+    write_expect(8'h00, 32'h3, RESP_OKAY);
     set_traffic(M_WORKLOAD);
     run(40);
     core_rst_req = 0;
@@ -1391,22 +1545,42 @@
     write_expect(8'h04, 32'h0, RESP_SLVERR);
     write_expect(8'h08, 32'hFF, RESP_SLVERR);
     write_expect(8'h48, 32'h5, RESP_SLVERR);
-    read_expect(8'h00, 32'h2, RESP_OKAY);
+    read_expect(8'h00, 32'h3, RESP_OKAY);
     read_expect(8'h0C, LINK_DEPTH, RESP_OKAY);
     read_expect(8'h10, 32'h0, RESP_SLVERR);
-    write_expect(8'h00, 32'h0, RESP_OKAY);
-    read_expect(8'h00, 32'h0, RESP_OKAY);
+    write_expect(8'h00, 32'h1, RESP_OKAY);
+    read_expect(8'h00, 32'h1, RESP_OKAY);
+
+    // release with idle clusters: busy stays high through the initial credits, the last in
+    // cycle e+3+LINK_DEPTH, so every gate is open through edge e+5+LINK_DEPTH and follows the
+    // CTRL write made during the reset from edge e+6+LINK_DEPTH
+    set_traffic(M_IDLE);
+    release_cycle = cyc + 2;
+    e = release_cycle + 1;
+    c = e + 4 + LINK_DEPTH;
+    send_pair_without_lookahead(c, 1, 0, 3, 1);
+    run(int'(release_cycle - cyc));
     core_rst_req = 1;
-    run(12);
-    read_expect(8'h08, 32'h0, RESP_OKAY);
+    run(int'(c - cyc) + 20);
+    if (core_release_edge != e) fail($sformatf("bench: release edge %0d, planned %0d", core_release_edge, e));
+    read_expect(8'h08, 32'h80, RESP_OKAY);
+    write_expect(8'h08, 32'h80, RESP_OKAY);
+    set_traffic(M_WORKLOAD);
     write_expect(8'h04, 32'h0, RESP_OKAY);
     for (int i = 0; i < 12; i++) read_expect(8'h40 + 8'(4 * i), 32'h0, RESP_OKAY);
     drain();
+
+    // the CTRL write made during the core reset holds after it
+    wait_gates_closed(2, 0);
+    send_one(2, 0, 0, 1, 1);
+    run(10);
+    read_expect(8'h08, 32'h40, RESP_OKAY);
   endtask
 
   task automatic test_isolated();
     int sources [3] = '{0, 1, 3};
     int written_before;
+    enable_gating();
     set_grants(G_HIGH);
     check_isolated_latency = 1;
     written_before = delivered_count;
@@ -1426,6 +1600,7 @@
   endtask
 
   task automatic test_blocked_link();
+    enable_gating();
     for (int s = 0; s < 4; s++) begin
       int  blocked, rb;
       int  pulses [3];
@@ -1452,6 +1627,7 @@
   endtask
 
   task automatic test_random();
+    enable_gating();
     for (int phase = 0; phase < 6; phase++) begin
       for (int n = 0; n < 4; n++) begin
         rate[n] = rnd(101);
--- a/tb/opn_ref_model.sv
+++ b/tb/opn_ref_model.sv
@@ -97,7 +97,7 @@
     bit [31:0] snapshot [LINKS];
     bit        snapshot_known;
     bit [7:0]  error_bits;
-    bit        override_core, count_core;
+    bit        gating_core, count_core;
     bit        snap_cmd;
     bit [7:0]  clear_cmd;
 
@@ -196,7 +196,7 @@
         gate_en[p] = 1;
       end
       error_bits     = 0;
-      override_core  = 0;
+      gating_core    = 0;
       count_core     = 0;
       snapshot_known = 1;
     endfunction
@@ -301,7 +301,9 @@
 
     function bit gate_term(int p);
       bit term;
-      term = lookahead[p] || copy_valid[p] != 0 || partition_busy(p) || override_core;
+
+      // gating_enable at 0 holds every gate open
+      term = lookahead[p] || copy_valid[p] != 0 || partition_busy(p) || !gating_core;
       term |= !sync2 || !top_n || !region_n;
       term |= rf_valid[p][0] || rf_valid[p][1];
       for (int r = 1; r <= 3; r++) begin
@@ -434,7 +436,7 @@
       longint    now;
 
       // CTRL acts in the core domain one edge after the cfg edge that wrote it
-      override_core = ctrl_before[0];
+      gating_core   = ctrl_before[0];
       count_core    = ctrl_before[1];
 
       now         = cycle;
