// ----------------------------------------------------------------------------
// fsync_aligner.sv  Frame release, read steering and stream output
// ----------------------------------------------------------------------------

module fsync_aligner #(
  parameter int NUM_CARRIERS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [NUM_CARRIERS-1:0]      enable,
  input  logic [NUM_CARRIERS-1:0]      locked,
  input  logic [9:0]                   frame_words,
  input  logic [3:0]                   last_keep,
  input  logic [10*NUM_CARRIERS-1:0]   wr_ptr,
  input  logic [8*NUM_CARRIERS-1:0]    wr_fn,
  input  logic [NUM_CARRIERS-1:0]      busy,
  input  logic [3*NUM_CARRIERS-1:0]    rec_wr_ptr,
  input  logic [76*NUM_CARRIERS-1:0]   rec_entries,
  input  logic [NUM_CARRIERS-1:0]      overrun,
  input  logic [32*NUM_CARRIERS-1:0]   b_dout,
  input  logic                         m_axis_tready,
  output logic [10*NUM_CARRIERS-1:0]   rd_ptr,
  output logic [3*NUM_CARRIERS-1:0]    rec_rd_ptr,
  output logic                         resync,
  output logic [NUM_CARRIERS-1:0]      b_men,
  output logic [NUM_CARRIERS-1:0]      b_ren,
  output logic [8:0]                   b_addr,
  output logic [31:0]                  m_axis_tdata,
  output logic [3:0]                   m_axis_tkeep,
  output logic                         m_axis_tlast,
  output logic [3:0]                   m_axis_tuser,
  output logic                         m_axis_tvalid,
  output logic                         idle
);

  localparam int N     = NUM_CARRIERS;
  localparam int PAIRS = N * (N - 1) / 2;

  // Frame numbers are compared as signed 8-bit differences
  function automatic logic fn_before(input logic [7:0] a, input logic [7:0] b);
    return 8'(a - b) > 8'd127;
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Lane inputs
  logic [9:0]       wr_ptr_q      [N];
  logic [7:0]       wr_fn_q       [N];
  logic [2:0]       rec_wr_ptr_q  [N];
  logic [3:0][18:0] rec_entries_q [N];
  logic [N-1:0]     busy_q;
  logic [N-1:0]     busy_last_q;
  logic [N-1:0]     locked_q;
  logic [N-1:0]     overrun_q;

  // Lane read state
  logic [9:0]       rd_ptr_q      [N];
  logic [2:0]       rec_rd_ptr_q  [N];
  logic [7:0]       rd_fn_q       [N];
  logic [9:0]       rd_word_q     [N];
  logic [N-1:0]     rd_known_q;
  logic [N-1:0]     empty_word_q;

  // Lane decisions
  logic [18:0]      head          [N];
  logic [9:0]       rd_ptr_inc    [N];
  logic [9:0]       rd_word_inc   [N];
  logic [7:0]       rd_fn_inc     [N];
  logic [N-1:0]     head_valid;
  logic [N-1:0]     head_start;
  logic [N-1:0]     head_cut;
  logic [N-1:0]     active;
  logic [N-1:0]     lane_free;
  logic [N-1:0]     word_ready;
  logic [N-1:0]     word_zero;
  logic [N-1:0]     word_at_end;
  logic [N-1:0]     cut_here;
  logic [N-1:0]     at_cut;
  logic [N-1:0]     past_cut;
  logic [N-1:0]     past_cut_next;
  logic [N-1:0]     flush;
  logic [N-1:0]     take_start;
  logic [N-1:0]     drop_stale;
  logic [N-1:0]     follow;
  logic [N-1:0]     implied_start;
  logic [N-1:0]     frame_end;
  logic [N-1:0]     discard;
  logic [N-1:0]     moving;
  logic [N-1:0]     served;
  logic [N-1:0]     advance;

  // Candidate frame and release
  logic [7:0]       cand_q;
  logic [7:0]       cand_d;
  logic             cand_moved_q;
  logic             have_release_q;
  logic [N-1:0]     behind_q;
  logic [N-1:0]     level_q;
  logic [N-1:0]     published_q;
  logic [N-1:0]     moved_q;
  logic [7:0]       snap_fn_q     [N];
  logic [N-1:0]     snap_valid_q;
  logic [PAIRS-1:0] order_q;
  logic [PAIRS-1:0] order_d;
  logic [N-1:0]     compare_ok;
  logic [N-1:0]     ahead;
  logic [N-1:0]     known_active;
  logic [N-1:0]     qualify;
  logic [N-1:0]     qualify_q;
  logic [N-1:0]     joins;
  logic [N-1:0]     joins_q;
  logic [N-1:0]     hold;
  logic [N-1:0]     is_max;
  logic [N-1:0]     is_min;
  logic [7:0]       max_fn;
  logic [7:0]       min_fn;
  logic             all_passed;
  logic             release_frame;

  // Drain control
  logic [N-1:0]     set_q;
  logic             setup_q;
  logic             degraded_q;
  logic [N-1:0]     next_lane_q   [N];
  logic [N-1:0]     next_lane_d   [N];
  logic [N-1:0]     first_lane_d;
  logic [N-1:0]     wraps;
  logic [N-1:0]     cursor_q;
  logic [N-1:0]     cursor_next;
  logic [9:0]       round_q;
  logic             round_last_q;
  logic             round_last_next;
  logic             draining_q;
  logic             first_pending_q;
  logic [3:0]       credit_q;
  logic             credit_ok;
  logic             go;
  logic             at_last;
  logic             drain_done;
  logic [9:0]       addr_select;

  // Beat pipeline
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       final_round;
    logic       empty;
    logic       degraded;
  } beat_flags_t;

  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  keep;
    logic        last;
    logic        first;
    logic        degraded;
  } beat_t;

  beat_flags_t      beat_address_q;
  beat_flags_t      beat_sram_q;
  beat_flags_t      beat_capture_q;
  logic [N-1:0]     read_sram_q;
  logic [N-1:0]     read_capture_q;
  logic [31:0]      capture_data  [N];
  logic [31:0]      select_data;
  logic             select_valid_q;
  beat_t            select_beat_q;

  // Output buffer and stage
  beat_t            buffer_q      [8];
  logic [3:0]       buffer_wr_q;
  logic [3:0]       buffer_rd_q;
  logic             buffer_empty;
  beat_t            buffer_head;
  beat_t            source_beat;
  logic             source_valid;
  logic             load;
  logic             pop;
  logic             push;
  logic             leave;
  logic             leave_q;
  logic [1:0]       user_q;
  logic             lanes_settled;
  logic [1:0]       quiet_q;

  // Resynchronization
  logic             lanes_flushed;
  logic [1:0]       flushed_q;

  // ==========================================================================
  // Lane inputs
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < N; c++) begin
        wr_ptr_q[c]      <= '0;
        wr_fn_q[c]       <= '0;
        rec_wr_ptr_q[c]  <= '0;
        rec_entries_q[c] <= '0;
      end
      busy_q      <= '0;
      busy_last_q <= '0;
      locked_q    <= '0;
      overrun_q   <= '0;
    end else begin
      for (int c = 0; c < N; c++) begin
        wr_ptr_q[c]      <= wr_ptr[10*c +: 10];
        wr_fn_q[c]       <= wr_fn[8*c +: 8];
        rec_wr_ptr_q[c]  <= rec_wr_ptr[3*c +: 3];
        rec_entries_q[c] <= rec_entries[76*c +: 76];
      end
      busy_q      <= busy;
      busy_last_q <= busy_q;
      locked_q    <= locked;
      overrun_q   <= overrun;
    end
  end

  // ==========================================================================
  // Lane decisions
  // ==========================================================================

  assign active = enable & locked_q;

  // Lanes qualify one cycle ahead of the release, and a joining lane holds its records at the release edge
  always_comb begin
    release_frame = ~(|set_q) & ~resync & ~cand_moved_q & (&(~active | qualify_q)) & (|(active & joins_q));
    hold          = {N{release_frame}} & joins_q;
  end

  always_comb begin
    for (int c = 0; c < N; c++) begin
      // record at the head of the queue
      head[c]          = rec_entries_q[c][rec_rd_ptr_q[c][1:0]];
      head_valid[c]    = rec_rd_ptr_q[c] != rec_wr_ptr_q[c];
      head_start[c]    = head_valid[c] & ~head[c][18];
      head_cut[c]      = head_valid[c] & head[c][18];

      // position in the frame
      rd_ptr_inc[c]    = rd_ptr_q[c] + 10'd1;
      rd_word_inc[c]   = rd_word_q[c] + 10'd1;
      rd_fn_inc[c]     = rd_fn_q[c] + 8'd1;
      word_ready[c]    = wr_ptr_q[c] != rd_ptr_q[c];
      word_zero[c]     = rd_word_q[c] == '0;
      word_at_end[c]   = rd_word_q[c] == frame_words;
      cut_here[c]      = head_cut[c] & (head[c][17:10] == rd_fn_q[c]);
      at_cut[c]        = cut_here[c] & (rd_word_q[c] == head[c][9:0]);
      past_cut[c]      = cut_here[c] & (rd_word_q[c] >= head[c][9:0]);
      past_cut_next[c] = cut_here[c] & (rd_word_inc[c] >= head[c][9:0]);

      // lanes outside the drained set
      lane_free[c]     = active[c] & ~set_q[c] & ~resync;
      flush[c]         = ~set_q[c] & (~active[c] | resync);
      take_start[c]    = lane_free[c] & ~hold[c] & head_start[c] & (~rd_known_q[c] | (word_zero[c] & (head[c][9:0] == rd_ptr_q[c])));
      drop_stale[c]    = lane_free[c] & ~rd_known_q[c] & head_cut[c];
      follow[c]        = lane_free[c] & ~rd_known_q[c] & ~head_valid[c];
      frame_end[c]     = lane_free[c] & ~hold[c] & rd_known_q[c] & (word_at_end[c] | at_cut[c]);

      // A frame published without a START record while the lane was unknown starts at the write pointer
      implied_start[c] = follow[c] & busy_q[c] & ~busy_last_q[c];

      // A lane that began discarding a frame finishes it
      discard[c]       = lane_free[c] & rd_known_q[c] & word_ready[c] & ~word_at_end[c] & ~at_cut[c] & ~take_start[c] & ((behind_q[c] & compare_ok[c]) | ~word_zero[c]);

      moving[c]        = (flush[c] & rd_known_q[c]) | take_start[c] | implied_start[c] | frame_end[c];
    end
  end

  // ==========================================================================
  // Lane read state
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < N; c++) begin
        rd_ptr_q[c]     <= '0;
        rec_rd_ptr_q[c] <= '0;
        rd_fn_q[c]      <= '0;
        rd_word_q[c]    <= '0;
      end
      rd_known_q   <= '0;
      empty_word_q <= '0;
    end else begin
      for (int c = 0; c < N; c++) begin
        // read pointer
        if (advance[c]) begin
          rd_ptr_q[c] <= rd_ptr_inc[c];
        end else if (flush[c] | follow[c]) begin
          rd_ptr_q[c] <= wr_ptr_q[c];
        end else if (take_start[c]) begin
          rd_ptr_q[c] <= head[c][9:0];
        end

        // record queue
        if (flush[c]) begin
          rec_rd_ptr_q[c] <= rec_wr_ptr_q[c];
        end else if (take_start[c] | drop_stale[c] | (frame_end[c] & cut_here[c])) begin
          rec_rd_ptr_q[c] <= rec_rd_ptr_q[c] + 3'd1;
        end

        // frame number at the read pointer
        if (flush[c]) begin
          rd_known_q[c] <= 1'b0;
        end else if (take_start[c] | implied_start[c]) begin
          rd_known_q[c] <= 1'b1;
        end

        if (take_start[c]) begin
          rd_fn_q[c] <= head[c][17:10];
        end else if (implied_start[c]) begin
          rd_fn_q[c] <= wr_fn_q[c];
        end else if (frame_end[c]) begin
          rd_fn_q[c] <= rd_fn_inc[c];
        end

        // word within the frame
        if (served[c] | discard[c]) begin
          rd_word_q[c] <= rd_word_inc[c];
        end else if (flush[c] | take_start[c] | implied_start[c] | frame_end[c]) begin
          rd_word_q[c] <= '0;
        end

        // Look one word ahead so that a lane served twice in a row sees its own cut
        if (served[c]) begin
          empty_word_q[c] <= past_cut_next[c];
        end else begin
          empty_word_q[c] <= past_cut[c];
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < N; c++) begin
      rd_ptr[10*c +: 10]   = rd_ptr_q[c];
      rec_rd_ptr[3*c +: 3] = rec_rd_ptr_q[c];
    end
  end

  // ==========================================================================
  // Candidate frame
  // ==========================================================================

  // pairwise order of head frames
  always_comb begin
    int pair;
    pair    = 0;
    order_d = '0;
    for (int i = 0; i < N; i++) begin
      for (int j = i + 1; j < N; j++) begin
        order_d[pair] = fn_before(rd_fn_q[i], rd_fn_q[j]);
        pair          = pair + 1;
      end
    end
  end

  // Compares against the candidate are one cycle old, so a lane or candidate that just changed waits a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < N; c++) begin
        snap_fn_q[c] <= '0;
      end
      behind_q     <= '0;
      level_q      <= '0;
      published_q  <= '0;
      moved_q      <= '0;
      qualify_q    <= '0;
      joins_q      <= '0;
      snap_valid_q <= '0;
      order_q      <= '0;
      cand_moved_q <= 1'b0;
    end else begin
      for (int c = 0; c < N; c++) begin
        behind_q[c]    <= fn_before(rd_fn_q[c], cand_q);
        level_q[c]     <= rd_fn_q[c] == cand_q;
        published_q[c] <= ~fn_before(wr_fn_q[c], cand_q);
        snap_fn_q[c]   <= rd_fn_q[c];
      end
      moved_q      <= moving;
      qualify_q    <= qualify;
      joins_q      <= joins;
      snap_valid_q <= active & rd_known_q & ~moving;
      order_q      <= order_d;
      cand_moved_q <= cand_d != cand_q;
    end
  end

  // newest and oldest head frame, lowest lane wins a tie for newest and highest lane for oldest
  always_comb begin
    int pair;
    is_max = snap_valid_q;
    is_min = snap_valid_q;
    pair   = 0;
    for (int i = 0; i < N; i++) begin
      for (int j = i + 1; j < N; j++) begin
        if (snap_valid_q[j] & order_q[pair]) begin
          is_max[i] = 1'b0;
        end
        if (snap_valid_q[i] & ~order_q[pair]) begin
          is_max[j] = 1'b0;
        end
        if (snap_valid_q[j] & ~order_q[pair]) begin
          is_min[i] = 1'b0;
        end
        if (snap_valid_q[i] & order_q[pair]) begin
          is_min[j] = 1'b0;
        end
        pair = pair + 1;
      end
    end
    max_fn = '0;
    min_fn = '0;
    for (int c = 0; c < N; c++) begin
      max_fn = max_fn | ({8{is_max[c]}} & snap_fn_q[c]);
      min_fn = min_fn | ({8{is_min[c]}} & snap_fn_q[c]);
    end
  end

  // release rule
  always_comb begin
    compare_ok    = ~moved_q & {N{~cand_moved_q}};
    ahead         = ~behind_q & ~level_q;
    known_active  = active & rd_known_q;
    joins         = rd_known_q & compare_ok & ~moving & word_zero & level_q & published_q;
    qualify       = joins | (rd_known_q & compare_ok & ~moving & word_zero & ahead);
    all_passed    = (|known_active) & (&(~known_active | (ahead & compare_ok)));

    if (release_frame) begin
      cand_d = cand_q + 8'd1;
    end else if (~have_release_q & (|snap_valid_q)) begin
      cand_d = max_fn;
    end else if (have_release_q & all_passed) begin
      cand_d = min_fn;
    end else begin
      cand_d = cand_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_q         <= '0;
      have_release_q <= 1'b0;
    end else begin
      cand_q <= cand_d;
      if (release_frame) begin
        have_release_q <= 1'b1;
      end else if ((~(|active) & ~(|set_q)) | resync) begin
        have_release_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Drain order
  // ==========================================================================

  // next lane of the set after each lane, and the first lane
  always_comb begin
    logic found;
    for (int c = 0; c < N; c++) begin
      next_lane_d[c] = '0;
      found          = 1'b0;
      for (int k = 1; k <= N; k++) begin
        if (set_q[(c + k) % N] & ~found) begin
          next_lane_d[c][(c + k) % N] = 1'b1;
          found                       = 1'b1;
        end
      end
    end
    first_lane_d = '0;
    found        = 1'b0;
    for (int c = 0; c < N; c++) begin
      if (set_q[c] & ~found) begin
        first_lane_d[c] = 1'b1;
        found           = 1'b1;
      end
    end
  end

  // the last lane of the set is the one whose next lane wraps round
  always_comb begin
    for (int c = 0; c < N; c++) begin
      wraps[c] = (next_lane_q[c] >> (c + 1)) == '0;
    end
  end

  // ==========================================================================
  // Read-steering loop
  // ==========================================================================

  always_comb begin
    credit_ok   = ~credit_q[3];
    go          = draining_q & credit_ok & (|(cursor_q & (word_ready | empty_word_q)));
    at_last     = |(cursor_q & wraps);
    drain_done  = go & at_last & round_last_q;
    cursor_next = '0;
    addr_select = '0;
    for (int c = 0; c < N; c++) begin
      cursor_next = cursor_next | ({N{cursor_q[c]}} & next_lane_q[c]);
      addr_select = addr_select | ({10{cursor_q[c]}} & rd_ptr_q[c]);
    end
    round_last_next = (round_q + 10'd2) == frame_words;
  end

  always_comb begin
    served  = {N{go}} & cursor_q;
    advance = (served & ~empty_word_q) | discard;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < N; c++) begin
        next_lane_q[c] <= '0;
      end
      set_q           <= '0;
      setup_q         <= 1'b0;
      degraded_q      <= 1'b0;
      cursor_q        <= '0;
      round_q         <= '0;
      round_last_q    <= 1'b0;
      draining_q      <= 1'b0;
      first_pending_q <= 1'b0;
    end else begin
      // frame release
      setup_q <= release_frame;
      if (release_frame) begin
        set_q      <= active & joins_q;
        degraded_q <= |(enable & ~(active & joins_q));
      end else if (drain_done) begin
        set_q <= '0;
      end

      // order table fixed for the whole frame
      if (setup_q) begin
        for (int c = 0; c < N; c++) begin
          next_lane_q[c] <= next_lane_d[c];
        end
        cursor_q        <= first_lane_d;
        round_q         <= '0;
        round_last_q    <= frame_words == 10'd1;
        draining_q      <= 1'b1;
        first_pending_q <= 1'b1;
      end else if (go) begin
        cursor_q        <= cursor_next;
        first_pending_q <= 1'b0;
        if (at_last) begin
          round_q      <= round_q + 10'd1;
          round_last_q <= round_last_next;
        end
        if (drain_done) begin
          draining_q <= 1'b0;
        end
      end
    end
  end

  // credit covers reads in flight and buffer entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= '0;
      leave_q  <= 1'b0;
    end else begin
      leave_q <= leave;
      if (go & ~leave_q) begin
        credit_q <= credit_q + 4'd1;
      end else if (~go & leave_q) begin
        credit_q <= credit_q - 4'd1;
      end
    end
  end

  // ==========================================================================
  // SRAM read and capture
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_addr         <= '0;
      b_ren          <= '0;
      beat_address_q <= '0;
      beat_sram_q    <= '0;
      beat_capture_q <= '0;
      read_sram_q    <= '0;
      read_capture_q <= '0;
      for (int c = 0; c < N; c++) begin
        capture_data[c] <= '0;
      end
    end else begin
      // address stage
      b_addr                     <= addr_select[8:0];
      b_ren                      <= cursor_q & ~empty_word_q & {N{go}};
      beat_address_q.valid       <= go;
      beat_address_q.first       <= first_pending_q;
      beat_address_q.last        <= round_last_q & at_last;
      beat_address_q.final_round <= round_last_q;
      beat_address_q.empty       <= |(cursor_q & empty_word_q);
      beat_address_q.degraded    <= degraded_q;

      // SRAM read edge
      beat_sram_q <= beat_address_q;
      read_sram_q <= b_ren;

      // capture at the macro pins
      beat_capture_q <= beat_sram_q;
      read_capture_q <= read_sram_q;
      for (int c = 0; c < N; c++) begin
        capture_data[c] <= b_dout[32*c +: 32];
      end
    end
  end

  assign b_men = b_ren;

  // ==========================================================================
  // Lane select
  // ==========================================================================

  always_comb begin
    select_data = '0;
    for (int c = 0; c < N; c++) begin
      select_data = select_data | ({32{read_capture_q[c]}} & capture_data[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid_q <= 1'b0;
      select_beat_q  <= '0;
    end else begin
      select_valid_q         <= beat_capture_q.valid;
      select_beat_q.data     <= select_data;
      select_beat_q.last     <= beat_capture_q.last;
      select_beat_q.first    <= beat_capture_q.first;
      select_beat_q.degraded <= beat_capture_q.degraded;
      if (beat_capture_q.empty) begin
        select_beat_q.keep <= 4'b0000;
      end else if (beat_capture_q.final_round) begin
        select_beat_q.keep <= last_keep;
      end else begin
        select_beat_q.keep <= 4'b1111;
      end
    end
  end

  // ==========================================================================
  // Output buffer and stream register
  // ==========================================================================

  // The ready input reaches only the load enables and the buffer pointers
  always_comb begin
    load         = ~m_axis_tvalid | m_axis_tready;
    buffer_empty = buffer_wr_q == buffer_rd_q;
    buffer_head  = buffer_q[buffer_rd_q[2:0]];
    source_valid = ~buffer_empty | select_valid_q;
    source_beat  = buffer_empty ? select_beat_q : buffer_head;
    pop          = load & ~buffer_empty;
    push         = select_valid_q & ~(load & buffer_empty);
    leave        = load & source_valid;
  end

  // An incoming beat is always written at the write pointer, which advances only when it is kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 8; e++) begin
        buffer_q[e] <= '0;
      end
      buffer_wr_q <= '0;
      buffer_rd_q <= '0;
    end else begin
      if (select_valid_q) begin
        buffer_q[buffer_wr_q[2:0]] <= select_beat_q;
      end
      if (push) begin
        buffer_wr_q <= buffer_wr_q + 4'd1;
      end
      if (pop) begin
        buffer_rd_q <= buffer_rd_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid     <= 1'b0;
      m_axis_tdata      <= '0;
      m_axis_tkeep      <= '0;
      m_axis_tlast      <= 1'b0;
      user_q            <= '0;
    end else if (load) begin
      m_axis_tvalid     <= source_valid;
      m_axis_tdata      <= source_beat.data;
      m_axis_tkeep      <= source_beat.keep;
      m_axis_tlast      <= source_beat.last;
      user_q            <= {source_beat.degraded, source_beat.first};
    end
  end

  assign m_axis_tuser = {2'b00, user_q};

  // ==========================================================================
  // Idle
  // ==========================================================================

  assign lanes_settled = ~(|set_q) & (credit_q == '0) & ~m_axis_tvalid & (&(~word_ready & ~head_valid & ~busy_q));

  // The writer drops busy one write edge before its last word shows in wr_ptr, so idle waits for four quiet cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_q <= '0;
      idle    <= 1'b0;
    end else begin
      if (~lanes_settled) begin
        quiet_q <= '0;
      end else if (quiet_q != 2'd3) begin
        quiet_q <= quiet_q + 2'd1;
      end
      idle <= lanes_settled & (quiet_q == 2'd3);
    end
  end

  // ==========================================================================
  // Resynchronization
  // ==========================================================================

  // The frame in drain is finished and every other lane is flushed. Like
  // idle, the flush waits for the last word of a frame to show in wr_ptr.
  assign lanes_flushed = ~(|set_q) & ~(|overrun_q) & (&(~word_ready & ~head_valid & ~busy_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync    <= 1'b0;
      flushed_q <= '0;
    end else begin
      if (~resync | ~lanes_flushed) begin
        flushed_q <= '0;
      end else begin
        flushed_q <= flushed_q + 2'd1;
      end

      if (|overrun_q) begin
        resync <= 1'b1;
      end else if (flushed_q == 2'd3) begin
        resync <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  credit_bound : assert property (@(posedge clk) disable iff (!rst_n) credit_q <= 4'd8);

  buffer_bound : assert property (@(posedge clk) disable iff (!rst_n) (buffer_wr_q - buffer_rd_q) <= 4'd8);

  // a word past a cut is never read from the SRAM
  cut_respected : assert property (@(posedge clk) disable iff (!rst_n) (served & ~empty_word_q & past_cut) == '0);

endmodule
