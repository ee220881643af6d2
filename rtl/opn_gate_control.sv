// Enable registers of the eight regional clock gates.
module opn_gate_control (
  input  logic        clk,              // ungated core branch
  input  logic        hold_open,        // a core reset stage is asserted
  input  logic        gate_override,
  input  logic [3:0]  copy_lookahead,
  input  logic [7:0]  copy_valid,       // masked by the reset, lane k of N at 2*N+k
  input  logic [11:0] link_out_valid,   // S3 outputs by link index
  input  logic [11:0] link_valid,       // L1 by link index
  input  logic [11:0] link_out_credit,  // R2 credits, receiver d at 3*d+r-1
  input  logic [11:0] link_in_credit,   // C1 by link index
  input  logic [7:0]  land_credit,      // landing credits ahead of LC1
  input  logic [3:0]  port_busy,
  input  logic [3:0]  landing_busy,
  output logic [3:0]  port_enable,
  output logic [3:0]  landing_enable,
  output logic [3:0]  gate_error        // copy valid at a closed partition gate
);

  logic [3:0] port_wake;
  logic [3:0] landing_wake;

  // PARTITION TERMS
  // Link terms toward N come from link (N XOR r, r), and the R2 credit of partition
  // N XOR r on relation r is the one owed to N, so both use the same index.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      port_wake[n] = copy_lookahead[n] || (|copy_valid[2*n +: 2]) || (|land_credit[2*n +: 2]) || port_busy[n];
      for (int r = 1; r < 4; r++) begin
        port_wake[n] = port_wake[n] || link_out_valid[3*(n ^ r) + r - 1] || link_valid[3*(n ^ r) + r - 1] || link_out_credit[3*(n ^ r) + r - 1] || link_in_credit[3*n + r - 1];
      end
    end
  end

  // LANDING TERMS
  assign landing_wake = port_busy | landing_busy;

  // ENABLE REGISTERS
  always_ff @(posedge clk) begin
    port_enable <= port_wake | {4{hold_open || gate_override}};
    landing_enable <= landing_wake | {4{hold_open || gate_override}};
  end

  // CLOSED GATE ERRORS
  for (genvar n = 0; n < 4; n++) begin : g_error
    assign gate_error[n] = (|copy_valid[2*n +: 2]) && !port_enable[n];
  end

endmodule
