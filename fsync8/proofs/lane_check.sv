// ----------------------------------------------------------------------------
// lane_check.sv  Symbol timeout against new correlator results
// ----------------------------------------------------------------------------

module lane_check (
  input logic [7:0]  car_data_in,
  input logic        car_valid_in,
  input logic        restart_in,
  input logic        enable_in,
  input logic [9:0]  rd_ptr_in,
  input logic [2:0]  rec_rd_ptr_in,
  input logic [7:0]  rd_fn_in,
  input logic        rd_known_in,
  input logic        resync_in
);

  // Clocks
  // Each global step is half a clk_core cycle. clk_div2 and clk_div4 rise
  // with every second and fourth clk_core edge, as the divider gates them.
  logic [2:0] step  = 3'd0;
  logic       rst_n = 1'b0;

  always @($global_clock) begin
    step <= step + 3'd1;
    if (step == 3'd7) rst_n <= 1'b1;
  end

  wire clk_core = step[0];
  wire clk_div2 = step[0] & ~step[1];
  wire clk_div4 = step[0] & ~step[1] & ~step[2];

  // Stimulus
  // Inputs change on falling clk_core edges, a symbol comes at most once in
  // four clk_core cycles, and the settings hold.
  (* anyconst *) logic [11:0] frame_len;
  (* anyconst *) logic [4:0]  threshold;

  logic [7:0]  car_data   = '0;
  logic        car_valid  = 1'b0;
  logic        restart    = 1'b0;
  logic        enable     = 1'b0;
  logic [9:0]  rd_ptr     = '0;
  logic [2:0]  rec_rd_ptr = '0;
  logic [7:0]  rd_fn      = '0;
  logic        rd_known   = 1'b0;
  logic        resync     = 1'b0;
  logic [1:0]  since      = 2'd0;

  always @($global_clock) begin
    if (step[0]) begin
      car_data   <= car_data_in;
      car_valid  <= car_valid_in & (since == 2'd3);
      restart    <= restart_in;
      enable     <= enable_in;
      rd_ptr     <= rd_ptr_in;
      rec_rd_ptr <= rec_rd_ptr_in;
      rd_fn      <= rd_fn_in;
      rd_known   <= rd_known_in;
      resync     <= resync_in;
      since      <= (car_valid_in & (since == 2'd3)) ? 2'd0 : (since == 2'd3 ? 2'd3 : since + 2'd1);
    end
  end

  // SHORT_FRAMES allows lengths below the minimum of 64, where the symbol
  // timeout can expire within one word.
  always @* begin
`ifndef SHORT_FRAMES
    assume (frame_len >= 12'd64);
`endif
    assume (threshold >= 5'd1 && threshold <= 5'd16);
  end

  // Lane
  logic idle_expired;
  logic hit_new;

  lock_pending_lane u_lane (
    .clk_core (clk_core), .clk_div2 (clk_div2), .clk_div4 (clk_div4), .rst_n (rst_n),
    .car_data (car_data), .car_valid (car_valid), .threshold (threshold), .frame_len (frame_len),
    .restart (restart), .enable (enable), .rd_ptr (rd_ptr), .rec_rd_ptr (rec_rd_ptr), .rd_fn (rd_fn),
    .rd_known (rd_known), .resync (resync),
    .locked (), .slip_toggle (), .wr_ptr (), .wr_fn (), .busy (), .rec_wr_ptr (), .rec_entries (),
    .drop_toggle (), .overrun (), .a_men (), .a_wen (), .a_addr (), .a_din (),
    .probe_idle_expired (idle_expired), .probe_hit_new (hit_new)
  );

  // Property
  // A new correlator result never meets an expired symbol timeout, so the
  // timeout branch and a lock acquisition never meet.
  always @* begin
    if (rst_n) begin
      assert (!(idle_expired && hit_new));
    end
  end

endmodule
