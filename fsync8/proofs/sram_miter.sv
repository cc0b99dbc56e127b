// ----------------------------------------------------------------------------
// sram_miter.sv  Lane buffer against its read enable mutant
// ----------------------------------------------------------------------------

// The top gates both memory enables with scan_mode, and the aligner drives
// each lane's b_men equal to its b_ren. The wrapper's b_men goes to the
// macro's B_MEN alone, so the mutant's pin stuck at 1 is its b_men tied
// high. With scan_mode high the mutant reads where the design does not.
module sram_miter (
  input logic        a_clk,
  input logic        b_clk,
  input logic        scan_mode,
  input logic        a_men,
  input logic        a_wen,
  input logic [8:0]  a_addr,
  input logic [31:0] a_din,
  input logic        b_ren,
  input logic [8:0]  b_addr
);

  logic [31:0] b_dout_design;
  logic [31:0] b_dout_mutant;

  fsync_sram u_design (
    .a_clk (a_clk), .a_men (a_men & ~scan_mode), .a_wen (a_wen), .a_addr (a_addr), .a_din (a_din),
    .b_clk (b_clk), .b_men (b_ren & ~scan_mode), .b_ren (b_ren), .b_addr (b_addr), .b_dout (b_dout_design)
  );

  fsync_sram u_mutant (
    .a_clk (a_clk), .a_men (a_men & ~scan_mode), .a_wen (a_wen), .a_addr (a_addr), .a_din (a_din),
    .b_clk (b_clk), .b_men (1'b1), .b_ren (b_ren), .b_addr (b_addr), .b_dout (b_dout_mutant)
  );

  // Equal start
  // Both buffers hold equal read data with the clocks low for the first two
  // steps, which also settle the clock-edge model's own registers. The
  // memories start at zero.
  logic [1:0] start_steps = 2'd0;

  always @($global_clock) begin
    if (start_steps != 2'd2) start_steps <= start_steps + 2'd1;
  end

  always @* begin
    if (start_steps != 2'd2) assume (!a_clk && !b_clk && b_dout_design == b_dout_mutant);
  end

  always @* assert (b_dout_design == b_dout_mutant);

endmodule
