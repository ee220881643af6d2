// Self-checking testbench of maradi_opn against the reference model and the port rules.
module maradi_opn_tb;
  import opn_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES = 12000;
  localparam int MAX_FAILS  = 40;

  // DUT PORTS
  logic         core_clk, cfg_clk, scan_clk;
  logic         core_rst_n, cfg_rst_n;
  logic         test_mode, scan_en;
  logic [11:0]  scan_in;
  wire  [11:0]  scan_out;

  logic [1:0]   copy_c0_valid, copy_c1_valid, copy_c2_valid, copy_c3_valid;
  logic [127:0] copy_c0_value, copy_c1_value, copy_c2_value, copy_c3_value;
  logic [19:0]  copy_c0_tag, copy_c1_tag, copy_c2_tag, copy_c3_tag;
  logic [3:0]   copy_c0_dest, copy_c1_dest, copy_c2_dest, copy_c3_dest;
  logic         copy_c0_lookahead, copy_c1_lookahead, copy_c2_lookahead, copy_c3_lookahead;
  wire  [2:0]   credit_c0_return, credit_c1_return, credit_c2_return, credit_c3_return;
  wire  [1:0]   wakeup_c0_valid, wakeup_c1_valid, wakeup_c2_valid, wakeup_c3_valid;
  wire  [19:0]  wakeup_c0_tag, wakeup_c1_tag, wakeup_c2_tag, wakeup_c3_tag;
  wire  [1:0]   rf_write_c0_valid, rf_write_c1_valid, rf_write_c2_valid, rf_write_c3_valid;
  wire  [19:0]  rf_write_c0_tag, rf_write_c1_tag, rf_write_c2_tag, rf_write_c3_tag;
  wire  [127:0] rf_write_c0_value, rf_write_c1_value, rf_write_c2_value, rf_write_c3_value;
  logic [1:0]   rf_grant_c0, rf_grant_c1, rf_grant_c2, rf_grant_c3;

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

  maradi_opn dut (.*);

  // PER-CLUSTER VIEWS
  logic [1:0]   copy_valid [4];
  logic [127:0] copy_value [4];
  logic [19:0]  copy_tag   [4];
  logic [3:0]   copy_dest  [4];
  logic         lookahead  [4];
  logic [1:0]   grant      [4];
  logic [2:0]   credit_out [4];
  logic [1:0]   wake_valid [4];
  logic [19:0]  wake_tag   [4];
  logic [1:0]   rf_valid   [4];
  logic [19:0]  rf_tag     [4];
  logic [127:0] rf_value   [4];

  assign copy_c0_valid = copy_valid[0];
  assign copy_c1_valid = copy_valid[1];
  assign copy_c2_valid = copy_valid[2];
  assign copy_c3_valid = copy_valid[3];
  assign copy_c0_value = copy_value[0];
  assign copy_c1_value = copy_value[1];
  assign copy_c2_value = copy_value[2];
  assign copy_c3_value = copy_value[3];
  assign copy_c0_tag = copy_tag[0];
  assign copy_c1_tag = copy_tag[1];
  assign copy_c2_tag = copy_tag[2];
  assign copy_c3_tag = copy_tag[3];
  assign copy_c0_dest = copy_dest[0];
  assign copy_c1_dest = copy_dest[1];
  assign copy_c2_dest = copy_dest[2];
  assign copy_c3_dest = copy_dest[3];
  assign copy_c0_lookahead = lookahead[0];
  assign copy_c1_lookahead = lookahead[1];
  assign copy_c2_lookahead = lookahead[2];
  assign copy_c3_lookahead = lookahead[3];
  assign rf_grant_c0 = grant[0];
  assign rf_grant_c1 = grant[1];
  assign rf_grant_c2 = grant[2];
  assign rf_grant_c3 = grant[3];

  assign credit_out[0] = credit_c0_return;
  assign credit_out[1] = credit_c1_return;
  assign credit_out[2] = credit_c2_return;
  assign credit_out[3] = credit_c3_return;
  assign wake_valid[0] = wakeup_c0_valid;
  assign wake_valid[1] = wakeup_c1_valid;
  assign wake_valid[2] = wakeup_c2_valid;
  assign wake_valid[3] = wakeup_c3_valid;
  assign wake_tag[0] = wakeup_c0_tag;
  assign wake_tag[1] = wakeup_c1_tag;
  assign wake_tag[2] = wakeup_c2_tag;
  assign wake_tag[3] = wakeup_c3_tag;
  assign rf_valid[0] = rf_write_c0_valid;
  assign rf_valid[1] = rf_write_c1_valid;
  assign rf_valid[2] = rf_write_c2_valid;
  assign rf_valid[3] = rf_write_c3_valid;
  assign rf_tag[0] = rf_write_c0_tag;
  assign rf_tag[1] = rf_write_c1_tag;
  assign rf_tag[2] = rf_write_c2_tag;
  assign rf_tag[3] = rf_write_c3_tag;
  assign rf_value[0] = rf_write_c0_value;
  assign rf_value[1] = rf_write_c1_value;
  assign rf_value[2] = rf_write_c2_value;
  assign rf_value[3] = rf_write_c3_value;

  // RUN STATE
  opn_ref_model model;
  real          period_ns;
  string        test_name;
  int           seed;
  int           fails;
  longint       cyc;
  bit           compare_on;
  longint unsigned rng_state;

  function automatic longint unsigned rnd64();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int rnd(int n);
    return int'(rnd64() % longint'(n));
  endfunction

  function automatic bit chance(int percent);
    return rnd(100) < percent;
  endfunction

  function automatic void fail(string msg);
    fails++;
    $display("BENCH FAIL cycle %0d: %s", cyc, msg);
    if (fails >= MAX_FAILS) begin
      $display("BENCH FAIL stopping after %0d failures", fails);
      $finish;
    end
  endfunction

  // CLOCKS
  // cfg_clk toggles at every core_clk rising edge, in the same time step, so its rising
  // edges fall exactly on every second core_clk rising edge.
  initial begin
    core_clk = 0;
    cfg_clk  = 0;
    scan_clk = 0;
    period_ns = 1.0714;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      cfg_clk  = !cfg_clk;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  initial begin
    #(period_ns * MAX_CYCLES);
    $display("BENCH FAIL watchdog expired after %0d cycles in test %s", MAX_CYCLES, test_name);
    $finish;
  end

  // CLUSTER TRAFFIC
  typedef enum int {M_IDLE, M_WORKLOAD, M_SINGLE, M_RANDOM, M_SPREAD} traffic_t;
  typedef enum int {G_HIGH, G_LOW, G_TOGGLE, G_RANDOM} grant_mode_t;

  typedef struct {
    longint   at;
    int       src;
    int       lane;
    int       dst;
    bit       no_lookahead;
    bit       expect_lost;
    bit       no_credit;              // sent without a send-queue credit
  } oneshot_t;

  traffic_t    mode       [4];
  grant_mode_t grant_mode [4];
  int          single_dest [4];
  int          rate       [4];        // percent per lane in M_RANDOM
  int          spread_ptr [4];
  int          extra_lookahead;       // percent of cycles with a spare lookahead
  bit          junk;                  // drive garbage copies while the core is in reset
  oneshot_t    oneshots [$];

  int          credits [4][3];        // cluster credit counters, by relation r-1
  bit          plan_valid [4][2];
  int          plan_dst   [4][2];
  bit          plan_lost  [4][2];
  bit          plan_no_la [4];
  logic [63:0] plan_value [4][2];
  bit          la_forced_low [4];
  logic [1:0]  grant_once [4];        // extra grants for the next cycle only

  // SCOREBOARD
  typedef struct packed {
    logic [1:0]  src;
    logic        lane;
    logic [63:0] value;
    logic [9:0]  tag;
    longint      sent;
    bit          expect_lost;
    bit          woken;
    logic        bank;
    longint      wake;
  } record_t;

  record_t     inflight [int];        // key dst*1024+tag
  fifo         free_tags [4];
  fifo         order_q   [4][4];      // tags from src to dst in send order
  fifo         bank_q    [4][2];      // tags landed in each bank, in landing order
  bit          grant_hist [4][2][4];  // by cycle modulo 4

  longint      sent_count, delivered_count, woken_count, lost_sent;
  int          dropped_planned;
  longint      window_start, window_end, window_writes;
  longint      pair_wakeups [4][4];
  longint      pair_window_start, pair_window_end;
  int          max_latency, min_distance, max_distance;
  int          lat_hist_bad;
  bit          check_isolated_latency;
  longint      last_copy_cycle;
  longint      first_copy_after_reset;
  longint      sent_on_link [12];
  longint      pulses_seen [4][3];    // credit pulses since the last core reset
  longint      copies_kept [4][3];    // copies sent since then that must leave S3

  // reset tracking
  bit          core_quiet, cfg_quiet;
  longint      core_release_edge;
  bit          core_release_known;
  bit          prev_core_rst_n, prev_cfg_rst_n;

  function automatic void reset_tags();
    for (int d = 0; d < 4; d++) begin
      int shuffled [1024];
      for (int t = 0; t < 1024; t++) shuffled[t] = t;
      for (int t = 1023; t > 0; t--) begin
        int j, x;
        j = rnd(t + 1);
        x = shuffled[t];
        shuffled[t] = shuffled[j];
        shuffled[j] = x;
      end
      free_tags[d].clear();
      foreach (shuffled[t]) free_tags[d].push(shuffled[t]);
    end
  endfunction

  function automatic void flush_scoreboard();
    inflight.delete();
    for (int s = 0; s < 4; s++)
      for (int d = 0; d < 4; d++) order_q[s][d].clear();
    for (int d = 0; d < 4; d++) begin
      bank_q[d][0].clear();
      bank_q[d][1].clear();
    end
    reset_tags();
  endfunction

  // copies that were meant to be lost give their tags back once the port is quiet
  function automatic void forget_lost();
    int keys [$];
    foreach (inflight[key]) if (inflight[key].expect_lost) keys.push_back(key);
    foreach (keys[i]) begin
      free_tags[keys[i] / 1024].push(keys[i] % 1024);
      inflight.delete(keys[i]);
    end
  endfunction

  function automatic int pending_copies();
    int n;
    n = 0;
    foreach (inflight[key]) if (!inflight[key].expect_lost) n++;
    return n;
  endfunction

  // AXI MASTER
  typedef struct {
    logic [7:0]  addr;
    logic [31:0] data;
    longint      at;                  // first core cycle in which the valid may rise
  } axi_op_t;

  axi_op_t     wr_ops [$];
  axi_op_t     rd_ops [$];
  bit          wr_busy, wr_taken, rd_busy, rd_taken;
  int          wr_done_count, rd_done_count;
  logic [1:0]  wr_last_resp, rd_last_resp;
  logic [31:0] rd_last_data;
  bit          rready_hold, bready_hold;
  bit          clear_race_armed;      // schedule a lost copy at the edge where an ERROR clear acts
  int          clear_race_src, clear_race_dst;

  // CYCLE ENGINE
  // Runs at every falling edge of core_clk. Inputs of the cycle are driven there, outputs are
  // checked a quarter period later, then the clusters plan the next cycle and the model takes
  // the edge that ends the cycle. Tests run between cycles, woken by cycle_end, and reach the
  // pins only through the engine.
  event cycle_end;
  bit   core_rst_req, cfg_rst_req;
  int   cfg_phase;                    // cyc % 2 of the cycles that follow a cfg_clk edge

  task automatic engine();
    bit first_half;

    @(negedge core_clk);
    first_half = cfg_clk;
    if (first_half) cfg_phase = int'(cyc % 2);
    core_rst_n = core_rst_req;
    cfg_rst_n  = cfg_rst_req;
    drive_core_inputs();
    if (first_half) drive_axi();
    model.set_core_pin(core_rst_n);
    model.set_cfg_pin(cfg_rst_n);

    #(period_ns / 4.0);
    if (compare_on) begin
      compare_core();
      compare_axi();
    end
    check_properties();
    if (first_half) sample_axi();
    count_credits();
    plan_next();
    model_inputs();
    model.edge_step(!first_half);
    while (model.notes.size() > 0) fail(model.notes.pop_front());
    cyc++;
    ->cycle_end;
  endtask

  task automatic step();
    @(cycle_end);
  endtask

  task automatic run(int cycles);
    repeat (cycles) @(cycle_end);
  endtask

  // INPUT DRIVE

  function automatic void drive_core_inputs();
    bit fall;

    fall = prev_core_rst_n && !core_rst_n;
    if (fall) begin
      flush_scoreboard();
      core_quiet = 1;
      core_release_known = 0;
      oneshots.delete();
    end
    if (!prev_core_rst_n && core_rst_n) begin
      core_release_edge  = cyc + 1;
      core_release_known = 1;
    end
    if (!cfg_rst_n) cfg_quiet = 1;
    prev_core_rst_n = core_rst_n;
    prev_cfg_rst_n  = cfg_rst_n;

    for (int n = 0; n < 4; n++) begin
      copy_valid[n] = 0;
      for (int k = 0; k < 2; k++) begin
        if (!core_rst_n) plan_valid[n][k] = 0;
        if (plan_valid[n][k]) begin
          record_t rec;
          int      tag, dst;
          dst = plan_dst[n][k];
          copy_valid[n][k] = 1;
          copy_value[n][64*k +: 64] = plan_value[n][k];
          copy_dest[n][2*k +: 2] = dst[1:0];
          if (dst == n) begin
            copy_tag[n][10*k +: 10] = 10'(rnd(1024));
          end else begin
            if (free_tags[dst].size() == 0) begin
              fail("bench ran out of tags");
              tag = 0;
            end else begin
              tag = free_tags[dst].pop();
            end
            copy_tag[n][10*k +: 10] = 10'(tag);
            rec = '{src: 2'(n), lane: 1'(k), value: plan_value[n][k], tag: 10'(tag), sent: cyc,
                    expect_lost: plan_lost[n][k], woken: 0, bank: 0, wake: 0};
            inflight[dst * 1024 + tag] = rec;
            if (!plan_lost[n][k]) begin
              order_q[n][dst].push(tag);
              copies_kept[n][(n ^ dst) - 1]++;
            end else begin
              lost_sent++;
            end
            sent_count++;
            sent_on_link[link_index(n, n ^ dst)]++;
            last_copy_cycle = cyc;
            if (core_release_known && first_copy_after_reset < 0) first_copy_after_reset = cyc;
          end
        end
        plan_valid[n][k] = 0;
      end

      if (copy_valid[n] != 0 && !lookahead[n] && !plan_no_la[n])
        fail($sformatf("cluster %0d sent a copy without its lookahead", n));

      // garbage while the core is in reset, up to the last copy cycle sampled by a partition
      // still in reset (edge e+3)
      if (junk && (!core_rst_n || (core_release_known && cyc <= core_release_edge + 2))) begin
        copy_valid[n] = 2'(rnd(4));
        copy_value[n] = {rnd64(), rnd64()};
        copy_tag[n]   = 20'(rnd64());
        copy_dest[n]  = 4'(rnd(16));
      end

      case (grant_mode[n])
        G_HIGH:   grant[n] = 2'b11;
        G_LOW:    grant[n] = 2'b00;
        G_TOGGLE: grant[n] = {1'(cyc[0] ^ n[0]), 1'(!(cyc[0] ^ n[0]))};
        default:  grant[n] = {chance(70), chance(70)};
      endcase
      grant[n] |= grant_once[n];
      grant_once[n] = 0;
      grant_hist[n][0][cyc % 4] = grant[n][0];
      grant_hist[n][1][cyc % 4] = grant[n][1];
    end
  endfunction

  function automatic void drive_axi();
    if (!cfg_rst_n) begin
      axi_awvalid = 0;
      axi_wvalid  = 0;
      axi_arvalid = 0;
      axi_bready  = 0;
      axi_rready  = 0;
      wr_busy  = 0;
      wr_taken = 0;
      rd_busy  = 0;
      rd_taken = 0;
      return;
    end

    if (wr_busy && wr_taken) begin
      axi_awvalid = 0;
      axi_wvalid  = 0;
    end else if (!wr_busy && wr_ops.size() > 0 && wr_ops[0].at <= cyc) begin
      axi_op_t op;
      op = wr_ops.pop_front();
      axi_awaddr  = op.addr;
      axi_wdata   = op.data;
      axi_awvalid = 1;
      axi_wvalid  = 1;
      wr_busy  = 1;
      wr_taken = 0;
    end

    if (rd_busy && rd_taken) begin
      axi_arvalid = 0;
    end else if (!rd_busy && rd_ops.size() > 0 && rd_ops[0].at <= cyc) begin
      axi_op_t op;
      op = rd_ops.pop_front();
      axi_araddr  = op.addr;
      axi_arvalid = 1;
      rd_busy  = 1;
      rd_taken = 0;
    end

    axi_bready = !bready_hold;
    axi_rready = !rready_hold;
  endfunction

  function automatic void sample_axi();
    if (!cfg_rst_n) return;
    if (axi_awready !== axi_wready) fail("axi_awready and axi_wready differ");
    if (axi_awvalid && axi_awready) begin
      if (!wr_busy || wr_taken) fail("axi_awready without a pending write");
      wr_taken = 1;
      if (clear_race_armed) begin
        // the write takes effect two core cycles on and acts one more later, so a copy
        // lost two cycles from now sets its bit at the same edge as the clear
        oneshots.push_back('{at: cyc + 2, src: clear_race_src, lane: 0, dst: clear_race_dst,
                             no_lookahead: 1, expect_lost: 1, no_credit: 0});
        clear_race_armed = 0;
      end
    end
    if (axi_arvalid && axi_arready) begin
      if (!rd_busy || rd_taken) fail("axi_arready without a pending read");
      rd_taken = 1;
    end
    if (axi_bvalid && !(wr_busy && wr_taken)) fail("axi_bvalid without an accepted write");
    if (axi_rvalid && !(rd_busy && rd_taken)) fail("axi_rvalid without an accepted read");
    if (axi_bvalid && axi_bready && wr_busy && wr_taken) begin
      wr_last_resp = axi_bresp;
      wr_busy = 0;
      wr_taken = 0;
      wr_done_count++;
    end
    if (axi_rvalid && axi_rready && rd_busy && rd_taken) begin
      rd_last_resp = axi_rresp;
      rd_last_data = axi_rdata;
      rd_busy = 0;
      rd_taken = 0;
      rd_done_count++;
    end
  endfunction

  function automatic void model_inputs();
    for (int n = 0; n < 4; n++) begin
      model.copy_valid[n] = copy_valid[n];
      model.copy_value[n] = copy_value[n];
      model.copy_tag[n]   = copy_tag[n];
      model.copy_dest[n]  = copy_dest[n];
      model.lookahead[n]  = lookahead[n];
      model.grant[n]      = grant[n];
    end
    model.awaddr  = axi_awaddr;
    model.awvalid = axi_awvalid;
    model.wdata   = axi_wdata;
    model.wvalid  = axi_wvalid;
    model.bready  = axi_bready;
    model.araddr  = axi_araddr;
    model.arvalid = axi_arvalid;
    model.rready  = axi_rready;
  endfunction

  // CLUSTER MODELS

  function automatic void count_credits();
    for (int n = 0; n < 4; n++) begin
      for (int r = 0; r < 3; r++) begin
        if (!core_rst_n) begin
          credits[n][r]     = 0;
          pulses_seen[n][r] = 0;
          copies_kept[n][r] = 0;
        end else begin
          credits[n][r]     += credit_out[n][r];
          pulses_seen[n][r] += credit_out[n][r];
          if (credits[n][r] > LINK_DEPTH)
            fail($sformatf("cluster %0d holds %0d credits for cluster %0d, above LINK_DEPTH", n, credits[n][r], n ^ (r + 1)));
        end
      end
    end
  endfunction

  function automatic bit take_credit(int n, int dst);
    int r;
    r = (n ^ dst) - 1;
    if (credits[n][r] <= 0) return 0;
    credits[n][r]--;
    return 1;
  endfunction

  // choose the copies of cycle cyc+1 and drive the lookahead of cycle cyc
  function automatic void plan_next();
    longint next;
    next = cyc + 1;
    for (int n = 0; n < 4; n++) begin
      plan_no_la[n] = 0;
      for (int k = 0; k < 2; k++) begin
        plan_valid[n][k] = 0;
        plan_lost[n][k]  = 0;
      end
    end

    for (int i = 0; i < oneshots.size(); i++) begin
      oneshot_t o;
      o = oneshots[i];
      if (o.at == next) begin
        if (plan_valid[o.src][o.lane])
          fail($sformatf("bench: two copies planned on lane %0d of cluster %0d", o.lane, o.src));
        if (o.no_credit) begin
          if (credits[o.src][(o.src ^ o.dst) - 1] != 0)
            fail($sformatf("bench: cluster %0d still holds a credit for an uncredited copy to %0d", o.src, o.dst));
          if (o.expect_lost) dropped_planned++;
        end else if (o.dst != o.src && !take_credit(o.src, o.dst)) begin
          fail($sformatf("bench has no credit for a scheduled copy from %0d to %0d", o.src, o.dst));
        end
        plan_valid[o.src][o.lane] = 1;
        plan_dst[o.src][o.lane]   = o.dst;
        plan_lost[o.src][o.lane]  = o.expect_lost;
        plan_value[o.src][o.lane] = rnd64();
        if (o.no_lookahead) plan_no_la[o.src] = 1;
        oneshots.delete(i);
        i--;
      end
    end

    for (int n = 0; n < 4; n++) begin
      if (!core_rst_n) continue;
      for (int k = 0; k < 2; k++) begin
        int dst;
        if (plan_valid[n][k]) continue;
        dst = -1;
        case (mode[n])
          M_WORKLOAD: dst = n ^ (1 + int'((next + k) % 3));
          M_SINGLE:   dst = single_dest[n];
          M_RANDOM:   if (chance(rate[n])) dst = n ^ (1 + rnd(3));
          M_SPREAD: begin
            for (int j = 0; j < 3; j++) begin
              int r;
              r = (spread_ptr[n] + j) % 3;
              if (credits[n][r] > 0) begin
                dst = n ^ (r + 1);
                spread_ptr[n] = (r + 1) % 3;
                break;
              end
            end
          end
          default: dst = -1;
        endcase
        if (dst >= 0 && take_credit(n, dst)) begin
          plan_valid[n][k] = 1;
          plan_dst[n][k]   = dst;
          plan_value[n][k] = rnd64();
        end
      end
    end

    for (int n = 0; n < 4; n++) begin
      bit any;
      any = plan_valid[n][0] || plan_valid[n][1];
      if (plan_no_la[n]) lookahead[n] = 0;
      else lookahead[n] = any || (core_rst_n && extra_lookahead > 0 && chance(extra_lookahead));
      if (junk && (!core_rst_n || (core_release_known && cyc <= core_release_edge + 2))) lookahead[n] = 1;
    end
  endfunction

  // COMPARISON WITH THE MODEL

  function automatic void compare_core();
    for (int n = 0; n < 4; n++) begin
      if (credit_out[n] !== model.out_credit(n))
        fail($sformatf("credit_c%0d_return is %b, model %b", n, credit_out[n], model.out_credit(n)));
      for (int k = 0; k < 2; k++) begin
        bit    mv;
        copy_t mc;
        mv = model.out_wakeup_valid(n, k);
        if (wake_valid[n][k] !== mv)
          fail($sformatf("wakeup_c%0d_valid[%0d] is %b, model %b", n, k, wake_valid[n][k], mv));
        else if (mv && wake_tag[n][10*k +: 10] !== model.out_wakeup_tag(n, k))
          fail($sformatf("wakeup_c%0d_tag[%0d] is %0d, model %0d", n, k, wake_tag[n][10*k +: 10], model.out_wakeup_tag(n, k)));
        mv = model.out_rf_valid(n, k);
        mc = model.out_rf(n, k);
        if (rf_valid[n][k] !== mv)
          fail($sformatf("rf_write_c%0d_valid[%0d] is %b, model %b", n, k, rf_valid[n][k], mv));
        else if (mv && (rf_tag[n][10*k +: 10] !== mc.tag || rf_value[n][64*k +: 64] !== mc.value))
          fail($sformatf("rf_write_c%0d lane %0d carries tag %0d value %h, model tag %0d value %h",
                         n, k, rf_tag[n][10*k +: 10], rf_value[n][64*k +: 64], mc.tag, mc.value));
      end
    end
  endfunction

  function automatic void compare_axi();
    if (axi_awready !== model.out_awready()) fail($sformatf("axi_awready is %b, model %b", axi_awready, model.out_awready()));
    if (axi_wready !== model.out_awready())  fail($sformatf("axi_wready is %b, model %b", axi_wready, model.out_awready()));
    if (axi_arready !== model.out_arready()) fail($sformatf("axi_arready is %b, model %b", axi_arready, model.out_arready()));
    if (axi_bvalid !== model.out_bvalid())   fail($sformatf("axi_bvalid is %b, model %b", axi_bvalid, model.out_bvalid()));
    if (axi_rvalid !== model.out_rvalid())   fail($sformatf("axi_rvalid is %b, model %b", axi_rvalid, model.out_rvalid()));
    if (model.out_bvalid() && axi_bresp !== model.bresp)
      fail($sformatf("axi_bresp is %b, model %b", axi_bresp, model.bresp));
    if (model.out_rvalid() && axi_rresp !== model.rresp)
      fail($sformatf("axi_rresp is %b, model %b", axi_rresp, model.rresp));
    if (model.out_rvalid() && model.rdata_known && axi_rdata !== model.rdata)
      fail($sformatf("axi_rdata is %h, model %h", axi_rdata, model.rdata));
  endfunction

  // PROPERTIES CHECKED WITHOUT THE MODEL

  function automatic void check_properties();
    // reset windows
    if (core_quiet) begin
      for (int n = 0; n < 4; n++)
        if (credit_out[n] != 0 || wake_valid[n] != 0 || rf_valid[n] != 0)
          if (compare_on) fail($sformatf("cluster %0d outputs active during the core reset", n));
      if (core_release_known && cyc >= core_release_edge + 3) core_quiet = 0;
    end else if (core_release_known && cyc == core_release_edge + 4) begin
      for (int n = 0; n < 4; n++)
        if (credit_out[n] !== 3'b111) fail($sformatf("cluster %0d: first initial credit missing in cycle e+4", n));
    end
    if (core_release_known && cyc < core_release_edge + 4) begin
      for (int n = 0; n < 4; n++)
        if (compare_on && credit_out[n] != 0) fail($sformatf("cluster %0d: credit before cycle e+4", n));
    end
    if (cfg_quiet) begin
      if (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid)
        if (compare_on) fail("AXI ready or valid high during the cfg reset");
      if (cfg_rst_n) cfg_quiet = 0;
    end

    for (int n = 0; n < 4; n++) begin
      // register-file writes, in bank order and against the grant two cycles before
      for (int k = 0; k < 2; k++) begin
        if (rf_valid[n][k] === 1'b1) begin
          int      tag, key;
          record_t rec;
          delivered_count++;
          if (cyc >= window_start && cyc < window_end) window_writes++;
          if (!grant_hist[n][k][(cyc + 2) % 4])
            fail($sformatf("rf_write_c%0d lane %0d without a grant two cycles before", n, k));
          tag = rf_tag[n][10*k +: 10];
          key = n * 1024 + tag;
          if (bank_q[n][k].size() == 0 || bank_q[n][k].front() != tag) begin
            fail($sformatf("rf_write_c%0d lane %0d tag %0d out of landing order", n, k, tag));
          end else begin
            void'(bank_q[n][k].pop());
            rec = inflight[key];
            if (rf_value[n][64*k +: 64] !== rec.value)
              fail($sformatf("rf_write_c%0d lane %0d tag %0d value %h, sent %h", n, k, tag, rf_value[n][64*k +: 64], rec.value));
            if (cyc - rec.wake < 4)
              fail($sformatf("rf_write_c%0d tag %0d only %0d cycles after its wakeup", n, tag, cyc - rec.wake));
            if (int'(cyc - rec.wake) < min_distance) min_distance = int'(cyc - rec.wake);
            if (int'(cyc - rec.wake) > max_distance) max_distance = int'(cyc - rec.wake);
            inflight.delete(key);
            free_tags[n].push(tag);
          end
        end
      end

      // wakeups against the copies sent
      for (int k = 0; k < 2; k++) begin
        if (wake_valid[n][k] === 1'b1) begin
          int      tag, key, src;
          record_t rec;
          tag = wake_tag[n][10*k +: 10];
          key = n * 1024 + tag;
          woken_count++;
          if (!inflight.exists(key) || inflight[key].woken) begin
            fail($sformatf("wakeup_c%0d lane %0d tag %0d matches no copy in flight", n, k, tag));
            continue;
          end
          rec = inflight[key];
          src = rec.src;
          if (rec.expect_lost) fail($sformatf("copy from %0d to %0d tag %0d arrived but should have been lost", src, n, tag));
          if (order_q[src][n].size() == 0 || order_q[src][n].front() != tag)
            fail($sformatf("copy from %0d to %0d tag %0d woke out of order", src, n, tag));
          else
            void'(order_q[src][n].pop());
          rec.woken = 1;
          rec.bank  = 1'(k);
          rec.wake  = cyc;
          inflight[key] = rec;
          bank_q[n][k].push(tag);
          if (int'(cyc - rec.sent) > max_latency) max_latency = int'(cyc - rec.sent);
          if (check_isolated_latency && cyc - rec.sent != 6)
            fail($sformatf("isolated copy from %0d to %0d woke after %0d cycles, not 6", src, n, cyc - rec.sent));
          if (cyc >= pair_window_start && cyc < pair_window_end) pair_wakeups[src][n]++;
        end
      end
    end
  endfunction

  // RUN CONTROL

  task automatic set_traffic(traffic_t m);
    for (int n = 0; n < 4; n++) mode[n] = m;
  endtask

  task automatic set_grants(grant_mode_t g);
    for (int n = 0; n < 4; n++) grant_mode[n] = g;
  endtask

  // stop sending, open the grants and wait for every copy to reach its register file
  task automatic drain(int limit = 1500);
    int waited;
    set_traffic(M_IDLE);
    set_grants(G_HIGH);
    waited = 0;
    while ((pending_copies() > 0 || oneshots.size() > 0) && waited < limit) begin
      step();
      waited++;
    end
    run(12);
    if (pending_copies() > 0)
      fail($sformatf("%0d copies never reached the register file", pending_copies()));
    forget_lost();
    check_pulse_totals();
  endtask

  // Once the port is empty, every bit has pulsed LINK_DEPTH times plus once per dequeue.
  // A copy lost at a closed gate never reaches S3, so it is not counted as a dequeue.
  function automatic void check_pulse_totals();
    if (!core_rst_n || !core_release_known || cyc < core_release_edge + 4 + 2 * LINK_DEPTH) return;
    for (int n = 0; n < 4; n++)
      for (int r = 0; r < 3; r++)
        if (pulses_seen[n][r] != LINK_DEPTH + copies_kept[n][r])
          fail($sformatf("credit_c%0d_return[%0d] pulsed %0d times since reset, expected LINK_DEPTH + %0d dequeues",
                         n, r, pulses_seen[n][r], copies_kept[n][r]));
  endfunction

  function automatic bit is_cfg_edge(longint edge_number);
    return int'(edge_number % 2) == cfg_phase;
  endfunction

  // Queue one read and one write whose handshakes start so that the write takes effect at
  // core edge write_edge and the read samples at read_edge. Both must be cfg_clk edges.
  function automatic void timed_access(logic [7:0] write_addr, logic [31:0] write_data, longint write_edge,
                                       logic [7:0] read_addr, longint read_edge);
    if (!is_cfg_edge(write_edge) || !is_cfg_edge(read_edge)) fail("bench: timed access off the cfg_clk edges");
    if (wr_busy || rd_busy || wr_ops.size() > 0 || rd_ops.size() > 0) fail("bench: timed access behind another");
    wr_ops.push_back('{addr: write_addr, data: write_data, at: write_edge - 4});
    rd_ops.push_back('{addr: read_addr, data: 0, at: read_edge - 4});
  endfunction

  task automatic wait_axi_idle();
    while (wr_busy || rd_busy || wr_ops.size() > 0 || rd_ops.size() > 0) step();
  endtask

  task automatic expect_last(logic [1:0] write_resp, logic [31:0] read_data, logic [1:0] read_resp, string what);
    if (wr_last_resp !== write_resp)
      fail($sformatf("%s: write answered %b, expected %b", what, wr_last_resp, write_resp));
    if (rd_last_resp !== read_resp || rd_last_data !== read_data)
      fail($sformatf("%s: read gave %h/%b, expected %h/%b", what, rd_last_data, rd_last_resp, read_data, read_resp));
  endtask

  task automatic reset_core(int low_cycles);
    core_rst_req = 0;
    run(low_cycles);
    core_rst_req = 1;
  endtask

  task automatic start_up();
    core_rst_req = 0;
    cfg_rst_req  = 0;
    run(6);
    compare_on = 1;
    run(2);
    core_rst_req = 1;
    cfg_rst_req  = 1;
    run(24);
  endtask

  // send one copy at cycle cyc+2 without taking a send-queue credit
  task automatic send_uncredited(int src, int lane, int dst, bit expect_lost);
    oneshots.push_back('{at: cyc + 2, src: src, lane: lane, dst: dst, no_lookahead: 0,
                         expect_lost: expect_lost, no_credit: 1});
  endtask

  // send one copy at cycle cyc+2, with its lookahead unless told otherwise
  task automatic send_one(int src, int lane, int dst, bit no_lookahead = 0, bit expect_lost = 0);
    oneshots.push_back('{at: cyc + 2, src: src, lane: lane, dst: dst, no_lookahead: no_lookahead,
                         expect_lost: expect_lost, no_credit: 0});
  endtask

  // AXI ACCESS

  task automatic axi_write(logic [7:0] addr, logic [31:0] data, output logic [1:0] resp);
    int target;
    target = wr_done_count + 1;
    wr_ops.push_back('{addr: addr, data: data, at: 0});
    while (wr_done_count < target) step();
    resp = wr_last_resp;
  endtask

  task automatic axi_read(logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int target;
    target = rd_done_count + 1;
    rd_ops.push_back('{addr: addr, data: 0, at: 0});
    while (rd_done_count < target) step();
    data = rd_last_data;
    resp = rd_last_resp;
  endtask

  task automatic write_expect(logic [7:0] addr, logic [31:0] data, logic [1:0] exp_resp);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp !== exp_resp)
      fail($sformatf("write of %h to 0x%02h answered %b, expected %b", data, addr, resp, exp_resp));
  endtask

  task automatic read_expect(logic [7:0] addr, logic [31:0] exp_data, logic [1:0] exp_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    if (resp !== exp_resp || data !== exp_data)
      fail($sformatf("read of 0x%02h gave %h/%b, expected %h/%b", addr, data, resp, exp_data, exp_resp));
  endtask

  task automatic read_value(logic [7:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== RESP_OKAY) fail($sformatf("read of 0x%02h answered %b", addr, resp));
  endtask

  // wait until the gates of the given partitions have closed in the model
  task automatic wait_gates_closed(int a, int b);
    int waited;
    waited = 0;
    while ((model.gate_en[a] || model.gate_en[b]) && waited < 200) begin
      step();
      waited++;
    end
    if (model.gate_en[a] || model.gate_en[b]) fail("gates never closed");
  endtask

  // Block receiver dst with its grants low and let src send to it until its landing banks,
  // its inbound queue and the send queue of src are full and src holds no credit for dst.
  task automatic fill_send_queue(int src, int dst);
    int r, waited;
    r = (src ^ dst) - 1;
    grant_mode[dst] = G_LOW;
    single_dest[src] = dst;
    mode[src] = M_SINGLE;
    waited = 0;
    while (!link_blocked(src, dst) && waited < 600) begin
      step();
      waited++;
    end
    mode[src] = M_IDLE;
    run(12);
    if (!link_blocked(src, dst))
      fail($sformatf("link from %0d to %0d not blocked: send queue %0d, %0d cluster credits, %0d link credits, inbound queue %0d",
                     src, dst, model.send_q[src][r].size(), credits[src][r], model.link_credits[src][r],
                     model.in_q[dst][r].size()));
  endtask

  function automatic bit link_blocked(int src, int dst);
    int r;
    r = (src ^ dst) - 1;
    return model.send_q[src][r].size() == LINK_DEPTH && credits[src][r] == 0 && model.link_credits[src][r] == 0
           && model.in_q[dst][r].size() == LINK_DEPTH && model.land_credits[dst][0] == 0 && model.land_credits[dst][1] == 0;
  endfunction

  function automatic void check_send_queue(int src, int dst, int size);
    int r;
    r = (src ^ dst) - 1;
    if (model.send_q[src][r].size() != size)
      fail($sformatf("bench: send queue from %0d to %0d holds %0d copies in the model, planned %0d",
                     src, dst, model.send_q[src][r].size(), size));
  endfunction

  task automatic wait_credit(int src, int dst);
    int r, waited;
    r = (src ^ dst) - 1;
    waited = 0;
    while (credits[src][r] == 0 && waited < 40) begin
      step();
      waited++;
    end
    if (credits[src][r] == 0) fail($sformatf("no credit came back to cluster %0d for cluster %0d", src, dst));
  endtask

  // TESTS

  task automatic test_workload();
    set_grants(G_HIGH);
    set_traffic(M_WORKLOAD);
    run(500);
    window_start  = cyc;
    window_end    = cyc + 2000;
    window_writes = 0;
    run(2000);
    $display("FIGURE copies_per_cycle %0.3f", real'(window_writes) / 2000.0);
    drain();
  endtask

  task automatic test_latency();
    set_grants(G_HIGH);
    check_isolated_latency = 1;
    for (int s = 0; s < 4; s++) begin
      for (int r = 1; r <= 3; r++) begin
        for (int k = 0; k < 2; k++) begin
          wait_gates_closed(s, s ^ r);
          run(4);
          send_one(s, k, s ^ r);
          run(20);
        end
      end
    end
    drain();
    check_isolated_latency = 0;
    $display("wakeup to register-file write distance: min %0d max %0d cycles", min_distance, max_distance);
    if (min_distance != 4 || max_distance != 4)
      fail($sformatf("wakeup to RF write distance into an empty bank is %0d to %0d, not 4", min_distance, max_distance));
    $display("FIGURE wakeup_latency_cycles %0d", max_latency);
    $display("FIGURE wakeup_to_write_cycles %0d", max_distance);
  endtask

  task automatic test_single_link();
    int  pairs [4][2] = '{'{0, 1}, '{1, 3}, '{2, 1}, '{3, 0}};
    real worst;
    worst = 1.0e9;
    set_grants(G_HIGH);
    foreach (pairs[i]) begin
      int  s, d;
      real rate_seen;
      s = pairs[i][0];
      d = pairs[i][1];
      single_dest[s] = d;
      mode[s] = M_SINGLE;
      pair_wakeups[s][d] = 0;
      run(100);
      pair_window_start = cyc;
      pair_window_end   = cyc + 300;
      run(300);
      rate_seen = real'(pair_wakeups[s][d]) / 300.0;
      $display("link %0d to %0d: %0.3f copies per cycle", s, d, rate_seen);
      if (rate_seen < worst) worst = rate_seen;
      drain();
    end
    $display("FIGURE link_copies_per_cycle %0.3f", worst);
  endtask

  task automatic test_grants_toggle();
    set_grants(G_TOGGLE);
    for (int n = 0; n < 4; n++) rate[n] = 90;
    set_traffic(M_RANDOM);
    run(1200);
    set_traffic(M_WORKLOAD);
    run(600);
    drain();
    $display("copies sent %0d, delivered %0d", sent_count, delivered_count);
  endtask

  task automatic test_grants_held();
    set_traffic(M_WORKLOAD);
    set_grants(G_LOW);
    run(450);
    for (int n = 0; n < 4; n++)
      for (int r = 0; r < 3; r++)
        if (credits[n][r] != 0) fail($sformatf("cluster %0d still holds credits after the grants were held off", n));
    set_grants(G_HIGH);
    run(400);
    grant_mode[1] = G_LOW;
    grant_mode[2] = G_TOGGLE;
    run(400);
    grant_mode[0] = G_LOW;
    grant_mode[1] = G_HIGH;
    run(300);
    drain();
    $display("copies sent %0d, delivered %0d", sent_count, delivered_count);
  endtask

  task automatic test_core_reset();
    longint fall, release_cycle, e, first_out;
    longint woken_before, written_before;

    // traffic, errors and counts before the reset
    set_grants(G_RANDOM);
    for (int n = 0; n < 4; n++) rate[n] = 60;
    set_traffic(M_RANDOM);
    write_expect(8'h00, 32'h2, RESP_OKAY);
    send_one(2, 1, 2);
    run(300);
    read_expect(8'h08, 32'h04, RESP_OKAY);

    // reset in mid-traffic, with a read at the last cfg edge before the fall and a write at
    // the first one after it
    junk = 1;
    fall = cyc + 10;
    timed_access(8'h04, 32'h0, is_cfg_edge(fall + 1) ? fall + 1 : fall + 2,
                 8'h08, is_cfg_edge(fall) ? fall : fall - 1);
    run(10);
    core_rst_req = 0;
    wait_axi_idle();
    expect_last(RESP_SLVERR, 32'h04, RESP_OKAY, "accesses around the fall of core_rst_n");

    // register accesses while the reset is held
    read_expect(8'h00, 32'h2, RESP_OKAY);
    read_expect(8'h08, 32'h0, RESP_SLVERR);
    read_expect(8'h4C, 32'h0, RESP_SLVERR);
    read_expect(8'h04, 32'h0, RESP_SLVERR);
    write_expect(8'h04, 32'h1, RESP_SLVERR);
    write_expect(8'h08, 32'hFF, RESP_SLVERR);
    write_expect(8'h00, 32'h3, RESP_OKAY);
    read_expect(8'h0C, LINK_DEPTH, RESP_OKAY);
    read_expect(8'h00, 32'h3, RESP_OKAY);

    // release with traffic waiting, a write at the last cfg edge still in reset and a read at
    // the first one after edge e+3
    set_traffic(M_WORKLOAD);
    set_grants(G_HIGH);
    first_copy_after_reset = -1;
    release_cycle = cyc + 10;
    e = release_cycle + 1;
    first_out = is_cfg_edge(e + 3) ? e + 3 : e + 4;
    timed_access(8'h08, 32'hFF, first_out - 2, 8'h08, first_out);
    run(10);
    core_rst_req = 1;
    run(30);
    junk = 0;
    if (core_release_edge != e) fail($sformatf("bench: release edge %0d, planned %0d", core_release_edge, e));
    wait_axi_idle();
    expect_last(RESP_SLVERR, 32'h0, RESP_OKAY, "accesses around edge e+3");
    if (first_copy_after_reset != core_release_edge + 5)
      fail($sformatf("first copy after the reset went in cycle %0d, expected e+5 = %0d", first_copy_after_reset, core_release_edge + 5));
    read_expect(8'h08, 32'h0, RESP_OKAY);
    run(200);
    drain();

    // second reset, then idle ports well after the release before the first copy
    core_rst_req = 0;
    run(3);
    core_rst_req = 1;
    run(60);
    write_expect(8'h04, 32'h0, RESP_OKAY);
    for (int i = 0; i < 12; i++) read_expect(8'h40 + 8'(4 * i), 32'h0, RESP_OKAY);
    for (int s = 0; s < 4; s++) begin
      send_one(s, 0, s ^ 1);
      send_one(s, 1, s ^ 2);
    end
    run(1);
    for (int s = 0; s < 4; s++) send_one(s, 0, s ^ 3);
    drain(200);
    set_traffic(M_WORKLOAD);
    set_grants(G_HIGH);
    run(200);
    drain();

    // reset while every inbound head of a blocked receiver holds a copy, after a snapshot of
    // nonzero counts
    write_expect(8'h04, 32'h0, RESP_OKAY);
    fill_send_queue(0, 1);
    send_one(2, 0, 1);
    send_one(3, 1, 1);
    run(12);
    for (int r = 0; r < 3; r++)
      if (model.in_q[1][r].size() == 0) fail($sformatf("bench: inbound queue %0d of cluster 1 empty before the reset", r));
    core_rst_req = 0;
    run(3);
    set_grants(G_HIGH);

    // The SNAPSHOT write takes effect at edge e+2, the last one in reset. A toggle that got
    // through would act at e+3, the first edge at which the counters run.
    release_cycle = cyc + 10;
    if (!is_cfg_edge(release_cycle + 3)) release_cycle++;
    e = release_cycle + 1;
    timed_access(8'h04, 32'h0, e + 2, 8'h44, e + 4);
    run(int'(release_cycle - cyc));
    core_rst_req = 1;
    woken_before = woken_count;
    written_before = delivered_count;
    run(40);
    if (core_release_edge != e) fail($sformatf("bench: release edge %0d, planned %0d", core_release_edge, e));
    if (woken_count != woken_before || delivered_count != written_before)
      fail($sformatf("%0d wakeups and %0d register-file writes after the reset with no copy sent",
                     woken_count - woken_before, delivered_count - written_before));
    wait_axi_idle();
    expect_last(RESP_SLVERR, 32'h0, RESP_OKAY, "SNAPSHOT write at the last edge in reset");

    // counted traffic after the reset, with no snapshot since it
    set_traffic(M_WORKLOAD);
    run(100);
    for (int i = 0; i < 12; i++) read_expect(8'h40 + 8'(4 * i), 32'h0, RESP_OKAY);
    drain();
  endtask

  task automatic test_cfg_reset();
    logic [31:0] saved [12];
    logic [31:0] value;

    set_grants(G_RANDOM);
    for (int n = 0; n < 4; n++) rate[n] = 70;
    set_traffic(M_RANDOM);
    run(100);

    // reset while a read waits for its ready
    rready_hold = 1;
    rd_ops.push_back('{addr: 8'h0C, data: 0, at: 0});
    run(16);
    if (!axi_rvalid) fail("read data not waiting before the cfg reset");
    cfg_rst_req = 0;
    run(30);
    rready_hold = 0;
    rd_ops.delete();
    cfg_rst_req = 1;
    wr_ops.push_back('{addr: 8'h00, data: 32'h2, at: 0});
    while (wr_busy || wr_ops.size() > 0) step();
    if (wr_last_resp !== RESP_OKAY) fail("first write after the cfg reset not OKAY");
    read_expect(8'h00, 32'h2, RESP_OKAY);
    run(100);

    // commands issued before a cfg reset must not repeat after it
    write_expect(8'h04, 32'h0, RESP_OKAY);
    write_expect(8'h08, 32'h0, RESP_OKAY);
    send_one(1, 0, 1);
    run(100);
    read_expect(8'h08, 32'h2, RESP_OKAY);
    for (int i = 0; i < 12; i++) read_value(8'h40 + 8'(4 * i), saved[i]);
    set_traffic(M_IDLE);
    run(20);
    cfg_rst_req = 0;
    run(12);
    set_traffic(M_RANDOM);
    run(20);
    cfg_rst_req = 1;
    run(8);
    read_expect(8'h00, 32'h0, RESP_OKAY);
    read_expect(8'h08, 32'h2, RESP_OKAY);
    for (int i = 0; i < 12; i++) read_expect(8'h40 + 8'(4 * i), saved[i], RESP_OKAY);
    write_expect(8'h04, 32'h0, RESP_OKAY);
    for (int i = 0; i < 12; i++) read_value(8'h40 + 8'(4 * i), value);
    write_expect(8'h08, 32'hFF, RESP_OKAY);
    read_expect(8'h08, 32'h0, RESP_OKAY);
    drain();
  endtask

  task automatic test_protocol_errors();
    set_grants(G_HIGH);
    run(40);

    // a copy without its lookahead into an idle port
    wait_gates_closed(1, 2);
    send_one(1, 0, 2, 1, 1);
    run(20);
    read_expect(8'h08, 32'h20, RESP_OKAY);

    // a copy to its own cluster beside a normal one
    send_one(3, 1, 3);
    send_one(3, 0, 0);
    run(20);
    read_expect(8'h08, 32'h28, RESP_OKAY);

    // copies without lookahead right behind an accepted one
    wait_gates_closed(0, 2);
    oneshots.push_back('{at: cyc + 2, src: 0, lane: 0, dst: 2, no_lookahead: 0, expect_lost: 0, no_credit: 0});
    oneshots.push_back('{at: cyc + 3, src: 0, lane: 1, dst: 2, no_lookahead: 1, expect_lost: 0, no_credit: 0});
    oneshots.push_back('{at: cyc + 4, src: 0, lane: 0, dst: 1, no_lookahead: 1, expect_lost: 0, no_credit: 0});
    run(30);
    read_expect(8'h08, 32'h28, RESP_OKAY);

    // write-1 clears one bit at a time
    write_expect(8'h08, 32'h20, RESP_OKAY);
    read_expect(8'h08, 32'h08, RESP_OKAY);
    write_expect(8'h08, 32'h08, RESP_OKAY);
    read_expect(8'h08, 32'h00, RESP_OKAY);

    // a set at the edge where the clear acts wins
    wait_gates_closed(2, 3);
    send_one(2, 1, 3, 1, 1);
    run(10);
    read_expect(8'h08, 32'h40, RESP_OKAY);
    wait_gates_closed(2, 3);
    clear_race_src   = 2;
    clear_race_dst   = 3;
    clear_race_armed = 1;
    write_expect(8'h08, 32'h40, RESP_OKAY);
    run(4);
    read_expect(8'h08, 32'h40, RESP_OKAY);
    write_expect(8'h08, 32'h40, RESP_OKAY);
    read_expect(8'h08, 32'h00, RESP_OKAY);

    // copies sent without a credit into a full send queue
    fill_send_queue(0, 1);
    send_uncredited(0, 0, 1, 1);
    run(6);
    send_uncredited(0, 1, 1, 1);
    run(6);
    send_uncredited(0, 0, 1, 1);
    send_uncredited(0, 1, 1, 1);
    run(6);
    send_one(0, 0, 2);
    send_uncredited(0, 1, 1, 1);
    run(6);
    check_send_queue(0, 1, LINK_DEPTH);

    // one credit back, then two copies: lane 0 takes the last slot and lane 1 is dropped
    grant_once[1] = 2'b01;
    wait_credit(0, 1);
    check_send_queue(0, 1, LINK_DEPTH - 1);
    send_one(0, 0, 1);
    send_uncredited(0, 1, 1, 1);
    run(6);
    check_send_queue(0, 1, LINK_DEPTH);
    if (credits[0][0] != 0) fail("cluster 0 got a credit back for a dropped copy");
    drain();
    read_expect(8'h08, 32'h00, RESP_OKAY);

    // lost copies on both lanes of cluster 0
    wait_gates_closed(0, 3);
    send_one(0, 0, 3, 1, 1);
    send_one(0, 1, 1, 1, 1);
    run(10);
    read_expect(8'h08, 32'h10, RESP_OKAY);
    write_expect(8'h08, 32'hFFFF_FFFF, RESP_OKAY);
    read_expect(8'h08, 32'h00, RESP_OKAY);

    set_traffic(M_WORKLOAD);
    run(100);
    drain();
    read_expect(8'h08, 32'h00, RESP_OKAY);
    $display("copies sent without lookahead and lost: %0d, model counted %0d", lost_sent, model.lost_copies);
    $display("copies sent without a credit and dropped: %0d, model counted %0d", dropped_planned, model.dropped_copies);
    if (model.dropped_copies != dropped_planned)
      fail($sformatf("model dropped %0d uncredited copies, the test planned %0d", model.dropped_copies, dropped_planned));
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  resp;

    set_grants(G_HIGH);
    read_expect(8'h0C, LINK_DEPTH, RESP_OKAY);
    read_expect(8'h0F, LINK_DEPTH, RESP_OKAY);
    read_expect(8'h00, 32'h0, RESP_OKAY);
    read_expect(8'h04, 32'h0, RESP_OKAY);
    read_expect(8'h08, 32'h0, RESP_OKAY);
    write_expect(8'h04, 32'h0, RESP_OKAY);
    for (int i = 0; i < 12; i++) read_expect(8'h40 + 8'(4 * i), 32'h0, RESP_OKAY);

    // every link counts its own copies
    write_expect(8'h00, 32'hFFFF_FFFE, RESP_OKAY);
    read_expect(8'h00, 32'h2, RESP_OKAY);
    for (int s = 0; s < 4; s++) begin
      for (int r = 1; r <= 3; r++) begin
        for (int j = 0; j <= link_index(s, r); j++) begin
          send_one(s, j & 1, s ^ r);
          run(3);
        end
      end
    end
    drain(300);
    write_expect(8'h00, 32'h0, RESP_OKAY);
    write_expect(8'h04, 32'h0, RESP_OKAY);
    for (int i = 0; i < 12; i++) read_expect(8'h40 + 8'(4 * i), i + 1, RESP_OKAY);

    // count_enable and snapshots while copies flow
    set_traffic(M_WORKLOAD);
    run(37);
    write_expect(8'h00, 32'h2, RESP_OKAY);
    run(51);
    write_expect(8'h04, 32'h0, RESP_OKAY);
    for (int i = 0; i < 12; i++) read_value(8'h40 + 8'(4 * i), data);
    run(23);
    write_expect(8'h00, 32'h0, RESP_OKAY);
    run(9);
    write_expect(8'h04, 32'h0, RESP_OKAY);
    for (int i = 0; i < 12; i++) read_value(8'h40 + 8'(4 * i), data);
    write_expect(8'h00, 32'h2, RESP_OKAY);
    for (int i = 0; i < 6; i++) begin
      write_expect(8'h04, 32'h0, RESP_OKAY);
      run(i);
      read_value(8'h40 + 8'(4 * (2 * i + 1)), data);
    end
    drain();

    // a read and a write of one register in the same cycle
    rd_ops.push_back('{addr: 8'h00, data: 0, at: 0});
    axi_write(8'h00, 32'h1, resp);
    while (rd_busy || rd_ops.size() > 0) step();
    if (rd_last_data !== 32'h2) fail($sformatf("read beside a write of CTRL gave %h, expected the old 2", rd_last_data));
    read_expect(8'h00, 32'h1, RESP_OKAY);
    send_one(0, 0, 0);
    send_one(2, 1, 2);
    run(10);
    read_expect(8'h08, 32'h05, RESP_OKAY);
    rd_ops.push_back('{addr: 8'h08, data: 0, at: 0});
    axi_write(8'h08, 32'h01, resp);
    while (rd_busy || rd_ops.size() > 0) step();
    if (rd_last_data !== 32'h05) fail($sformatf("read beside a clear of ERROR gave %h, expected 5", rd_last_data));
    read_expect(8'h08, 32'h04, RESP_OKAY);

    // unmapped addresses
    read_expect(8'h10, 32'h0, RESP_SLVERR);
    read_expect(8'h3C, 32'h0, RESP_SLVERR);
    read_expect(8'h70, 32'h0, RESP_SLVERR);
    read_expect(8'hFC, 32'h0, RESP_SLVERR);
    write_expect(8'h10, 32'h3, RESP_SLVERR);
    write_expect(8'hB0, 32'h3, RESP_SLVERR);
    read_expect(8'h00, 32'h1, RESP_OKAY);
    read_expect(8'h08, 32'h04, RESP_OKAY);

    // gate_override keeps every gate open
    run(40);
    send_one(1, 0, 2, 1, 0);
    run(20);
    send_one(3, 1, 0, 1, 0);
    run(20);
    read_expect(8'h08, 32'h04, RESP_OKAY);
    write_expect(8'h00, 32'h0, RESP_OKAY);
    wait_gates_closed(1, 3);
    send_one(1, 1, 3, 1, 1);
    run(10);
    read_expect(8'h08, 32'h24, RESP_OKAY);
    write_expect(8'h08, 32'hFF, RESP_OKAY);
    read_expect(8'h08, 32'h00, RESP_OKAY);

    // core registers during a core reset alone, with copies in flight
    write_expect(8'h00, 32'h2, RESP_OKAY);
    set_traffic(M_WORKLOAD);
    run(40);
    core_rst_req = 0;
    run(2);
    read_expect(8'h04, 32'h0, RESP_SLVERR);
    read_expect(8'h08, 32'h0, RESP_SLVERR);
    for (int i = 0; i < 12; i++) read_expect(8'h40 + 8'(4 * i), 32'h0, RESP_SLVERR);
    write_expect(8'h04, 32'h0, RESP_SLVERR);
    write_expect(8'h08, 32'hFF, RESP_SLVERR);
    write_expect(8'h48, 32'h5, RESP_SLVERR);
    read_expect(8'h00, 32'h2, RESP_OKAY);
    read_expect(8'h0C, LINK_DEPTH, RESP_OKAY);
    read_expect(8'h10, 32'h0, RESP_SLVERR);
    write_expect(8'h00, 32'h0, RESP_OKAY);
    read_expect(8'h00, 32'h0, RESP_OKAY);
    core_rst_req = 1;
    run(12);
    read_expect(8'h08, 32'h0, RESP_OKAY);
    write_expect(8'h04, 32'h0, RESP_OKAY);
    for (int i = 0; i < 12; i++) read_expect(8'h40 + 8'(4 * i), 32'h0, RESP_OKAY);
    drain();
  endtask

  task automatic test_isolated();
    int sources [3] = '{0, 1, 3};
    int written_before;
    set_grants(G_HIGH);
    check_isolated_latency = 1;
    written_before = delivered_count;
    for (int i = 0; i < 140; i++) begin
      int s;
      s = sources[i % 3];
      wait_gates_closed(0, 1);
      wait_gates_closed(2, 3);
      run(2);
      send_one(s, i & 1, 2);
      run(14);
    end
    drain();
    check_isolated_latency = 0;
    $display("isolated copies written to the register file: %0d of 140", delivered_count - written_before);
    if (delivered_count - written_before != 140) fail("isolated copies missing");
  endtask

  task automatic test_blocked_link();
    for (int s = 0; s < 4; s++) begin
      int  blocked, rb;
      int  pulses [3];
      rb = 1 + s % 3;
      blocked = s ^ rb;
      set_grants(G_HIGH);
      grant_mode[blocked] = G_LOW;
      mode[s] = M_SPREAD;
      run(350);
      pulses = '{0, 0, 0};
      for (int i = 0; i < 100; i++) begin
        step();
        for (int r = 0; r < 3; r++) pulses[r] += credit_out[s][r];
      end
      if (credits[s][rb - 1] != 0 || pulses[rb - 1] != 0)
        fail($sformatf("cluster %0d still gets credits for blocked cluster %0d", s, blocked));
      for (int r = 0; r < 3; r++)
        if (r != rb - 1 && pulses[r] < 80)
          fail($sformatf("cluster %0d gets only %0d credits for cluster %0d beside a blocked link", s, pulses[r], s ^ (r + 1)));
      $display("cluster %0d with cluster %0d blocked: credit pulses per relation %0d %0d %0d over 100 cycles",
               s, blocked, pulses[0], pulses[1], pulses[2]);
      drain();
    end
  endtask

  task automatic test_random();
    for (int phase = 0; phase < 6; phase++) begin
      for (int n = 0; n < 4; n++) begin
        rate[n] = rnd(101);
        grant_mode[n] = grant_mode_t'(rnd(4));
        mode[n] = chance(80) ? M_RANDOM : M_IDLE;
      end
      extra_lookahead = rnd(40);

      // the first phase starts from a core reset, so that its first dequeues meet the initial credits
      if (phase == 0) reset_core(3);

      for (int i = 0; i < 12; i++) begin
        int op;
        op = rnd(10);
        if (op == 0) write_expect(8'h04, 32'h0, RESP_OKAY);
        else if (op == 1) write_expect(8'h00, 32'(rnd(4)), RESP_OKAY);
        else if (op == 2) read_expect(8'h0C, LINK_DEPTH, RESP_OKAY);
        else begin
          logic [31:0] data;
          logic [1:0]  resp;
          axi_read(8'(rnd(32) * 4), data, resp);
        end
        run(rnd(20));
      end
    end
    drain();
    read_expect(8'h08, 32'h0, RESP_OKAY);
  endtask

  // MAIN
  initial begin
    model = new();
    foreach (free_tags[d]) free_tags[d] = new();
    foreach (order_q[s, d]) order_q[s][d] = new();
    foreach (bank_q[d, k]) bank_q[d][k] = new();
    fails = 0;
    cyc   = 0;
    compare_on = 0;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);

    core_rst_n  = 0;
    cfg_rst_n   = 0;
    test_mode   = 0;
    scan_en     = 0;
    scan_in     = 0;
    axi_awaddr  = 0;
    axi_awvalid = 0;
    axi_wdata   = 0;
    axi_wvalid  = 0;
    axi_bready  = 0;
    axi_araddr  = 0;
    axi_arvalid = 0;
    axi_rready  = 0;
    prev_core_rst_n = 0;
    prev_cfg_rst_n  = 0;
    core_quiet = 1;
    cfg_quiet  = 1;
    core_release_known = 0;
    core_release_edge  = 0;
    junk = 0;
    extra_lookahead = 0;
    clear_race_armed = 0;
    wr_busy = 0; wr_taken = 0; rd_busy = 0; rd_taken = 0;
    wr_done_count = 0; rd_done_count = 0;
    rready_hold = 0; bready_hold = 0;
    sent_count = 0; delivered_count = 0; woken_count = 0; lost_sent = 0;
    dropped_planned = 0;
    window_start = -1; window_end = -1; window_writes = 0;
    pair_window_start = -1; pair_window_end = -1;
    max_latency = 0; min_distance = 1000000; max_distance = 0;
    check_isolated_latency = 0;
    first_copy_after_reset = 0;
    for (int n = 0; n < 4; n++) begin
      mode[n] = M_IDLE;
      grant_mode[n] = G_HIGH;
      single_dest[n] = n ^ 1;
      rate[n] = 50;
      spread_ptr[n] = 0;
      copy_valid[n] = 0;
      copy_value[n] = 0;
      copy_tag[n] = 0;
      copy_dest[n] = 0;
      lookahead[n] = 0;
      grant[n] = 0;
      grant_once[n] = 0;
      plan_no_la[n] = 0;
      for (int k = 0; k < 2; k++) begin
        plan_valid[n][k] = 0;
        plan_dst[n][k] = 0;
        plan_lost[n][k] = 0;
        plan_value[n][k] = 0;
        for (int j = 0; j < 4; j++) grant_hist[n][k][j] = 0;
      end
      for (int r = 0; r < 3; r++) credits[n][r] = 0;
      for (int d = 0; d < 4; d++) pair_wakeups[n][d] = 0;
    end
    for (int i = 0; i < 12; i++) sent_on_link[i] = 0;
    for (int n = 0; n < 4; n++)
      for (int r = 0; r < 3; r++) begin
        pulses_seen[n][r] = 0;
        copies_kept[n][r] = 0;
      end
    cfg_phase = 0;
    flush_scoreboard();
    model.set_core_pin(0);
    model.set_cfg_pin(0);

    core_rst_req = 0;
    cfg_rst_req  = 0;
    cyc = 1;
    model.cycle = 1;
    fork
      forever engine();
    join_none
    $display("test %s, seed %0d, core period %0.4f ns", test_name, seed, period_ns);
    start_up();

    case (test_name)
      "workload":        test_workload();
      "latency":         test_latency();
      "single_link":     test_single_link();
      "grants_toggle":   test_grants_toggle();
      "grants_held":     test_grants_held();
      "core_reset":      test_core_reset();
      "cfg_reset":       test_cfg_reset();
      "protocol_errors": test_protocol_errors();
      "registers":       test_registers();
      "isolated":        test_isolated();
      "blocked_link":    test_blocked_link();
      "random":          test_random();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase

    $display("cycles %0d, copies sent %0d, woken %0d, written %0d", cyc, sent_count, woken_count, delivered_count);
    if (fails == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
