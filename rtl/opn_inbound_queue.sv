// Inbound queue of one link, taking one write and giving one read per cycle.
module opn_inbound_queue
  import opn_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,  // from the partition reset stage
  input  logic               write_valid,
  input  logic [ENTRY_W-1:0] write_entry,
  input  logic               read,
  output logic               head_valid,
  output logic [ENTRY_W-1:0] head_entry
);

  localparam int BODY_DEPTH = LINK_DEPTH - 1;
  localparam int BODY_COUNT_W = $clog2(LINK_DEPTH);

  logic [ENTRY_W-1:0]      body [BODY_DEPTH];
  logic [BODY_DEPTH-1:0]   write_pointer;  // one-hot
  logic [BODY_DEPTH-1:0]   read_pointer;   // one-hot
  logic [BODY_COUNT_W-1:0] body_count;

  // BODY WRITE
  // The free slot at the write pointer takes the link input in every cycle, valid or not, which keeps the
  // late link valid off the body enables. Only a full body holds its slot. There is no full check on a
  // valid write because the sender holds one link credit per entry. A copy that the head takes at the same
  // edge is written to the body too, and the read pointer then steps past that slot.
  logic body_full;  // registered copy of the count at its maximum

  always_ff @(posedge clk) begin
    for (int i = 0; i < BODY_DEPTH; i++) begin
      if (write_pointer[i] && !body_full) begin
        body[i] <= write_entry;
      end
    end
  end

  // BODY READ
  logic [ENTRY_W-1:0] body_entry;
  logic body_empty;

  always_comb begin
    body_entry = '0;
    for (int i = 0; i < BODY_DEPTH; i++) begin
      body_entry = body_entry | (body[i] & {ENTRY_W{read_pointer[i]}});
    end
  end

  assign body_empty = (body_count == '0);

  // HEAD REFILL
  logic take;
  logic refill;

  assign take = !head_valid || read;
  assign refill = take && (!body_empty || write_valid);

  always_ff @(posedge clk) begin
    if (take) begin
      head_entry <= body_empty ? write_entry : body_entry;
    end
  end

  // CONTROL
  logic [BODY_COUNT_W-1:0] body_count_next;

  assign body_count_next = body_count + BODY_COUNT_W'(write_valid) - BODY_COUNT_W'(refill);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      body_count <= '0;
      body_full <= 1'b0;
      write_pointer <= BODY_DEPTH'(1);
      read_pointer <= BODY_DEPTH'(1);
    end else begin
      head_valid <= !take || refill;
      body_count <= body_count_next;
      body_full <= (body_count_next == BODY_COUNT_W'(BODY_DEPTH));
      if (write_valid) begin
        write_pointer <= {write_pointer[BODY_DEPTH-2:0], write_pointer[BODY_DEPTH-1]};
      end
      if (refill) begin
        read_pointer <= {read_pointer[BODY_DEPTH-2:0], read_pointer[BODY_DEPTH-1]};
      end
    end
  end

  // ASSERTIONS
  // Judged only after a reset has been seen, because the state before it is arbitrary.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_n && reset_seen) begin
      assert (!write_valid || !body_full);
      assert (!read || head_valid);
      assert (head_valid || body_empty);
      assert (body_full == (body_count == BODY_COUNT_W'(BODY_DEPTH)));
    end
  end

endmodule
