// Send queue of one outbound link, taking two writes and giving one read per cycle.
module opn_send_queue
  import opn_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,      // from the partition reset stage
  input  logic [1:0]           write_valid,  // lane 0 is ahead of lane 1
  input  logic [2*ENTRY_W-1:0] write_entry,
  input  logic                 read,
  output logic                 head_valid,
  output logic [ENTRY_W-1:0]   head_entry
);

  localparam int BODY_DEPTH = LINK_DEPTH - 1;
  localparam int BODY_COUNT_W = $clog2(LINK_DEPTH);

  logic [ENTRY_W-1:0]      body [BODY_DEPTH];
  logic [BODY_DEPTH-1:0]   write_pointer;  // one-hot
  logic [BODY_DEPTH-1:0]   read_pointer;   // one-hot
  logic [BODY_COUNT_W-1:0] body_count;

  // SPACE CHECK
  // A write is judged against the occupancy before the edge, so a dequeue at the same edge does not make room.
  // The space flags are registered to keep the count compare off the body write enables.
  logic space_one;  // room for one copy
  logic space_two;  // room for two copies
  logic accept0;
  logic accept1;
  logic wrote_one;
  logic wrote_two;
  logic [ENTRY_W-1:0] lane0;
  logic [ENTRY_W-1:0] lane1;
  logic [ENTRY_W-1:0] first_write;

  assign lane0 = write_entry[0 +: ENTRY_W];
  assign lane1 = write_entry[ENTRY_W +: ENTRY_W];
  assign accept0 = write_valid[0] && space_one;
  assign accept1 = write_valid[1] && (write_valid[0] ? space_two : space_one);
  assign wrote_one = accept0 || accept1;
  assign wrote_two = accept0 && accept1;
  assign first_write = accept0 ? lane0 : lane1;

  // BODY WRITE
  // Accepted copies always go to the body at the write pointer. When the head takes the first of them
  // the read pointer steps past that slot, which keeps the dequeue out of the body write enables.
  logic [BODY_DEPTH-1:0] write_pointer_1;
  logic [BODY_DEPTH-1:0] write_pointer_2;

  assign write_pointer_1 = {write_pointer[BODY_DEPTH-2:0], write_pointer[BODY_DEPTH-1]};
  assign write_pointer_2 = {write_pointer_1[BODY_DEPTH-2:0], write_pointer_1[BODY_DEPTH-1]};

  always_ff @(posedge clk) begin
    for (int i = 0; i < BODY_DEPTH; i++) begin
      if ((write_pointer[i] && wrote_one) || (write_pointer_1[i] && wrote_two)) begin
        body[i] <= write_pointer[i] ? first_write : lane1;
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
  assign refill = take && (!body_empty || wrote_one);

  always_ff @(posedge clk) begin
    if (take) begin
      head_entry <= body_empty ? first_write : body_entry;
    end
  end

  // CONTROL
  logic                    head_valid_next;
  logic [BODY_COUNT_W-1:0] body_count_next;

  assign head_valid_next = !take || refill;
  assign body_count_next = body_count + BODY_COUNT_W'(wrote_one) + BODY_COUNT_W'(wrote_two) - BODY_COUNT_W'(refill);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      body_count <= '0;
      space_one <= 1'b1;
      space_two <= 1'b1;
      write_pointer <= BODY_DEPTH'(1);
      read_pointer <= BODY_DEPTH'(1);
    end else begin
      head_valid <= head_valid_next;
      body_count <= body_count_next;
      space_one <= !head_valid_next || (body_count_next != BODY_COUNT_W'(BODY_DEPTH));
      space_two <= !head_valid_next || (body_count_next < BODY_COUNT_W'(BODY_DEPTH - 1));
      if (wrote_two) begin
        write_pointer <= write_pointer_2;
      end else if (wrote_one) begin
        write_pointer <= write_pointer_1;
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
      assert (!read || head_valid);
      assert (head_valid || body_empty);
      assert (space_one == (!head_valid || (body_count != BODY_COUNT_W'(BODY_DEPTH))));
      assert (space_two == (!head_valid || (body_count < BODY_COUNT_W'(BODY_DEPTH - 1))));
    end
  end

endmodule
