// ----------------------------------------------------------------------------
// fsync_clkbuf.sv  Clock root buffer wrapper
// ----------------------------------------------------------------------------

module fsync_clkbuf (
  input  logic clk_in,
  output logic clk_out
);

  sg13g2_buf_16 u_cell (
    .A (clk_in),
    .X (clk_out)
  );

endmodule
