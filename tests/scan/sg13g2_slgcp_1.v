// ==========================================================================
// sg13g2_slgcp_1.v : clock gate with scan enable, simulation model
// ==========================================================================

// The kit's Liberty describes this cell by a state table, which read_liberty
// leaves out, so its function is written here.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable;

  always @*
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
