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

  // FIRST AND SECOND VALID
  // Seen from link i, with a = i+1 and b = i+2 (mod 3), the order is (i, a, b) when p = i, (a, b, i) when
  // p = a and (b, i, a) when p = b. Both picks are written out per link to keep the select two levels deep.
  logic [2:0] first_link;   // one-hot
  logic [2:0] second_link;  // one-hot
  logic any_valid;
  logic two_valid;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      first_link[i] = head_valid[i]
                   && (pointer[i]
                    || (pointer[(i + 1) % 3] && !head_valid[(i + 1) % 3] && !head_valid[(i + 2) % 3])
                    || (pointer[(i + 2) % 3] && !head_valid[(i + 2) % 3]));
      second_link[i] = head_valid[i]
                    && ((pointer[(i + 1) % 3] && (head_valid[(i + 1) % 3] != head_valid[(i + 2) % 3]))
                     || (pointer[(i + 2) % 3] && head_valid[(i + 2) % 3]));
    end
  end

  assign any_valid = |head_valid;
  assign two_valid = (head_valid[0] && head_valid[1]) || (head_valid[0] && head_valid[2]) || (head_valid[1] && head_valid[2]);

  // BANK CHOICE
  // A single copy goes to the bank with more landing credits, bank 0 on a tie.
  logic take_any;
  logic take_two;
  logic take_one;

  assign take_any = any_valid && (bank_ready[0] || bank_ready[1]);
  assign take_two = two_valid && bank_ready[0] && bank_ready[1];
  assign take_one = take_any && !take_two;

  assign bank_valid[0] = take_two || (take_one && !prefer_bank1);
  assign bank_valid[1] = take_two || (take_one && prefer_bank1);
  assign bank0_source = first_link & {3{bank_valid[0]}};
  assign bank1_source = (second_link & {3{take_two}}) | (first_link & {3{take_one && prefer_bank1}});
  assign take = (first_link & {3{take_any}}) | (second_link & {3{take_two}});

  // POINTER
  logic [2:0] last_link;

  assign last_link = take_two ? second_link : first_link;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= 3'b001;
    end else if (take_any) begin
      pointer <= {last_link[1:0], last_link[2]};
    end
  end

endmodule
