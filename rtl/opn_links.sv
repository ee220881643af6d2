// Link, link credit and landing credit stages between the partitions.
module opn_links
  import opn_pkg::*;
(
  input  logic                  clk,              // ungated core branch
  input  logic                  reset_n,          // top reset stage

  // L1, sender side packed by link index 3*c+r-1
  input  logic [11:0]           link_out_valid,
  input  logic [12*VALUE_W-1:0] link_out_value,
  input  logic [12*TAG_W-1:0]   link_out_tag,
  output logic [11:0]           link_valid,       // L1 occupancy by link index

  // L1, receiver side packed as 3*d+r-1 with d = c XOR r
  output logic [11:0]           link_in_valid,
  output logic [12*VALUE_W-1:0] link_in_value,
  output logic [12*TAG_W-1:0]   link_in_tag,

  // C1, taken from receiver d as 3*d+r-1 and returned to sender c as 3*c+r-1
  input  logic [11:0]           link_out_credit,
  output logic [11:0]           link_in_credit,

  // LC1, landing buffer N bank k at 2*N+k
  input  logic [7:0]            land_credit,
  output logic [7:0]            land_credit_q
);

  logic [VALUE_W-1:0] link_value [12];
  logic [TAG_W-1:0]   link_tag [12];

  // L1 STAGES
  always_ff @(posedge clk) begin
    for (int i = 0; i < 12; i++) begin
      link_value[i] <= link_out_value[i*VALUE_W +: VALUE_W];
      link_tag[i] <= link_out_tag[i*TAG_W +: TAG_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_valid <= '0;
    end else begin
      link_valid <= link_out_valid;
    end
  end

  // ROUTING TO RECEIVERS
  for (genvar c = 0; c < 4; c++) begin : g_sender
    for (genvar r = 1; r < 4; r++) begin : g_relation
      localparam int LINK = 3*c + r - 1;
      localparam int RECEIVER = 3*(c ^ r) + r - 1;

      assign link_in_valid[RECEIVER] = link_valid[LINK];
      assign link_in_value[RECEIVER*VALUE_W +: VALUE_W] = link_value[LINK];
      assign link_in_tag[RECEIVER*TAG_W +: TAG_W] = link_tag[LINK];
    end
  end

  // C1 STAGES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_in_credit <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        for (int r = 1; r < 4; r++) begin
          link_in_credit[3*c + r - 1] <= link_out_credit[3*(c ^ r) + r - 1];
        end
      end
    end
  end

  // LC1 STAGES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      land_credit_q <= '0;
    end else begin
      land_credit_q <= land_credit;
    end
  end

endmodule
