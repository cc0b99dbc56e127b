// ----------------------------------------------------------------------------
// lock_pending_check.sv  Lock count invariants of one lane
// ----------------------------------------------------------------------------

module lock_pending_check (
  input logic [7:0]  car_data_in,
  input logic        car_valid_in,
  input logic [4:0]  threshold_in,
  input logic        restart_in,
  input logic        enable_in,
  input logic [11:0] frame_len_in,
  input logic        length_change_in,
  input logic [9:0]  rd_ptr_in,
  input logic [2:0]  rec_rd_ptr_in,
  input logic [7:0]  rd_fn_in,
  input logic        rd_known_in,
  input logic        resync_in
);

  // ----------------------------------------------------------------------------
  // Clocks and reset
  // ----------------------------------------------------------------------------

  // Each global step is half a clk_core cycle. The divider copies the block's
  // own: its clear leaves a two-stage synchronizer after reset, so the first
  // clk_div2 edge is the fourth clk_core edge and the first clk_div4 edge the
  // sixth. The gates take their enables while clk_core is low.
  logic       clk_core   = 1'b0;
  logic       rst_n      = 1'b0;
  logic [1:0] clear_sync = 2'b00;
  logic [1:0] div_count  = 2'd0;
  logic       div2_gate  = 1'b0;
  logic       div4_gate  = 1'b0;

  always @($global_clock) begin
    clk_core <= ~clk_core;
    if (clk_core) begin
      rst_n     <= 1'b1;
      div2_gate <= div_count[0] & clear_sync[1];
      div4_gate <= (div_count == 2'd3) & clear_sync[1];
    end else if (rst_n) begin
      clear_sync <= {clear_sync[0], 1'b1};
      if (clear_sync[1]) begin
        div_count <= div_count + 2'd1;
      end
    end
  end

  wire clk_div2 = clk_core & div2_gate;
  wire clk_div4 = clk_core & div4_gate;

  // Steps that end with a rising edge
  wire core_edge = ~clk_core;
  wire div2_edge = ~clk_core & div2_gate;
  wire div4_edge = ~clk_core & div4_gate;

  // ----------------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------------

  // Inputs change on falling clk_core edges, and a symbol comes at most once
  // in four clk_core cycles
  logic [7:0]  car_data   = '0;
  logic        car_valid  = 1'b0;
  logic [1:0]  since      = 2'd0;
  logic [4:0]  threshold  = '0;
  logic        restart    = 1'b0;
  logic        enable     = 1'b0;
  logic [9:0]  rd_ptr     = '0;
  logic [2:0]  rec_rd_ptr = '0;
  logic [7:0]  rd_fn      = '0;
  logic        rd_known   = 1'b0;
  logic        resync     = 1'b0;

  // The configuration shadow applies a new frame length only while the lane
  // is disabled and its writer idle, and restart then holds until a clk_div4
  // edge has sampled it.
  logic [11:0] frame_len   = 12'd256;
  logic        length_hold = 1'b0;
  logic        length_done = 1'b0;
  logic        busy;

  wire length_change = length_change_in & ~enable & ~busy;
  wire length_apply  = length_change | (length_hold & ~length_done);

  always @($global_clock) begin
    if (clk_core) begin
      car_data   <= car_data_in;
      car_valid  <= car_valid_in & (since == 2'd3);
      since      <= (car_valid_in & (since == 2'd3)) ? 2'd0 : (since == 2'd3 ? 2'd3 : since + 2'd1);
      threshold  <= threshold_in;
      rd_ptr     <= rd_ptr_in;
      rec_rd_ptr <= rec_rd_ptr_in;
      rd_fn      <= rd_fn_in;
      rd_known   <= rd_known_in;
      resync     <= resync_in;
      restart    <= restart_in | length_apply;
      enable     <= enable_in & ~length_apply;

      if (length_change) begin
        frame_len   <= frame_len_in;
        length_hold <= 1'b1;
        length_done <= 1'b0;
      end else if (length_done) begin
        length_hold <= 1'b0;
        length_done <= 1'b0;
      end
    end else if (div4_edge && length_hold) begin
      length_done <= 1'b1;
    end
  end

  // SHORT_FRAMES allows lengths below the minimum of 64, where a frame that
  // the writer fills can outlast a whole search.
`ifdef SHORT_FRAMES
  localparam logic [11:0] LENGTH_MIN = 12'd4;
`else
  localparam logic [11:0] LENGTH_MIN = 12'd64;
`endif

  always @* begin
    assume (frame_len_in >= LENGTH_MIN);
  end

  // ----------------------------------------------------------------------------
  // Lane
  // ----------------------------------------------------------------------------

  logic        car_valid_q;
  logic [12:0] sym_seq;
  logic [7:0]  sym_data;
  logic [12:0] word_seq;
  logic [3:0]  hit;
  logic [31:0] hit_word;
  logic [12:0] hit_seq;
  logic        hit_new;
  logic        locked;
  logic [1:0]  lock_count;
  logic [12:0] start_seq;
  logic [7:0]  start_fn;
  logic        slip_toggle;
  logic [9:0]  wr_ptr;
  logic [7:0]  wr_fn;
  logic [2:0]  rec_wr_ptr;
  logic [75:0] rec_entries;
  logic        drop_toggle;
  logic        overrun;
  logic        a_men;
  logic        a_wen;
  logic [8:0]  a_addr;
  logic [31:0] a_din;

  // Flywheel registers
  logic        checking;
  logic        second_hit;
  logic [1:0]  miss_count;
  logic [12:0] fn_pos;
  logic [7:0]  expected_fn;
  logic        last_hit;
  logic        flywheel_parity;
  logic [11:0] flywheel_idle;

  // Writer registers
  logic        writer_parity;
  logic [1:0]  lock_seen;
  logic [12:0] next_start;
  logic [7:0]  next_fn;
  logic        chained;
  logic [11:0] payload_count;
  logic [23:0] partial;
  logic [12:0] writer_idle;
  logic [5:0]  drop_run;

  lock_pending_lane u_lane (
    .clk_core (clk_core), .clk_div2 (clk_div2), .clk_div4 (clk_div4), .rst_n (rst_n),
    .car_data (car_data), .car_valid (car_valid), .threshold (threshold), .frame_len (frame_len),
    .restart (restart), .enable (enable), .rd_ptr (rd_ptr), .rec_rd_ptr (rec_rd_ptr), .rd_fn (rd_fn),
    .rd_known (rd_known), .resync (resync),
    .locked (locked), .slip_toggle (slip_toggle), .wr_ptr (wr_ptr), .wr_fn (wr_fn), .busy (busy),
    .rec_wr_ptr (rec_wr_ptr), .rec_entries (rec_entries), .drop_toggle (drop_toggle), .overrun (overrun),
    .a_men (a_men), .a_wen (a_wen), .a_addr (a_addr), .a_din (a_din),
    .probe_car_valid_q (car_valid_q), .probe_sym_seq (sym_seq), .probe_sym_data (sym_data),
    .probe_word_seq (word_seq), .probe_hit (hit), .probe_hit_word (hit_word), .probe_hit_seq (hit_seq),
    .probe_hit_new (hit_new), .probe_lock_count (lock_count), .probe_start_seq (start_seq),
    .probe_start_fn (start_fn),
    .probe_flywheel_checking (checking), .probe_flywheel_second_hit (second_hit),
    .probe_flywheel_miss_count (miss_count), .probe_flywheel_fn_pos (fn_pos),
    .probe_flywheel_expected_fn (expected_fn), .probe_flywheel_last_hit (last_hit),
    .probe_flywheel_seen_parity (flywheel_parity), .probe_flywheel_idle_count (flywheel_idle),
    .probe_writer_seen_parity (writer_parity), .probe_writer_lock_seen (lock_seen),
    .probe_writer_next_start (next_start), .probe_writer_next_fn (next_fn), .probe_writer_chained (chained),
    .probe_writer_payload_count (payload_count), .probe_writer_partial (partial),
    .probe_writer_idle_count (writer_idle), .probe_writer_drop_run (drop_run)
  );

`ifdef MITER
  // ----------------------------------------------------------------------------
  // Mutant lane
  // ----------------------------------------------------------------------------

  // The mutant's flywheel and writer take the packer and correlator results
  // of the lane above, since the mutation does not reach those units
  logic        locked_mutant;
  logic [1:0]  lock_count_mutant;
  logic [12:0] start_seq_mutant;
  logic [7:0]  start_fn_mutant;
  logic        slip_toggle_mutant;
  logic [9:0]  wr_ptr_mutant;
  logic [7:0]  wr_fn_mutant;
  logic        busy_mutant;
  logic [2:0]  rec_wr_ptr_mutant;
  logic [75:0] rec_entries_mutant;
  logic        drop_toggle_mutant;
  logic        overrun_mutant;
  logic        a_men_mutant;
  logic        a_wen_mutant;
  logic [8:0]  a_addr_mutant;
  logic [31:0] a_din_mutant;

  logic [38:0] flywheel_mutant;
  logic [79:0] writer_mutant;

  fsync_flywheel_mutant u_flywheel_mutant (
    .clk (clk_div4), .rst_n (rst_n), .hit (hit), .hit_word (hit_word), .hit_seq (hit_seq), .hit_new (hit_new),
    .sym_seq (sym_seq), .frame_len (frame_len), .restart (restart), .locked (locked_mutant),
    .lock_count (lock_count_mutant), .start_seq (start_seq_mutant), .start_fn (start_fn_mutant),
    .slip_toggle (slip_toggle_mutant),
    .probe_checking (flywheel_mutant[0]), .probe_second_hit (flywheel_mutant[1]),
    .probe_miss_count (flywheel_mutant[3:2]), .probe_fn_pos (flywheel_mutant[16:4]),
    .probe_expected_fn (flywheel_mutant[24:17]), .probe_last_hit (flywheel_mutant[25]),
    .probe_seen_parity (flywheel_mutant[26]), .probe_idle_count (flywheel_mutant[38:27])
  );

  fsync_writer u_writer_mutant (
    .clk (clk_div2), .rst_n (rst_n), .scan_en (1'b0), .sym_data (sym_data), .sym_seq (sym_seq),
    .locked (locked_mutant),
    .lock_count (lock_count_mutant), .start_seq (start_seq_mutant), .start_fn (start_fn_mutant), .enable (enable),
    .frame_len (frame_len), .rd_ptr (rd_ptr), .rec_rd_ptr (rec_rd_ptr), .rd_fn (rd_fn), .rd_known (rd_known),
    .resync (resync), .wr_ptr (wr_ptr_mutant), .wr_fn (wr_fn_mutant), .busy (busy_mutant),
    .rec_wr_ptr (rec_wr_ptr_mutant), .rec_entries (rec_entries_mutant), .drop_toggle (drop_toggle_mutant),
    .overrun (overrun_mutant), .a_men (a_men_mutant), .a_wen (a_wen_mutant), .a_addr (a_addr_mutant),
    .a_din (a_din_mutant),
    .probe_seen_parity (writer_mutant[0]), .probe_lock_seen (writer_mutant[2:1]),
    .probe_next_start (writer_mutant[15:3]), .probe_next_fn (writer_mutant[23:16]),
    .probe_chained (writer_mutant[24]), .probe_payload_count (writer_mutant[36:25]),
    .probe_partial (writer_mutant[60:37]), .probe_idle_count (writer_mutant[73:61]),
    .probe_drop_run (writer_mutant[79:74])
  );

  wire [38:0] flywheel_design = {flywheel_idle, flywheel_parity, last_hit, expected_fn, fn_pos, miss_count,
                                 second_hit, checking};
  wire [79:0] writer_design   = {drop_run, writer_idle, partial, payload_count, chained, next_fn, next_start,
                                 lock_seen, writer_parity};

  always @* begin
    if (rst_n) begin
      // Lane outputs
      assert (locked_mutant == locked && slip_toggle_mutant == slip_toggle && busy_mutant == busy);
      assert (wr_ptr_mutant == wr_ptr && wr_fn_mutant == wr_fn && rec_wr_ptr_mutant == rec_wr_ptr);
      assert (rec_entries_mutant == rec_entries && drop_toggle_mutant == drop_toggle && overrun_mutant == overrun);
      assert (a_men_mutant == a_men && a_wen_mutant == a_wen && a_addr_mutant == a_addr && a_din_mutant == a_din);

      // Both lanes hold the same state, but for bit 1 of the lock count,
      // which is 0 wherever the mutant's flywheel or writer reads or keeps it
      assert (start_seq_mutant == start_seq && start_fn_mutant == start_fn);
      assert (lock_count_mutant == {1'b0, lock_count[0]});
      assert (flywheel_mutant == flywheel_design);
      assert (writer_mutant[79:3] == writer_design[79:3] && writer_mutant[2:0] == {1'b0, writer_design[1:0]});
    end
  end
`endif

  // ----------------------------------------------------------------------------
  // Observers
  // ----------------------------------------------------------------------------

  // Rising clk_core edges since the last symbol, and the count that the
  // writer sampled last
  logic [2:0]  gap      = 3'd7;
  logic [12:0] seq_div2 = '0;

  always @($global_clock) begin
    if (core_edge) begin
      gap <= car_valid_q ? 3'd0 : (gap == 3'd7 ? 3'd7 : gap + 3'd1);
    end
    if (div2_edge) begin
      seq_div2 <= sym_seq;
    end
  end

  // Differences are taken modulo 8192, as the counts wrap
  wire [12:0] writer_seq = sym_seq - 13'(sym_seq[0] ^ writer_parity);
  wire [12:0] word_base  = {sym_seq[12:2], 2'b00};
  wire [12:0] frame_base = writer_seq - next_start + 13'(frame_len) + 13'd1;
  wire [12:0] search_end = fn_pos - next_start + 13'd7;
  wire [1:0]  pending    = lock_count - lock_seen;

  // ----------------------------------------------------------------------------
  // Properties
  // ----------------------------------------------------------------------------

  // The miter takes these as given, since the proof task proves them
`ifdef MITER
  `define INVARIANT assume
`else
  `define INVARIANT assert
`endif

  always @* begin
    if (rst_n) begin
      // The write stage never tells a new lock by lock_count[1] alone
      `INVARIANT (!(locked && !busy && lock_count != lock_seen && lock_count[0] == lock_seen[0]));

`ifndef SHORT_FRAMES
      // Lock count against the write stage
      // A lock waits for the writer at most until the next clk_div2 edge.
      `INVARIANT (pending <= 2'd1);
      if (pending != 2'd0) begin
        `INVARIANT (locked && !busy && div_count <= 2'd1);
      end
      `INVARIANT (!(checking && locked));

      // A search never outlasts a frame that the writer is still filling
      if (checking && busy) begin
        `INVARIANT (search_end <= 13'(frame_len) - 13'd11);
      end

      // Writer frame in progress
      if (busy) begin
        `INVARIANT (payload_count >= 12'd1 && payload_count <= frame_len - 12'd18);
        `INVARIANT (frame_base == {1'b0, payload_count});
      end

      // Packer word and correlator capture
      `INVARIANT (word_seq == (sym_seq[1:0] == 2'd3 ? word_base : word_base - 13'd4));
      `INVARIANT (hit_seq == word_seq || (hit_seq == word_seq - 13'd4 && sym_seq[1:0] == 2'd3));

      // Symbol spacing and the writer's view of it
      `INVARIANT (!car_valid || since == 2'd0);
      `INVARIANT (!car_valid_q || gap >= 3'd3);
      `INVARIANT (sym_seq - seq_div2 <= 13'd1);
      `INVARIANT (writer_parity == seq_div2[0]);
      `INVARIANT (frame_len >= 12'd64);
`endif
    end
  end

endmodule
