// ----------------------------------------------------------------------------
// sram_hold.sv  Lane buffer read data held while B_REN is low
// ----------------------------------------------------------------------------

// B_WEN is tied low in the wrapper, so B_MEN can act only together with
// B_REN. With B_REN low the read data must hold whatever B_MEN and port A do.
// WITH_READS lets B_REN rise, and the data then changes.
module sram_hold (
  input logic        a_clk,
  input logic        b_clk,
  input logic        a_men,
  input logic        a_wen,
  input logic [8:0]  a_addr,
  input logic [31:0] a_din,
  input logic        b_men,
  input logic        b_ren,
  input logic [8:0]  b_addr
);

  logic [31:0] b_dout;

  fsync_sram u_sram (
    .a_clk (a_clk), .a_men (a_men), .a_wen (a_wen), .a_addr (a_addr), .a_din (a_din),
    .b_clk (b_clk), .b_men (b_men), .b_ren (b_ren), .b_addr (b_addr), .b_dout (b_dout)
  );

  // Start
  // The first two steps keep the clocks low, which settles the clock-edge
  // model's own registers, and the read data of the second step is kept.
  logic [1:0]  start_steps = 2'd0;
  logic [31:0] b_dout_kept;

  always @($global_clock) begin
    if (start_steps != 2'd2) start_steps <= start_steps + 2'd1;
    if (start_steps == 2'd1) b_dout_kept <= b_dout;
  end

  always @* begin
`ifndef WITH_READS
    assume (!b_ren);
`endif
    if (start_steps != 2'd2) assume (!a_clk && !b_clk);
    if (start_steps == 2'd2) assert (b_dout == b_dout_kept);
  end

endmodule
