// ----------------------------------------------------------------------------
// next_start_check.sv  Write stage against its unreset next_start slice
// ----------------------------------------------------------------------------

module next_start_check (
  input logic        rst_pin,
  input logic [7:0]  sym_data,
  input logic [12:0] sym_seq,
  input logic [3:0]  hit,
  input logic [31:0] hit_word,
  input logic [12:0] hit_seq,
  input logic        hit_new,
  input logic [11:0] frame_len,
  input logic        restart,
  input logic        enable,
  input logic [9:0]  rd_ptr,
  input logic [2:0]  rec_rd_ptr,
  input logic [7:0]  rd_fn,
  input logic        rd_known,
  input logic        resync,
  input logic        locked_free,
  input logic [1:0]  lock_count_free
);

  // ----------------------------------------------------------------------------
  // Clocks and reset
  // ----------------------------------------------------------------------------

  // Each global step is half a clk_core cycle. The block's own clock and
  // reset unit divides the clocks and synchronizes the reset pin, which may
  // fall at any step. The run starts in reset.
  logic clk_core   = 1'b0;
  logic first_step = 1'b1;

  always @($global_clock) begin
    clk_core   <= ~clk_core;
    first_step <= 1'b0;
  end

  always @* begin
    if (first_step) assume (!rst_pin);
  end

  logic       clk_div2;
  logic       clk_div4;
  logic       core_rst_n;
  logic [1:0] div_count;

  fsync_clkrst u_clkrst (
    .clk_core (clk_core), .pclk (1'b0), .scan_clk (1'b0), .scan_mode (1'b0), .rst_n (rst_pin),
    .presetn (1'b1), .clk_core_gated (), .clk_div2 (clk_div2), .clk_div4 (clk_div4), .pclk_gated (),
    .core_rst_n (core_rst_n), .preset_n_sync (), .probe_div_count (div_count)
  );

  // ----------------------------------------------------------------------------
  // Flywheel
  // ----------------------------------------------------------------------------

  // The correlator, packer, shadow and aligner results are free inputs.
  // FREE_LOCK also frees the lock outputs, so a frame may start on a lock
  // that the lock count does not show.
  logic        locked_flywheel;
  logic [1:0]  lock_count_flywheel;
  logic [12:0] start_seq;
  logic [7:0]  start_fn;

  fsync_flywheel u_flywheel (
    .clk (clk_div4), .rst_n (core_rst_n), .hit (hit), .hit_word (hit_word), .hit_seq (hit_seq),
    .hit_new (hit_new), .sym_seq (sym_seq), .frame_len (frame_len), .restart (restart),
    .locked (locked_flywheel), .lock_count (lock_count_flywheel), .start_seq (start_seq), .start_fn (start_fn),
    .slip_toggle ()
  );

`ifdef FREE_LOCK
  wire       locked     = locked_free;
  wire [1:0] lock_count = lock_count_free;
`else
  wire       locked     = locked_flywheel;
  wire [1:0] lock_count = lock_count_flywheel;
`endif

  // ----------------------------------------------------------------------------
  // Write stages
  // ----------------------------------------------------------------------------

  logic [9:0]   wr_ptr_design, wr_ptr_mutant;
  logic [7:0]   wr_fn_design, wr_fn_mutant;
  logic         busy_design, busy_mutant;
  logic [2:0]   rec_wr_ptr_design, rec_wr_ptr_mutant;
  logic [75:0]  rec_entries_design, rec_entries_mutant;
  logic         drop_toggle_design, drop_toggle_mutant;
  logic         overrun_design, overrun_mutant;
  logic         a_men_design, a_men_mutant;
  logic         a_wen_design, a_wen_mutant;
  logic [8:0]   a_addr_design, a_addr_mutant;
  logic [31:0]  a_din_design, a_din_mutant;
  logic [12:0]  next_start_design, next_start_mutant;
  logic [7:0]   next_fn_design, next_fn_mutant;
  logic [1:0]   lock_seen_design, lock_seen_mutant;
  logic         seen_parity_design, seen_parity_mutant;
  logic         chained_design, chained_mutant;
  logic [11:0]  payload_count_design, payload_count_mutant;
  logic [23:0]  partial_design, partial_mutant;
  logic [12:0]  idle_count_design, idle_count_mutant;
  logic [5:0]   drop_run_design, drop_run_mutant;

  fsync_writer u_design (
    .clk (clk_div2), .rst_n (core_rst_n), .scan_en (1'b0), .sym_data (sym_data), .sym_seq (sym_seq),
    .locked (locked), .lock_count (lock_count), .start_seq (start_seq), .start_fn (start_fn), .enable (enable),
    .frame_len (frame_len), .rd_ptr (rd_ptr), .rec_rd_ptr (rec_rd_ptr), .rd_fn (rd_fn), .rd_known (rd_known),
    .resync (resync),
    .wr_ptr (wr_ptr_design), .wr_fn (wr_fn_design), .busy (busy_design), .rec_wr_ptr (rec_wr_ptr_design),
    .rec_entries (rec_entries_design), .drop_toggle (drop_toggle_design), .overrun (overrun_design),
    .a_men (a_men_design), .a_wen (a_wen_design), .a_addr (a_addr_design), .a_din (a_din_design),
    .probe_next_start (next_start_design), .probe_next_fn (next_fn_design), .probe_lock_seen (lock_seen_design),
    .probe_seen_parity (seen_parity_design), .probe_chained (chained_design),
    .probe_payload_count (payload_count_design), .probe_partial (partial_design),
    .probe_idle_count (idle_count_design), .probe_drop_run (drop_run_design)
  );

  fsync_writer_mutant u_mutant (
    .clk (clk_div2), .rst_n (core_rst_n), .scan_en (1'b0), .sym_data (sym_data), .sym_seq (sym_seq),
    .locked (locked), .lock_count (lock_count), .start_seq (start_seq), .start_fn (start_fn), .enable (enable),
    .frame_len (frame_len), .rd_ptr (rd_ptr), .rec_rd_ptr (rec_rd_ptr), .rd_fn (rd_fn), .rd_known (rd_known),
    .resync (resync),
    .wr_ptr (wr_ptr_mutant), .wr_fn (wr_fn_mutant), .busy (busy_mutant), .rec_wr_ptr (rec_wr_ptr_mutant),
    .rec_entries (rec_entries_mutant), .drop_toggle (drop_toggle_mutant), .overrun (overrun_mutant),
    .a_men (a_men_mutant), .a_wen (a_wen_mutant), .a_addr (a_addr_mutant), .a_din (a_din_mutant),
    .probe_next_start (next_start_mutant), .probe_next_fn (next_fn_mutant), .probe_lock_seen (lock_seen_mutant),
    .probe_seen_parity (seen_parity_mutant), .probe_chained (chained_mutant),
    .probe_payload_count (payload_count_mutant), .probe_partial (partial_mutant),
    .probe_idle_count (idle_count_mutant), .probe_drop_run (drop_run_mutant)
  );

  // ----------------------------------------------------------------------------
  // Lock taken since reset
  // ----------------------------------------------------------------------------

  // stale is high from a reset until the write stage takes its first lock,
  // which loads next_start and next_fn from the flywheel
  logic new_lock;
  logic stale;

  assign new_lock = locked & (lock_count != lock_seen_design) & ~busy_design;

  always_ff @(posedge clk_div2 or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stale <= 1'b1;
    end else if (new_lock) begin
      stale <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Properties
  // ----------------------------------------------------------------------------

  always @* begin
    if (!first_step) begin
      // Outputs
      assert (wr_ptr_design == wr_ptr_mutant && wr_fn_design == wr_fn_mutant && busy_design == busy_mutant);
      assert (rec_wr_ptr_design == rec_wr_ptr_mutant && rec_entries_design == rec_entries_mutant);
      assert (drop_toggle_design == drop_toggle_mutant && overrun_design == overrun_mutant);
      assert (a_men_design == a_men_mutant && a_wen_design == a_wen_mutant);
      assert (a_addr_design == a_addr_mutant && a_din_design == a_din_mutant);

`ifndef OUTPUTS_ONLY
      // Registers outside the frame schedule
      assert (lock_seen_design == lock_seen_mutant && seen_parity_design == seen_parity_mutant);
      assert (chained_design == chained_mutant && payload_count_design == payload_count_mutant);
      assert (partial_design == partial_mutant && idle_count_design == idle_count_mutant);
      assert (drop_run_design == drop_run_mutant);

      // The schedule may differ only until the first lock after a reset. No
      // frame is open then, and a lock waits for the write stage at most
      // until the next clk_div2 edge, which comes before the next clk_div4
      // edge.
      if (stale) begin
        assert (lock_seen_design == 2'd0 && !busy_design && !chained_design);
        assert ((lock_count == 2'd0 && !locked) || (lock_count == 2'd1 && locked && div_count <= 2'd1));
      end else begin
        assert (next_start_design == next_start_mutant && next_fn_design == next_fn_mutant);
      end
`endif
    end
  end

`ifdef STALE_COVER
  // A slice kept over a reset meets the next lock. The slices start equal,
  // so that the difference comes from the run before that reset.
  logic lock_taken = 1'b0;

  always @($global_clock) begin
    lock_taken <= lock_taken | !stale;
  end

  always @* begin
    if (first_step) assume (next_start_mutant == next_start_design);
    cover (core_rst_n && lock_taken && stale && locked && next_start_design[12:6] != next_start_mutant[12:6]);
  end
`endif

endmodule
