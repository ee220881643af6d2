// Partition of one cluster: send queues and link credits, inbound queues and landing steering.
module opn_port
  import opn_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 reset_n,
  input  logic [1:0]           cluster_id,

  input  logic [1:0]           copy_valid,
  input  logic [2*VALUE_W-1:0] copy_value,
  input  logic [2*TAG_W-1:0]   copy_tag,
  input  logic [3:0]           copy_dest,
  output logic [2:0]           credit_return,

  output logic [2:0]           link_out_valid,
  output logic [3*VALUE_W-1:0] link_out_value,
  output logic [3*TAG_W-1:0]   link_out_tag,
  output logic [2:0]           link_out_credit,
  input  logic [2:0]           link_in_valid,
  input  logic [3*VALUE_W-1:0] link_in_value,
  input  logic [3*TAG_W-1:0]   link_in_tag,
  input  logic [2:0]           link_in_credit,

  output logic [1:0]           land_valid,
  output logic [2*TAG_W-1:0]   land_tag,
  output logic [2*VALUE_W-1:0] land_value,
  input  logic [1:0]           land_credit,

  output logic                 busy,
  output logic                 dest_error,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 scan_en,  // used once scan is inserted
  input  logic [1:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]           scan_out
);

  // RESET STAGE
  logic reset_stage;  // active low

  always_ff @(posedge core_clk) begin
    reset_stage <= reset_n;
  end

  // S1
  // Each lane registers its relation one-hot, with the valid folded in, and a copy to its own cluster is dropped here.
  logic [1:0][2:0]      s1_target;
  logic [2*ENTRY_W-1:0] s1_entry;
  logic [1:0]           own_cluster;

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 2; k++) begin
      s1_entry[k*ENTRY_W +: ENTRY_W] <= {copy_tag[k*TAG_W +: TAG_W], copy_value[k*VALUE_W +: VALUE_W]};
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      own_cluster[k] = copy_valid[k] && (copy_dest[2*k +: 2] == cluster_id);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_stage) begin
      s1_target[0] <= '0;
      s1_target[1] <= '0;
      dest_error <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        for (int r = 1; r <= 3; r++) begin
          s1_target[k][r-1] <= copy_valid[k] && ((copy_dest[2*k +: 2] ^ cluster_id) == 2'(r));
        end
      end
      dest_error <= |own_cluster;
    end
  end

  // S2 SEND QUEUES
  logic [2:0]         send_head_valid;
  logic [2:0][ENTRY_W-1:0] send_head_entry;
  logic [2:0]         send;

  for (genvar r = 0; r < 3; r++) begin : g_send
    opn_send_queue u_send_queue (
      .clk         (core_clk),
      .reset_n     (reset_stage),
      .write_valid ({s1_target[1][r], s1_target[0][r]}),
      .write_entry (s1_entry),
      .read        (send[r]),
      .head_valid  (send_head_valid[r]),
      .head_entry  (send_head_entry[r])
    );
  end

  // S3 LINK CREDIT CHECK
  // The counter is read as registered, so a credit arriving at this edge can be spent from the next one.
  logic [2:0][LINK_COUNT_W-1:0] link_count;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      send[r] = send_head_valid[r] && (link_count[r] != '0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_stage) begin
      for (int r = 0; r < 3; r++) begin
        link_count[r] <= LINK_COUNT_W'(LINK_DEPTH);
      end
    end else begin
      for (int r = 0; r < 3; r++) begin
        link_count[r] <= link_count[r] + LINK_COUNT_W'(link_in_credit[r]) - LINK_COUNT_W'(send[r]);
      end
    end
  end

  // S3 LINK OUTPUT
  always_ff @(posedge core_clk) begin
    for (int r = 0; r < 3; r++) begin
      link_out_value[r*VALUE_W +: VALUE_W] <= send_head_entry[r][0 +: VALUE_W];
      link_out_tag[r*TAG_W +: TAG_W] <= send_head_entry[r][VALUE_W +: TAG_W];
    end
  end

  // CLUSTER CREDITS
  // Each relation owes LINK_DEPTH pulses after reset and one more for every dequeue. One pulse leaves per
  // cycle, so a dequeue that falls while initial pulses are still running is paid one cycle later.
  localparam int OWED_W = $clog2(LINK_DEPTH + 1);

  logic [2:0][OWED_W-1:0] owed;
  logic [2:0]             owed_any;
  logic [2:0]             pulse;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      owed_any[r] = (owed[r] != '0);
      pulse[r] = owed_any[r] || send[r];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_stage) begin
      for (int r = 0; r < 3; r++) begin
        owed[r] <= OWED_W'(LINK_DEPTH);
      end
      link_out_valid <= '0;
      credit_return <= '0;
    end else begin
      for (int r = 0; r < 3; r++) begin
        owed[r] <= owed[r] - OWED_W'(owed_any[r] && !send[r]);
      end
      link_out_valid <= send;
      credit_return <= pulse;
    end
  end

  // R1 INBOUND QUEUES
  logic [2:0]         inbound_head_valid;
  logic [2:0][ENTRY_W-1:0] inbound_head_entry;
  logic [2:0]         take;

  for (genvar r = 0; r < 3; r++) begin : g_inbound
    opn_inbound_queue u_inbound_queue (
      .clk         (core_clk),
      .reset_n     (reset_stage),
      .write_valid (link_in_valid[r]),
      .write_entry ({link_in_tag[r*TAG_W +: TAG_W], link_in_value[r*VALUE_W +: VALUE_W]}),
      .read        (take[r]),
      .head_valid  (inbound_head_valid[r]),
      .head_entry  (inbound_head_entry[r])
    );
  end

  // R2 SELECT
  logic [1:0][BANK_COUNT_W-1:0] bank_count;
  logic [1:0]              bank_ready;    // landing credit above zero
  logic                    prefer_bank1;  // bank 1 holds more landing credits
  logic [1:0]              bank_valid;
  logic [1:0][2:0]         bank_source;

  opn_select u_select (
    .clk          (core_clk),
    .reset_n      (reset_stage),
    .head_valid   (inbound_head_valid),
    .bank_ready   (bank_ready),
    .prefer_bank1 (prefer_bank1),
    .take         (take),
    .bank_valid   (bank_valid),
    .bank0_source (bank_source[0]),
    .bank1_source (bank_source[1])
  );

  // R2 LANDING WRITE
  logic [1:0][ENTRY_W-1:0] bank_entry;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      bank_entry[k] = '0;
      for (int r = 0; r < 3; r++) begin
        bank_entry[k] = bank_entry[k] | (inbound_head_entry[r] & {ENTRY_W{bank_source[k][r]}});
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 2; k++) begin
      land_value[k*VALUE_W +: VALUE_W] <= bank_entry[k][0 +: VALUE_W];
      land_tag[k*TAG_W +: TAG_W] <= bank_entry[k][VALUE_W +: TAG_W];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_stage) begin
      land_valid <= '0;
      link_out_credit <= '0;
    end else begin
      land_valid <= bank_valid;
      link_out_credit <= take;
    end
  end

  // LANDING CREDITS
  always_ff @(posedge core_clk) begin
    if (!reset_stage) begin
      bank_count[0] <= BANK_COUNT_W'(BANK_DEPTH);
      bank_count[1] <= BANK_COUNT_W'(BANK_DEPTH);
    end else begin
      for (int k = 0; k < 2; k++) begin
        bank_count[k] <= bank_count[k] + BANK_COUNT_W'(land_credit[k]) - BANK_COUNT_W'(bank_valid[k]);
      end
    end
  end

  // BANK FLAGS
  // R2 reads registered flags, so the zero checks and the comparison stay out of the select path. The next
  // flags are picked late from values prepared off the counters, because a counter moves by at most one.
  logic [1:0] bank_plenty;  // at least two credits
  logic [4:0] bank1_ahead;  // count1 - count0 > m, for m = -2 to 2
  logic [2:0] ahead_index;
  logic [1:0] ready_next;

  always_comb begin
    int difference;
    int change;

    difference = int'(bank_count[1]) - int'(bank_count[0]);
    for (int m = -2; m <= 2; m++) begin
      bank1_ahead[m + 2] = (difference > m);
    end

    change = int'(land_credit[1]) - int'(bank_valid[1]) - int'(land_credit[0]) + int'(bank_valid[0]);
    ahead_index = 3'(2 - change);

    for (int k = 0; k < 2; k++) begin
      bank_plenty[k] = (bank_count[k] > BANK_COUNT_W'(1));
      ready_next[k] = land_credit[k] || (bank_valid[k] ? bank_plenty[k] : bank_ready[k]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_stage) begin
      bank_ready <= 2'b11;
      prefer_bank1 <= 1'b0;
    end else begin
      bank_ready <= ready_next;
      prefer_bank1 <= bank1_ahead[ahead_index];
    end
  end

  // BUSY
  // busy is registered, so the port is a flop output. Its next value is the OR of every stage's next
  // occupancy, reduced to the terms below: a link output, credit return, link credit or landing write
  // register is only loaded from a head, a queue or an owed counter that is already in the OR, an empty
  // queue's head fills only from its input, and a valid copy always loads S1 or dest_error. busy is
  // therefore high in every cycle in which any stage register holds work, and it stays high for one cycle
  // more after the last reset stage releases.
  logic busy_next;

  assign busy_next = !reset_n
                  || !reset_stage
                  || (|copy_valid)
                  || (|s1_target[0])
                  || (|s1_target[1])
                  || (|send_head_valid)
                  || (|owed_any)
                  || (|link_in_valid)
                  || (|inbound_head_valid);

  always_ff @(posedge core_clk) begin
    busy <= busy_next;
  end

  // SCAN
  assign scan_out = 2'b00;

  // ASSERTIONS
  logic [2:0] link_over;
  logic [2:0] link_under;
  logic [1:0] bank_over;
  logic [1:0] bank_under;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      link_over[r] = link_in_credit[r] && !send[r] && (link_count[r] == LINK_COUNT_W'(LINK_DEPTH));
      link_under[r] = send[r] && !link_in_credit[r] && (link_count[r] == '0);
    end
    for (int k = 0; k < 2; k++) begin
      bank_over[k] = land_credit[k] && !bank_valid[k] && (bank_count[k] == BANK_COUNT_W'(BANK_DEPTH));
      bank_under[k] = bank_valid[k] && !land_credit[k] && (bank_count[k] == '0);
    end
  end

  // An R2 that takes fewer than two heads must have run out of heads or of banks with credit.
  logic head_left;
  logic bank_left;

  assign head_left = |(inbound_head_valid & ~take);
  assign bank_left = ((bank_count[0] != '0) && !bank_valid[0]) || ((bank_count[1] != '0) && !bank_valid[1]);

  // ROUND TRIP CHECK
  // Each spend is kept with its age in edges of this clock. The gate can hold back edges while credits are
  // out, so an entry is only judged if busy was high in the cycle before each edge since its spend, which
  // guarantees that the next edge came one cycle later.
  localparam int AGE_W = 3;
  localparam int SPEND_W = $clog2(LINK_DEPTH);

  logic [2:0][LINK_DEPTH-1:0][AGE_W-1:0] spend_age;
  logic [2:0][LINK_DEPTH-1:0]            spend_steady;
  logic [2:0][SPEND_W-1:0]               spend_write;
  logic [2:0][SPEND_W-1:0]               spend_read;
  logic                                  busy_seen;
  logic [2:0]                            round_trip_short;

  always_ff @(posedge core_clk) begin
    busy_seen <= busy;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_stage) begin
      spend_write <= '0;
      spend_read <= '0;
    end else begin
      for (int r = 0; r < 3; r++) begin
        for (int i = 0; i < LINK_DEPTH; i++) begin
          if (spend_age[r][i] != '1) begin
            spend_age[r][i] <= spend_age[r][i] + 1'b1;
          end
          spend_steady[r][i] <= spend_steady[r][i] && busy_seen;
        end
        if (send[r]) begin
          spend_age[r][spend_write[r]] <= '0;
          spend_steady[r][spend_write[r]] <= 1'b1;
          spend_write[r] <= (spend_write[r] == SPEND_W'(LINK_DEPTH - 1)) ? '0 : spend_write[r] + 1'b1;
        end
        if (link_in_credit[r]) begin
          spend_read[r] <= (spend_read[r] == SPEND_W'(LINK_DEPTH - 1)) ? '0 : spend_read[r] + 1'b1;
        end
      end
    end
  end

  // A credit added at edge x for a spend at edge t can be spent again at x+1, and x+1-t must be at least 6.
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      round_trip_short[r] = link_in_credit[r]
                         && spend_steady[r][spend_read[r]]
                         && busy_seen
                         && (spend_age[r][spend_read[r]] < AGE_W'(4));
    end
  end

  // Judged only after a reset has been seen, because the state before it is arbitrary.
  bit reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_stage && reset_seen) begin
      assert (link_over == '0);
      assert (link_under == '0);
      assert (bank_over == '0);
      assert (bank_under == '0);
      assert (!(head_left && !(bank_valid[0] && bank_valid[1]) && bank_left));
      assert (round_trip_short == '0);
      assert (bank_ready[0] == (bank_count[0] != '0));
      assert (bank_ready[1] == (bank_count[1] != '0));
      assert (prefer_bank1 == (bank_count[1] > bank_count[0]));
    end
  end

endmodule
