// ----------------------------------------------------------------------------
// fsync_clkrst.sv  Clock roots, divider gates and reset synchronizers
// ----------------------------------------------------------------------------

module fsync_clkrst (
  input  logic clk_core,
  input  logic pclk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_n,
  input  logic presetn,
  output logic clk_core_gated,
  output logic clk_div2,
  output logic clk_div4,
  output logic pclk_gated,
  output logic core_rst_n,
  output logic preset_n_sync
);

  logic       clk_core_muxed;
  logic       clk_core_root;
  logic       div_clear_raw_n;
  logic       div_clear_n;
  logic [1:0] div_count;
  logic       div_count0_n;
  logic       div_count1_next;
  logic       div2_enable;
  logic       div4_enable;

  // ----------------------------------------------------------------------------
  // Core clock root
  // ----------------------------------------------------------------------------

  fsync_clkmux u_core_mux (
    .clk0    (clk_core),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_core_muxed)
  );

  fsync_clkbuf u_core_root (
    .clk_in  (clk_core_muxed),
    .clk_out (clk_core_root)
  );

  // Branch gates
  fsync_icg u_icg_core (
    .clk         (clk_core_root),
    .enable      (1'b1),
    .test_enable (scan_mode),
    .clk_gated   (clk_core_gated)
  );

  fsync_icg u_icg_div2 (
    .clk         (clk_core_root),
    .enable      (div2_enable),
    .test_enable (scan_mode),
    .clk_gated   (clk_div2)
  );

  fsync_icg u_icg_div4 (
    .clk         (clk_core_root),
    .enable      (div4_enable),
    .test_enable (scan_mode),
    .clk_gated   (clk_div4)
  );

  // ----------------------------------------------------------------------------
  // APB clock root
  // ----------------------------------------------------------------------------

  fsync_clkmux u_pclk_mux (
    .clk0    (pclk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (pclk_gated)
  );

  // ----------------------------------------------------------------------------
  // Reset synchronizers
  // ----------------------------------------------------------------------------

  fsync_rstsync u_rstsync_core (
    .clk        (clk_core_gated),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_n)
  );

  fsync_rstsync u_rstsync_preset (
    .clk        (pclk_gated),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .rst_n_sync (preset_n_sync)
  );

  // ----------------------------------------------------------------------------
  // Divider
  // ----------------------------------------------------------------------------

  // The divider clear follows the synchronized core reset, not rst_n, so a
  // second synchronizer of the same pin can never resolve a cycle apart from
  // it. It has no scan bypass and stays asserted through scan shift. The
  // first clk_div2 edge is the fourth clk_core edge after core_rst_n rises,
  // the first clk_div4 edge the sixth. Its two flops and the counter are
  // held in shift and stay off the chains.
  assign div_clear_raw_n = core_rst_n & ~scan_mode;

  fsync_sync u_sync_div_clear (
    .clk   (clk_core_gated),
    .rst_n (div_clear_raw_n),
    .d     (1'b1),
    .q     (div_clear_n)
  );

  // Counter flops are kit cells, so synthesis keeps them as plain flops
  assign div_count1_next = div_count[1] ^ div_count[0];

  sg13g2_dfrbp_1 u_div_count0 (
    .CLK     (clk_core_gated),
    .D       (div_count0_n),
    .RESET_B (div_clear_n),
    .Q       (div_count[0]),
    .Q_N     (div_count0_n)
  );

  sg13g2_dfrbp_1 u_div_count1 (
    .CLK     (clk_core_gated),
    .D       (div_count1_next),
    .RESET_B (div_clear_n),
    .Q       (div_count[1]),
    .Q_N     ()
  );

  // Gate enables
  assign div2_enable = div_count[0] & div_clear_n;
  assign div4_enable = div_count[1] & div_count[0] & div_clear_n;

endmodule
