// ----------------------------------------------------------------------------
// shadow_miter.sv  Configuration shadow against its mutant without a reset
// ----------------------------------------------------------------------------

module shadow_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        cfg_req,
  input logic [7:0]  cfg_enable,
  input logic [11:0] cfg_frame_len,
  input logic [39:0] cfg_threshold,
  input logic        aligner_idle
);

  logic        ack_design,       ack_mutant;
  logic        reload_design,    reload_mutant;
  logic [7:0]  enable_design,    enable_mutant;
  logic [11:0] frame_len_design, frame_len_mutant;
  logic [9:0]  words_design,     words_mutant;
  logic [3:0]  keep_design,      keep_mutant;
  logic [39:0] threshold_design, threshold_mutant;
  logic        restart_design,   restart_mutant;
  logic        busy_design,      busy_mutant;

  fsync_shadow u_design (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .cfg_req (cfg_req), .cfg_enable (cfg_enable),
    .cfg_frame_len (cfg_frame_len), .cfg_threshold (cfg_threshold), .aligner_idle (aligner_idle),
    .cfg_ack (ack_design), .reload_request (reload_design), .enable (enable_design), .frame_len (frame_len_design),
    .frame_words (words_design), .last_keep (keep_design), .threshold (threshold_design), .restart (restart_design),
    .config_busy (busy_design)
  );

  fsync_shadow_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .cfg_req (cfg_req), .cfg_enable (cfg_enable),
    .cfg_frame_len (cfg_frame_len), .cfg_threshold (cfg_threshold), .aligner_idle (aligner_idle),
    .cfg_ack (ack_mutant), .reload_request (reload_mutant), .enable (enable_mutant), .frame_len (frame_len_mutant),
    .frame_words (words_mutant), .last_keep (keep_mutant), .threshold (threshold_mutant), .restart (restart_mutant),
    .config_busy (busy_mutant)
  );

  // Reset rule
  // The run starts in reset, and rst_n rises only after a rising clock edge
  // has passed with rst_n low before and at it, as the minimum reset length
  // requires. SHORT_RESET drops the rule, and the mutant then shows.
  logic clk_last   = 1'b0;
  logic rst_last   = 1'b0;
  logic edge_seen  = 1'b0;
  logic first_step = 1'b1;

  always @($global_clock) begin
    first_step <= 1'b0;
    clk_last   <= clk;
    rst_last   <= rst_n;
    edge_seen  <= rst_n ? 1'b0 : edge_seen | (clk & !clk_last & !rst_last & !first_step);
  end

  always @* begin
    if (first_step) assume (!rst_n);
`ifndef SHORT_RESET
    if (rst_n && !rst_last) assume (edge_seen);
`endif
  end

  // Outputs
  always @* begin
    assert (ack_design == ack_mutant);
    assert (reload_design == reload_mutant);
    assert (enable_design == enable_mutant);
    assert (frame_len_design == frame_len_mutant);
    assert (words_design == words_mutant);
    assert (keep_design == keep_mutant);
    assert (threshold_design == threshold_mutant);
    assert (restart_design == restart_mutant);
    assert (busy_design == busy_mutant);
  end

endmodule
