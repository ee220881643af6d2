// R2 round-robin pick of up to two inbound heads and their steering to the landing banks.
module opn_select
  import opn_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,      // from the partition reset stage
  input  logic [2:0]              head_valid,   // link index r-1
  input  logic [1:0]              bank_ready,   // landing credit above zero
  input  logic                    prefer_bank1, // bank 1 holds more landing credits
  output logic [2:0]              take,
  output logic [1:0]              bank_valid,
  output logic [2:0]              bank0_source, // one-hot link index
  output logic [2:0]              bank1_source
);

  logic [2:0] pointer;  // one-hot link index

  // ORDER FROM POINTER
  // Position j of the order holds link (p + j) mod 3.
  logic [2:0] ordered_valid;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      ordered_valid[j] = (pointer[0] && head_valid[j % 3])
                      || (pointer[1] && head_valid[(j + 1) % 3])
                      || (pointer[2] && head_valid[(j + 2) % 3]);
    end
  end

  // FIRST AND SECOND VALID
  logic [2:0] first_ordered;
  logic [2:0] second_ordered;
  logic any_valid;
  logic two_valid;

  assign first_ordered[0] = ordered_valid[0];
  assign first_ordered[1] = !ordered_valid[0] && ordered_valid[1];
  assign first_ordered[2] = !ordered_valid[0] && !ordered_valid[1] && ordered_valid[2];
  assign second_ordered[0] = 1'b0;
  assign second_ordered[1] = ordered_valid[0] && ordered_valid[1];
  assign second_ordered[2] = ordered_valid[2] && (ordered_valid[0] != ordered_valid[1]);
  assign any_valid = |head_valid;
  assign two_valid = (head_valid[0] && head_valid[1]) || (head_valid[0] && head_valid[2]) || (head_valid[1] && head_valid[2]);

  // BACK TO LINK INDEX
  logic [2:0] first_link;
  logic [2:0] second_link;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      first_link[i] = (pointer[0] && first_ordered[i % 3])
                   || (pointer[1] && first_ordered[(i + 2) % 3])
                   || (pointer[2] && first_ordered[(i + 1) % 3]);
      second_link[i] = (pointer[0] && second_ordered[i % 3])
                    || (pointer[1] && second_ordered[(i + 2) % 3])
                    || (pointer[2] && second_ordered[(i + 1) % 3]);
    end
  end

  // BANK CHOICE
  // A single copy goes to the bank with more landing credits, bank 0 on a tie.
  logic take_two;
  logic take_one;

  assign take_two = two_valid && bank_ready[0] && bank_ready[1];
  assign take_one = any_valid && (bank_ready[0] || bank_ready[1]) && !take_two;

  assign bank_valid[0] = take_two || (take_one && !prefer_bank1);
  assign bank_valid[1] = take_two || (take_one && prefer_bank1);
  assign bank0_source = first_link & {3{bank_valid[0]}};
  assign bank1_source = (second_link & {3{take_two}}) | (first_link & {3{take_one && prefer_bank1}});
  assign take = bank0_source | bank1_source;

  // POINTER
  logic [2:0] last_link;

  assign last_link = take_two ? second_link : first_link;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= 3'b001;
    end else if (take_two || take_one) begin
      pointer <= {last_link[1:0], last_link[2]};
    end
  end

endmodule
