// Functional models of the kit's integrated clock gates, which read_liberty leaves out.
`define OPN_ICG_MODEL(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable_latched; \
  always @(CLK or ENA or SE) if (!CLK) enable_latched <= ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

`OPN_ICG_MODEL(ICGx1_ASAP7_75t_R)
`OPN_ICG_MODEL(ICGx2_ASAP7_75t_R)
`OPN_ICG_MODEL(ICGx2p67DC_ASAP7_75t_R)
`OPN_ICG_MODEL(ICGx3_ASAP7_75t_R)
`OPN_ICG_MODEL(ICGx4_ASAP7_75t_R)
`OPN_ICG_MODEL(ICGx4DC_ASAP7_75t_R)
`OPN_ICG_MODEL(ICGx5_ASAP7_75t_R)
`OPN_ICG_MODEL(ICGx5p33DC_ASAP7_75t_R)
`OPN_ICG_MODEL(ICGx6p67DC_ASAP7_75t_R)
`OPN_ICG_MODEL(ICGx8DC_ASAP7_75t_R)
