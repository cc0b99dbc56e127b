// ----------------------------------------------------------------------------
// fsync_rstsync.sv  Reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module fsync_rstsync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // Release chain
  sg13g2_dfrbp_1 u_stage1 (
    .CLK     (clk),
    .D       (1'b1),
    .RESET_B (rst_n),
    .Q       (stage1),
    .Q_N     ()
  );

  sg13g2_dfrbp_1 u_stage2 (
    .CLK     (clk),
    .D       (stage1),
    .RESET_B (rst_n),
    .Q       (stage2),
    .Q_N     ()
  );

  // Scan bypass
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_n),
    .S  (scan_mode),
    .X  (rst_n_sync)
  );

endmodule
