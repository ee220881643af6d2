// Root clock multiplexer built from fixed kit cells.
module opn_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic select,  // 1 picks test_clk
  output logic clk
);

  logic select_n;

  // The kit has no mux cell, so the mux is an AO22 with an inverted select.
  // Both cells are instantiated to keep synthesis from restructuring the clock path.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (func_clk),
    .A2 (select_n),
    .B1 (test_clk),
    .B2 (select),
    .Y  (clk)
  );

endmodule
