// Cycle-level reference model of maradi_opn at its ports.
package opn_ref_pkg;

  localparam int LINK_DEPTH = opn_pkg::LINK_DEPTH;
  localparam int BANK_DEPTH = opn_pkg::BANK_DEPTH;
  localparam int CLUSTERS   = 4;
  localparam int LINKS      = 12;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef struct packed {
    logic [63:0] value;
    logic [9:0]  tag;
  } copy_t;

  typedef struct packed {
    logic [63:0] value;
    logic [9:0]  tag;
    longint      wakeup;  // cycle of the landing write
  } entry_t;

  // Every queue that sits in an array is wrapped in its own object. Verilator 5.046 corrupts
  // push_back and pop_front on an array of queues indexed by a variable (Verilator report #6921).
  class fifo #(type T = int);
    T items [$];
    function void push(T item);
      items.push_back(item);
    endfunction
    function T pop();
      return items.pop_front();
    endfunction
    function T front();
      return items[0];
    endfunction
    function int size();
      return items.size();
    endfunction
    function void clear();
      items.delete();
    endfunction
  endclass

  // link index of the link leaving cluster c on relation r
  function automatic int link_index(int c, int r);
    return 3 * c + r - 1;
  endfunction

  class opn_ref_model;

    // INPUTS OF THE CURRENT CYCLE
    logic [1:0]   copy_valid [CLUSTERS];
    logic [127:0] copy_value [CLUSTERS];
    logic [19:0]  copy_tag   [CLUSTERS];
    logic [3:0]   copy_dest  [CLUSTERS];
    logic         lookahead  [CLUSTERS];
    logic [1:0]   grant      [CLUSTERS];

    logic [7:0]   awaddr;
    logic         awvalid;
    logic [31:0]  wdata;
    logic         wvalid;
    logic         bready;
    logic [7:0]   araddr;
    logic         arvalid;
    logic         rready;

    // CORE RESET PIPELINE
    bit core_pin, sync1, sync2, top_n, region_n;
    longint cycle;

    // PARTITIONS
    bit        s1_valid     [CLUSTERS][2];
    copy_t     s1_copy      [CLUSTERS][2];
    int        s1_rel       [CLUSTERS][2];
    bit        dest_err     [CLUSTERS];
    fifo #(copy_t) send_q   [CLUSTERS][3];
    int        link_credits [CLUSTERS][3];
    bit        lout_valid   [CLUSTERS][3];
    copy_t     lout         [CLUSTERS][3];
    bit [2:0]  credit_ret   [CLUSTERS];
    int        owed         [CLUSTERS][3];  // cluster credits still to pulse
    fifo #(copy_t) in_q     [CLUSTERS][3];
    int        rr           [CLUSTERS];
    bit        land_valid   [CLUSTERS][2];
    copy_t     land         [CLUSTERS][2];
    int        land_credits [CLUSTERS][2];
    bit [2:0]  lout_credit  [CLUSTERS];  // R2 link credit, by inbound relation

    // TOP LOGIC
    bit        l1_valid [LINKS];
    copy_t     l1       [LINKS];
    bit        c1       [LINKS];          // by the sender's link index
    bit        lc1      [CLUSTERS][2];
    bit        gate_en  [CLUSTERS];
    bit [31:0] counter  [LINKS];
    bit [31:0] snapshot [LINKS];
    bit        snapshot_known;
    bit [7:0]  error_bits;
    bit        override_core, count_core;
    bit        snap_cmd;
    bit [7:0]  clear_cmd;

    // LANDING BUFFERS
    fifo #(entry_t) bank [CLUSTERS][2];
    bit        grant_reg [CLUSTERS][2];
    bit        rf_valid  [CLUSTERS][2];
    copy_t     rf        [CLUSTERS][2];

    // REGISTER BLOCK
    bit        cfg_pin, cfg_sync1, cfg_sync2, cfg_stage_n;
    bit [1:0]  ctrl;
    bit        awready, bvalid, arready, rvalid;
    bit [1:0]  bresp, rresp;
    bit [31:0] rdata;
    bit        rdata_known;

    // what the model saw go wrong, drained by the bench
    string     notes [$];
    int        lost_copies;
    int        accepted_copies;
    int        dropped_copies;    // sent without a credit into a full send queue

    function new();
      foreach (send_q[p, r]) begin
        send_q[p][r] = new();
        in_q[p][r]   = new();
      end
      foreach (bank[p, k]) bank[p][k] = new();
      core_pin = 0;
      cfg_pin  = 0;
      cycle    = 0;
      clear_core();
      clear_cfg();
      foreach (counter[i]) snapshot[i] = 0;
      snapshot_known = 0;
      snap_cmd  = 0;
      clear_cmd = 0;
      lost_copies = 0;
      accepted_copies = 0;
      dropped_copies = 0;
      foreach (copy_valid[n]) begin
        copy_valid[n] = 0;
        copy_value[n] = 0;
        copy_tag[n]   = 0;
        copy_dest[n]  = 0;
        lookahead[n]  = 0;
        grant[n]      = 0;
      end
      awaddr = 0; awvalid = 0; wdata = 0; wvalid = 0; bready = 0;
      araddr = 0; arvalid = 0; rready = 0;
    endfunction

    // RESETS

    function void clear_partitions();
      for (int p = 0; p < CLUSTERS; p++) begin
        for (int k = 0; k < 2; k++) begin
          s1_valid[p][k]     = 0;
          s1_copy[p][k]      = '0;
          s1_rel[p][k]       = 0;
          land_valid[p][k]   = 0;
          land[p][k]         = '0;
          land_credits[p][k] = BANK_DEPTH;
          bank[p][k].clear();
          grant_reg[p][k]    = 0;
          rf_valid[p][k]     = 0;
          rf[p][k]           = '0;
        end
        for (int r = 0; r < 3; r++) begin
          send_q[p][r].clear();
          in_q[p][r].clear();
          link_credits[p][r] = LINK_DEPTH;
          owed[p][r]         = LINK_DEPTH;
          lout_valid[p][r]   = 0;
          lout[p][r]         = '0;
        end
        dest_err[p]    = 0;
        credit_ret[p]  = 0;
        lout_credit[p] = 0;
        rr[p]          = 0;
      end
    endfunction

    function void clear_top();
      for (int i = 0; i < LINKS; i++) begin
        l1_valid[i] = 0;
        l1[i]       = '0;
        c1[i]       = 0;
        counter[i]  = 0;
        snapshot[i] = 0;
      end
      for (int p = 0; p < CLUSTERS; p++) begin
        lc1[p][0]  = 0;
        lc1[p][1]  = 0;
        gate_en[p] = 1;
      end
      error_bits     = 0;
      override_core  = 0;
      count_core     = 0;
      snapshot_known = 1;
    endfunction

    function void clear_core();
      sync1    = 0;
      sync2    = 0;
      top_n    = 0;
      region_n = 0;
      clear_partitions();
      clear_top();
    endfunction

    function void clear_axi();
      ctrl        = 0;
      awready     = 0;
      bvalid      = 0;
      bresp       = 0;
      arready     = 0;
      rvalid      = 0;
      rresp       = 0;
      rdata       = 0;
      rdata_known = 1;
    endfunction

    function void clear_cfg();
      cfg_sync1   = 0;
      cfg_sync2   = 0;
      cfg_stage_n = 0;
      clear_axi();
    endfunction

    // The synchronizers clear asynchronously, so a falling pin masks the outputs at once.
    function void set_core_pin(bit level);
      core_pin = level;
      if (!level) begin
        sync1 = 0;
        sync2 = 0;
      end
    endfunction

    function void set_cfg_pin(bit level);
      cfg_pin = level;
      if (!level) begin
        cfg_sync1 = 0;
        cfg_sync2 = 0;
      end
    endfunction

    // OUTPUTS OF THE CURRENT CYCLE

    function bit [2:0] out_credit(int n);
      return sync2 ? credit_ret[n] : 3'b000;
    endfunction

    function bit out_wakeup_valid(int n, int k);
      return sync2 && land_valid[n][k];
    endfunction

    function bit [9:0] out_wakeup_tag(int n, int k);
      return land[n][k].tag;
    endfunction

    function bit out_rf_valid(int n, int k);
      return sync2 && rf_valid[n][k];
    endfunction

    function copy_t out_rf(int n, int k);
      return rf[n][k];
    endfunction

    function bit out_awready(); return cfg_sync2 && awready; endfunction
    function bit out_bvalid();  return cfg_sync2 && bvalid;  endfunction
    function bit out_arready(); return cfg_sync2 && arready; endfunction
    function bit out_rvalid();  return cfg_sync2 && rvalid;  endfunction

    // core domain as the register block sees it
    function bit core_in_reset();
      return !sync2 || !top_n;
    endfunction

    // GATE TERMS

    function bit partition_busy(int p);
      bit busy;
      busy = !region_n || dest_err[p] || credit_ret[p] != 0 || lout_credit[p] != 0;
      for (int k = 0; k < 2; k++)
        busy |= s1_valid[p][k] || land_valid[p][k];
      for (int r = 0; r < 3; r++)
        busy |= send_q[p][r].size() != 0 || lout_valid[p][r] || in_q[p][r].size() != 0 || owed[p][r] != 0;
      return busy;
    endfunction

    // work that reaches partition p at the coming edge from outside
    function bit partition_inbound(int p);
      bit any;
      any = lc1[p][0] || lc1[p][1];
      for (int r = 1; r <= 3; r++)
        any |= l1_valid[link_index(p ^ r, r)] || c1[link_index(p, r)];
      return any;
    endfunction

    function bit gate_term(int p);
      bit term;
      term = lookahead[p] || copy_valid[p] != 0 || partition_busy(p) || override_core;
      term |= !sync2 || !top_n || !region_n;
      term |= rf_valid[p][0] || rf_valid[p][1];
      for (int r = 1; r <= 3; r++) begin
        term |= lout_valid[p ^ r][r - 1];
        term |= l1_valid[link_index(p ^ r, r)];
        term |= lout_credit[p ^ r][r - 1];
        term |= c1[link_index(p, r)];
      end
      return term;
    endfunction

    // REGISTER ACCESS

    function void reg_read(input logic [7:0] addr, input bit core_rst,
                           output bit [31:0] data, output bit [1:0] resp, output bit known);
      int word;
      word  = addr[7:2];
      data  = 0;
      resp  = RESP_OKAY;
      known = 1;
      if (word == 0) begin
        data = {30'b0, ctrl};
      end else if (word == 3) begin
        data = LINK_DEPTH;
      end else if (word == 1 || word == 2 || (word >= 16 && word < 16 + LINKS)) begin
        if (core_rst) begin
          resp = RESP_SLVERR;
        end else if (word == 2) begin
          data = {24'b0, error_bits};
        end else if (word >= 16) begin
          data  = snapshot[word - 16];
          known = snapshot_known;
        end
      end else begin
        resp = RESP_SLVERR;
      end
    endfunction

    function bit [1:0] reg_write(input logic [7:0] addr, input logic [31:0] data, input bit core_rst);
      int word;
      word = addr[7:2];
      if (word == 0) begin
        ctrl = data[1:0];
        return RESP_OKAY;
      end
      if (word == 1 || word == 2 || (word >= 16 && word < 16 + LINKS)) begin
        if (core_rst) return RESP_SLVERR;
        if (word == 1) snap_cmd = 1;
        if (word == 2) clear_cmd |= data[7:0];
        return RESP_OKAY;
      end
      if (word == 3) return RESP_OKAY;
      return RESP_SLVERR;
    endfunction

    // CFG_CLK EDGE

    function void cfg_step();
      bit        run;
      bit        core_rst;
      bit [31:0] data;
      bit [1:0]  resp;
      bit        known;
      bit        next_awready, next_arready;

      run      = cfg_stage_n;
      core_rst = core_in_reset();

      if (!run) begin
        clear_axi();
      end else begin
        next_arready = 0;
        if (arready) begin
          if (!arvalid) notes.push_back("bench dropped arvalid before the read was taken");
          reg_read(araddr, core_rst, data, resp, known);
          rvalid      = 1;
          rdata       = data;
          rresp       = resp;
          rdata_known = known;
        end else if (rvalid) begin
          rvalid = !rready;
        end else begin
          next_arready = arvalid;
        end

        next_awready = 0;
        if (awready) begin
          if (!(awvalid && wvalid)) notes.push_back("bench dropped a write valid before the write was taken");
          bresp  = reg_write(awaddr, wdata, core_rst);
          bvalid = 1;
        end else if (bvalid) begin
          bvalid = !bready;
        end else begin
          next_awready = awvalid && wvalid;
        end

        awready = next_awready;
        arready = next_arready;
      end

      cfg_stage_n = cfg_sync2;
      if (cfg_pin) begin
        cfg_sync2 = cfg_sync1;
        cfg_sync1 = 1;
      end
    endfunction

    // CORE_CLK EDGE

    function void core_step(bit [1:0] ctrl_before, bit snap_now, bit [7:0] clear_now);
      bit        top_run, region_run, sync_before;
      bit        en_before   [CLUSTERS];
      bit        next_en     [CLUSTERS];
      bit        old_lout_valid [CLUSTERS][3];
      copy_t     old_lout    [CLUSTERS][3];
      bit [2:0]  old_lout_credit [CLUSTERS];
      bit        old_rf_valid [CLUSTERS][2];
      bit        old_land_valid [CLUSTERS][2];
      copy_t     old_land    [CLUSTERS][2];
      bit        old_l1_valid [LINKS];
      copy_t     old_l1      [LINKS];
      bit        old_c1      [LINKS];
      bit        old_lc1     [CLUSTERS][2];
      bit        old_s1_valid [CLUSTERS][2];
      copy_t     old_s1_copy [CLUSTERS][2];
      int        old_s1_rel  [CLUSTERS][2];
      bit        old_dest_err [CLUSTERS];
      bit        old_grant_reg [CLUSTERS][2];
      bit [7:0]  set_bits;
      longint    now;

      // CTRL acts in the core domain one edge after the cfg edge that wrote it
      override_core = ctrl_before[0];
      count_core    = ctrl_before[1];

      now         = cycle;
      top_run     = top_n;
      region_run  = region_n;
      sync_before = sync2;

      // gate enables and lost copies
      set_bits = 0;
      for (int p = 0; p < CLUSTERS; p++) begin
        en_before[p] = gate_en[p];
        next_en[p]   = gate_term(p) || !top_run;
        if (sync_before && copy_valid[p] != 0 && !en_before[p]) begin
          set_bits[4 + p] = 1;
          lost_copies += (copy_valid[p][0] + copy_valid[p][1]);
        end
        if (region_run && !en_before[p] && (partition_busy(p) || partition_inbound(p)))
          notes.push_back($sformatf("model: gate of partition %0d closed at edge %0d with work pending", p, now + 1));
      end

      old_lout_valid  = lout_valid;
      old_lout        = lout;
      old_lout_credit = lout_credit;
      old_rf_valid    = rf_valid;
      old_land_valid  = land_valid;
      old_land        = land;
      old_l1_valid    = l1_valid;
      old_l1          = l1;
      old_c1          = c1;
      old_lc1         = lc1;
      old_s1_valid    = s1_valid;
      old_s1_copy     = s1_copy;
      old_s1_rel      = s1_rel;
      old_dest_err    = dest_err;
      old_grant_reg   = grant_reg;

      // PARTITIONS
      if (!region_run) begin
        clear_partitions();
      end else begin
        for (int p = 0; p < CLUSTERS; p++) begin
          bit [2:0] returns;
          int       order [3];
          int       valid_heads, banks_free, taken, last, count;
          int       picked [2];
          int       queued [3];

          // S2 judges room against the send queue as it stands before this edge, so the
          // dequeue at the same edge makes no room
          for (int r = 0; r < 3; r++) queued[r] = send_q[p][r].size();

          // S3 and the owed cluster credits
          for (int r = 0; r < 3; r++) begin
            bit send;
            send = send_q[p][r].size() > 0 && link_credits[p][r] > 0;
            lout_valid[p][r] = send;
            if (send) lout[p][r] = send_q[p][r].pop();
            owed[p][r] += send;
            returns[r] = owed[p][r] > 0;
            owed[p][r] -= returns[r];
            link_credits[p][r] += old_c1[link_index(p, r + 1)] - send;
            if (link_credits[p][r] > LINK_DEPTH)
              notes.push_back($sformatf("model: link credits of cluster %0d relation %0d above depth", p, r + 1));
          end
          credit_ret[p] = returns;

          // S2, lane 0 first
          for (int k = 0; k < 2; k++) begin
            if (old_s1_valid[p][k]) begin
              int r;
              r = old_s1_rel[p][k] - 1;
              if (queued[r] >= LINK_DEPTH) begin
                dropped_copies++;
              end else begin
                send_q[p][r].push(old_s1_copy[p][k]);
                queued[r]++;
              end
            end
          end

          // S1
          dest_err[p] = 0;
          for (int k = 0; k < 2; k++) begin
            s1_valid[p][k] = 0;
            if (sync_before && en_before[p] && copy_valid[p][k]) begin
              int rel;
              rel = p ^ int'(copy_dest[p][2*k +: 2]);
              if (rel == 0) begin
                dest_err[p] = 1;
              end else begin
                s1_valid[p][k] = 1;
                s1_rel[p][k]   = rel;
                s1_copy[p][k]  = '{value: copy_value[p][64*k +: 64], tag: copy_tag[p][10*k +: 10]};
                accepted_copies++;
              end
            end
          end

          // R2
          valid_heads = 0;
          for (int j = 0; j < 3; j++) begin
            order[j] = (rr[p] + j) % 3;
            if (in_q[p][order[j]].size() > 0) valid_heads++;
          end
          banks_free = (land_credits[p][0] > 0) + (land_credits[p][1] > 0);
          taken = valid_heads;
          if (taken > 2) taken = 2;
          if (taken > banks_free) taken = banks_free;
          picked[0] = -1;
          picked[1] = -1;
          last  = -1;
          count = 0;
          for (int j = 0; j < 3; j++) begin
            if (in_q[p][order[j]].size() > 0 && count < taken) begin
              picked[count] = order[j];
              last = order[j];
              count++;
            end
          end
          land_valid[p][0] = 0;
          land_valid[p][1] = 0;
          lout_credit[p]   = 0;
          if (taken == 2) begin
            for (int k = 0; k < 2; k++) begin
              land_valid[p][k] = 1;
              land[p][k] = in_q[p][picked[k]].pop();
              lout_credit[p][picked[k]] = 1;
            end
          end else if (taken == 1) begin
            int k;
            k = (land_credits[p][1] > land_credits[p][0]) ? 1 : 0;
            land_valid[p][k] = 1;
            land[p][k] = in_q[p][picked[0]].pop();
            lout_credit[p][picked[0]] = 1;
          end
          if (taken > 0) rr[p] = (last + 1) % 3;
          for (int k = 0; k < 2; k++) begin
            land_credits[p][k] += old_lc1[p][k] - land_valid[p][k];
            if (land_credits[p][k] > BANK_DEPTH)
              notes.push_back($sformatf("model: landing credits of cluster %0d bank %0d above depth", p, k));
          end

          // R1
          for (int r = 1; r <= 3; r++) begin
            int i;
            i = link_index(p ^ r, r);
            if (old_l1_valid[i]) begin
              if (in_q[p][r - 1].size() >= LINK_DEPTH)
                notes.push_back($sformatf("inbound queue of cluster %0d relation %0d overflowed at edge %0d", p, r, now + 1));
              else
                in_q[p][r - 1].push(old_l1[i]);
            end
          end
        end

        // LANDING BUFFERS
        for (int p = 0; p < CLUSTERS; p++) begin
          for (int k = 0; k < 2; k++) begin
            rf_valid[p][k] = 0;
            if (old_grant_reg[p][k] && bank[p][k].size() > 0 && bank[p][k].front().wakeup + 4 <= now + 1) begin
              entry_t head;
              head = bank[p][k].pop();
              rf_valid[p][k] = 1;
              rf[p][k] = '{value: head.value, tag: head.tag};
            end
            if (old_land_valid[p][k]) begin
              if (bank[p][k].size() >= BANK_DEPTH)
                notes.push_back($sformatf("bank %0d of cluster %0d overflowed at edge %0d", k, p, now + 1));
              else
                bank[p][k].push('{value: old_land[p][k].value, tag: old_land[p][k].tag, wakeup: now});
            end
            grant_reg[p][k] = grant[p][k];
          end
        end
      end

      // TOP LOGIC
      if (!top_run) begin
        clear_top();
      end else begin
        // the snapshot takes the counters as they stand before this edge
        if (snap_now) begin
          snapshot       = counter;
          snapshot_known = 1;
        end
        for (int s = 0; s < CLUSTERS; s++) begin
          for (int r = 1; r <= 3; r++) begin
            int i;
            i = link_index(s, r);
            if (count_core && old_l1_valid[i]) counter[i]++;
            l1_valid[i] = old_lout_valid[s][r - 1];
            l1[i]       = old_lout[s][r - 1];
            c1[i]       = old_lout_credit[s ^ r][r - 1];
          end
        end
        for (int p = 0; p < CLUSTERS; p++) begin
          lc1[p][0]  = old_rf_valid[p][0];
          lc1[p][1]  = old_rf_valid[p][1];
          gate_en[p] = next_en[p];
          if (old_dest_err[p]) set_bits[p] = 1;
        end
        error_bits    = (error_bits & ~clear_now) | set_bits;
      end

      // reset pipeline
      region_n = top_n;
      top_n    = sync2;
      if (core_pin) begin
        sync2 = sync1;
        sync1 = 1;
      end

      cycle++;
    endfunction

    // One core_clk edge, which is also a cfg_clk edge when cfg_edge is set. The register
    // block samples the core registers and CTRL as they stand before the edge, and its
    // commands reach the core domain one edge later.
    function void edge_step(bit cfg_edge);
      bit [1:0] ctrl_before;
      bit       snap_now;
      bit [7:0] clear_now;

      ctrl_before = ctrl;
      snap_now    = snap_cmd;
      clear_now   = clear_cmd;
      snap_cmd    = 0;
      clear_cmd   = 0;
      if (cfg_edge) cfg_step();
      core_step(ctrl_before, snap_now, clear_now);
    endfunction

  endclass

endpackage
