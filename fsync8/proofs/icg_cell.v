// ----------------------------------------------------------------------------
// icg_cell.v  Kit clock gate as a latch and an AND for proofs
// ----------------------------------------------------------------------------

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_latched;

  always @*
    if (!CLK) enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
