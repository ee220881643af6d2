// Landing buffer of one port, two banks draining to the register-file write ports.
module opn_landing
  import opn_pkg::*;
(
  input  logic                 clk,             // the buffer's gated branch
  input  logic                 reset_n,         // top reset stage
  input  logic [1:0]           land_valid,
  input  logic [2*TAG_W-1:0]   land_tag,
  input  logic [2*VALUE_W-1:0] land_value,
  input  logic [1:0]           rf_grant,
  output logic [1:0]           rf_write_valid,
  output logic [2*TAG_W-1:0]   rf_write_tag,
  output logic [2*VALUE_W-1:0] rf_write_value,
  output logic [1:0]           land_credit,
  output logic                 busy
);

  localparam int POINTER_W = $clog2(BANK_DEPTH);

  // REGION RESET STAGE
  logic reset_stage_n;

  always_ff @(posedge clk) begin
    reset_stage_n <= reset_n;
  end

  // BANK STATE
  logic [1:0][POINTER_W-1:0]    write_pointer;
  logic [1:0][POINTER_W-1:0]    read_pointer;
  logic [1:0][BANK_COUNT_W-1:0] stored;          // written and not yet read
  logic [TAG_W-1:0]             tags [2][BANK_DEPTH];
  logic [1:0]                   read_issue;
  logic [1:0]                   read_pending;    // SRAM output holds a new word
  logic [TAG_W-1:0]             read_tag [2];
  logic [VALUE_W-1:0]           read_value [2];

  // PREFETCH AND OUTPUT STATE
  logic [VALUE_W-1:0]           prefetch_value [2][2];
  logic [TAG_W-1:0]             prefetch_tag [2][2];
  logic [1:0][1:0]              prefetch_count;
  logic [1:0]                   prefetch_head;
  logic [1:0]                   prefetch_tail;
  logic [1:0]                   grant_q;
  logic [1:0]                   drain;

  // ISSUE AND DRAIN DECISIONS
  // The prefetch and the read in flight never hold more than two words together,
  // so a read may start whenever they hold at most one or a word leaves this cycle.
  for (genvar b = 0; b < 2; b++) begin : g_decide
    assign drain[b] = grant_q[b] && (prefetch_count[b] != 2'd0);
    assign read_issue[b] = (stored[b] != '0) && ((prefetch_count[b] + 2'(read_pending[b]) <= 2'd1) || drain[b]);
  end

  // SRAM BANKS
  opn_sram_64x64 u_bank0 (
    .clk           (clk),
    .write_enable  (land_valid[0]),
    .write_address (write_pointer[0]),
    .write_data    (land_value[0 +: VALUE_W]),
    .read_enable   (read_issue[0]),
    .read_address  (read_pointer[0]),
    .read_data     (read_value[0])
  );

  opn_sram_64x64 u_bank1 (
    .clk           (clk),
    .write_enable  (land_valid[1]),
    .write_address (write_pointer[1]),
    .write_data    (land_value[VALUE_W +: VALUE_W]),
    .read_enable   (read_issue[1]),
    .read_address  (read_pointer[1]),
    .read_data     (read_value[1])
  );

  // TAG ARRAYS
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (land_valid[b]) begin
        tags[b][write_pointer[b]] <= land_tag[b*TAG_W +: TAG_W];
      end
      if (read_issue[b]) begin
        read_tag[b] <= tags[b][read_pointer[b]];
      end
    end
  end

  // POINTERS AND COUNTS
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!reset_stage_n) begin
        write_pointer[b] <= '0;
        read_pointer[b] <= '0;
        stored[b] <= '0;
        read_pending[b] <= 1'b0;
        prefetch_count[b] <= '0;
        prefetch_head[b] <= 1'b0;
        prefetch_tail[b] <= 1'b0;
        rf_write_valid[b] <= 1'b0;
      end else begin
        write_pointer[b] <= write_pointer[b] + POINTER_W'(land_valid[b]);
        read_pointer[b] <= read_pointer[b] + POINTER_W'(read_issue[b]);
        stored[b] <= stored[b] + BANK_COUNT_W'(land_valid[b]) - BANK_COUNT_W'(read_issue[b]);
        read_pending[b] <= read_issue[b];
        prefetch_count[b] <= prefetch_count[b] + 2'(read_pending[b]) - 2'(drain[b]);
        prefetch_head[b] <= prefetch_head[b] ^ drain[b];
        prefetch_tail[b] <= prefetch_tail[b] ^ read_pending[b];
        rf_write_valid[b] <= drain[b];
      end
    end
  end

  // PREFETCH DATA AND REGISTER-FILE WRITE
  always_ff @(posedge clk) begin
    grant_q <= rf_grant;
    for (int b = 0; b < 2; b++) begin
      if (read_pending[b]) begin
        prefetch_value[b][prefetch_tail[b]] <= read_value[b];
        prefetch_tag[b][prefetch_tail[b]] <= read_tag[b];
      end
      if (drain[b]) begin
        rf_write_value[b*VALUE_W +: VALUE_W] <= prefetch_value[b][prefetch_head[b]];
        rf_write_tag[b*TAG_W +: TAG_W] <= prefetch_tag[b][prefetch_head[b]];
      end
    end
  end

  // The landing credit leaves with the register-file write, from the same flip-flop.
  assign land_credit = rf_write_valid;

  // BUSY
  assign busy = (stored[0] != '0)
             || (stored[1] != '0)
             || (|read_pending)
             || (prefetch_count[0] != 2'd0)
             || (prefetch_count[1] != 2'd0)
             || (|rf_write_valid);

  // CHECKS
  for (genvar b = 0; b < 2; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!reset_stage_n) !(land_valid[b] && (stored[b] == BANK_COUNT_W'(BANK_DEPTH))));
  end

endmodule
