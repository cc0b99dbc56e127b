// ----------------------------------------------------------------------------
// trofa_fsync_tb.sv  Self-checking testbench of the frame synchronizer
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module trofa_fsync_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int  CARRIERS          = 6;
  localparam real PCLK_NS           = 20.0;
  localparam real SCAN_CLK_NS       = 40.0;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  APB_RESET_CYCLES  = 3;
  localparam int  LATENCY_LIMIT     = 36;
  localparam int  DEFAULT_LENGTH    = 256;
  localparam int  MAX_ERRORS        = 20;
  localparam int  MAX_EXPECTED      = 65536;

  localparam logic [11:0] ADDR_ENABLE     = 12'h000;
  localparam logic [11:0] ADDR_FRAME_LEN  = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD0 = 12'h008;
  localparam logic [11:0] ADDR_THRESHOLD1 = 12'h00C;
  localparam logic [11:0] ADDR_STATUS     = 12'h010;
  localparam logic [11:0] ADDR_COUNT      = 12'h020;

  localparam logic [31:0] THRESHOLD_DEFAULT = 32'h0E0E0E0E;
  localparam logic [31:0] UPPER_FIELDS      = 32'h1F1F1F1F >> (8 * (8 - CARRIERS));
  localparam logic [CARRIERS-1:0] ALL_CARRIERS = '1;

  // ready patterns
  localparam int READY_HIGH     = 0;
  localparam int READY_LOW      = 1;
  localparam int READY_RANDOM   = 2;
  localparam int READY_DROPS    = 3;
  localparam int READY_ONE_IN_N = 4;

  // ==========================================================================
  // Design ports
  // ==========================================================================
  logic                     clk_core = 1'b0;
  logic                     pclk     = 1'b0;
  logic                     scan_clk = 1'b0;
  logic                     rst_n    = 1'b1;
  logic                     presetn  = 1'b1;

  logic [8*CARRIERS-1:0]    car_data  = '0;
  logic [CARRIERS-1:0]      car_valid = '0;

  wire  [31:0]              m_axis_tdata;
  wire  [3:0]               m_axis_tkeep;
  wire                      m_axis_tlast;
  wire  [3:0]               m_axis_tuser;
  wire                      m_axis_tvalid;
  logic                     m_axis_tready = 1'b0;

  logic                     psel    = 1'b0;
  logic                     penable = 1'b0;
  logic                     pwrite  = 1'b0;
  logic [11:0]              paddr   = '0;
  logic [31:0]              pwdata  = '0;
  wire  [31:0]              prdata;
  wire                      pready;
  wire                      pslverr;

  logic                     scan_mode = 1'b0;
  logic                     scan_en   = 1'b0;
  logic [7:0]               scan_in   = '0;
  wire  [7:0]               scan_out;

  trofa_fsync dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .car_data      (car_data),
    .car_valid     (car_valid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  string   test_name = "workload";
  bit      verbose   = 1'b0;
  int      verbose_beats = 0;
  real     core_ns   = 8.3333;
  int      errors    = 0;
  longint  cycle     = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL %s: %s (%0.3f ns, cycle %0d)", test_name, message, $realtime, cycle);
  endfunction

  function automatic void note(string message);
    $display("%s: %s (cycle %0d)", test_name, message, cycle);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Stimulus is driven and outputs are sampled on falling edges, so the
  // design's gated clock branches never race the bench.

  // A stopped clock rests at its held level, as from a clock generator that
  // has not started yet. Toggles stay on the same time grid.
  bit   core_clock_on   = 1'b1;
  bit   apb_clock_on    = 1'b1;
  logic core_clock_held = 1'b0;
  logic apb_clock_held  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_ns));
    forever #(core_ns / 2.0) clk_core = core_clock_on ? ~clk_core : core_clock_held;
  end

  initial begin
    #3.7;
    forever #(PCLK_NS / 2.0) pclk = apb_clock_on ? ~pclk : apb_clock_held;
  end

  initial forever #(SCAN_CLK_NS / 2.0) scan_clk = ~scan_clk;

  always @(posedge clk_core) cycle <= cycle + 1;

  // ==========================================================================
  // Symbol streams
  // ==========================================================================
  function automatic logic [7:0] unique_word(int index);
    case (index)
      0:  return 8'h1A;
      1:  return 8'hCF;
      2:  return 8'hFC;
      3:  return 8'h1D;
      4:  return 8'h35;
      5:  return 8'h2E;
      6:  return 8'hF8;
      7:  return 8'h53;
      8:  return 8'h0B;
      9:  return 8'h6D;
      10: return 8'hA4;
      11: return 8'h97;
      12: return 8'h21;
      13: return 8'hC6;
      14: return 8'h5E;
      default: return 8'h88;
    endcase
  endfunction

  // Frames 256 apart carry one number, and their payload differs
  function automatic logic [7:0] payload_byte(int carrier, int frame, int index);
    if (index == 0) return frame[7:0];
    if (index == 1) return 8'hC0 | carrier[7:0];
    return 8'((carrier * 29 + frame * 71 + index * 17 + (index >> 8) * 3 + (frame >> 8) * 101) & 255);
  endfunction

  function automatic logic [7:0] frame_symbol(int carrier, int frame, int position);
    if (position < 16) return unique_word(position);
    if (position == 16) return frame[7:0];
    return payload_byte(carrier, frame, position - 17);
  endfunction

  function automatic int words_of(int length);
    return (length - 17 + 3) / 4;
  endfunction

  function automatic logic [3:0] last_keep_of(int length);
    int rest = (length - 17) % 4;
    return rest == 0 ? 4'hF : 4'((1 << rest) - 1);
  endfunction

  function automatic logic [31:0] expected_word(int carrier, int frame, int word, int length);
    logic [31:0] value = '0;
    for (int k = 0; k < 4; k++)
      if (4 * word + k <= length - 18)
        value[8*k +: 8] = payload_byte(carrier, frame, 4 * word + k);
    return value;
  endfunction

  // generator settings, written by the test between rising edges
  int      gen_length              = DEFAULT_LENGTH;
  int      gen_spacing_min         = 4;
  int      gen_spacing_max         = 4;
  bit      gen_run      [CARRIERS];
  bit      gen_mute     [CARRIERS];
  int      gen_phase    [CARRIERS];
  int      gen_skew     [CARRIERS];
  longint  gen_position [CARRIERS];
  int      gen_countdown[CARRIERS];
  int      gen_fade     [CARRIERS];
  int      gen_insert   [CARRIERS];
  bit      gen_fn_error [CARRIERS];
  int      gen_uw_armed [CARRIERS];
  int      gen_uw_bad   [CARRIERS];
  int      gen_mute_at  [CARRIERS];
  longint  gen_sent     [CARRIERS];

  // sampling edges per carrier and frame number
  longint  uw_edge      [CARRIERS][256];
  int      uw_offset    [CARRIERS][256];
  longint  first_edge   [CARRIERS][256];
  longint  last_edge    [CARRIERS][256];

  function automatic int stream_frame(int carrier);
    return int'(gen_position[carrier] / gen_length);
  endfunction

  function automatic int stream_offset(int carrier);
    return int'(gen_position[carrier] % gen_length);
  endfunction

  // The newest frame that a carrier has begun to send is the reference for
  // the 8-bit numbers on the stream.
  function automatic int real_frame(int number);
    int newest = 0;
    for (int c = 0; c < CARRIERS; c++)
      if (stream_frame(c) > newest) newest = stream_frame(c);
    return newest - ((newest - number) & 255);
  endfunction

  always @(negedge clk_core) begin
    logic [8*CARRIERS-1:0] data;
    logic [CARRIERS-1:0]   valid;
    data  = car_data;
    valid = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (gen_run[c]) begin
        if (gen_countdown[c] > 1)
          gen_countdown[c]--;
        else begin
          gen_countdown[c] = gen_spacing_min + (gen_spacing_max > gen_spacing_min ?
                             int'($urandom_range(gen_spacing_max - gen_spacing_min)) : 0);
          if (gen_insert[c] > 0) begin
            gen_insert[c]--;
            valid[c] = 1'b1;
            data[8*c +: 8] = 8'($urandom);
            gen_sent[c]++;
          end else begin
            int frame;
            int position;
            frame    = stream_frame(c);
            position = stream_offset(c);
            if (gen_mute_at[c] == position) begin
              gen_mute[c]    = 1'b1;
              gen_mute_at[c] = -1;
            end
            if (gen_fade[c] > 0)
              gen_fade[c]--;
            else if (!gen_mute[c]) begin
              valid[c] = 1'b1;
              data[8*c +: 8] = frame_symbol(c, frame, position);
              if (position == 0) begin
                gen_uw_bad[c]   = gen_uw_armed[c];
                gen_uw_armed[c] = 0;
              end
              if (position < gen_uw_bad[c])
                data[8*c +: 8] = ~data[8*c +: 8];
              if (position == 16 && gen_fn_error[c]) begin
                data[8*c +: 8] = data[8*c +: 8] ^ 8'h40;
                gen_fn_error[c] = 1'b0;
              end
              if (position == 0)
                first_edge[c][frame & 255] = cycle + 1;
              if (position == 15) begin
                uw_edge[c][frame & 255]   = cycle + 1;
                uw_offset[c][frame & 255] = int'(gen_sent[c] % 4);
              end
              if (position == gen_length - 1)
                last_edge[c][frame & 255] = cycle + 1;
              gen_sent[c]++;
            end
            gen_position[c]++;
          end
        end
      end
    end
    car_data  <= data;
    car_valid <= valid;
  end

  // ==========================================================================
  // Stream sink: ready, protocol checker
  // ==========================================================================
  int      ready_mode        = READY_HIGH;
  int      ready_percent     = 70;
  int      ready_period      = 4;
  bit      ready_dropped     = 1'b0;
  longint  ready_low_edge    = -1000000;
  bit      monitor_on        = 1'b0;
  longint  core_release_edge = 0;

  typedef struct {
    logic [31:0] data;
    logic [3:0]  keep;
    logic        last;
    logic [3:0]  user;
    longint      edge_index;
  } beat_t;

  beat_t   held_beat;
  bit      held_valid   = 1'b0;
  bit      was_stalled  = 1'b0;
  beat_t   stalled_beat;
  bit      reset_between = 1'b0;
  longint  transfers    = 0;
  longint  run_of_beats = 0;
  longint  longest_run  = 0;
  longint  last_transfer_edge = -10;
  longint  longest_pause = 0;

  function automatic bit keep_is_legal(logic [3:0] keep);
    return keep inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111};
  endfunction

  always @(negedge rst_n) begin
    reset_between = 1'b1;
    scoreboard_reset();
  end

  always @(posedge rst_n) core_release_edge = cycle;

  always @(negedge clk_core) begin
    bit ready;
    case (ready_mode)
      READY_LOW:      ready = 1'b0;
      READY_RANDOM:   ready = ($urandom_range(99) < ready_percent);
      READY_DROPS:    ready = ready_dropped ? 1'b1 : ($urandom_range(99) >= 100 - ready_percent) ? 1'b1 : 1'b0;
      READY_ONE_IN_N: ready = (cycle % ready_period == 0);
      default:        ready = 1'b1;
    endcase
    ready_dropped = !ready;
    m_axis_tready = ready;
    if (!ready) ready_low_edge = cycle + 1;

    if (monitor_on) begin
      if (!rst_n) begin
        if ({m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata} !== '0)
          fail("stream outputs are not 0 while rst_n is low");
        was_stalled = 1'b0;
      end else if (cycle < core_release_edge + 3) begin
        if (m_axis_tvalid !== 1'b0)
          fail("m_axis_tvalid is not low while the core is in reset");
        was_stalled = 1'b0;
      end else begin
        if ($isunknown({m_axis_tvalid, m_axis_tready}))
          fail("m_axis_tvalid is unknown");
        if (was_stalled && !reset_between) begin
          if (m_axis_tvalid !== 1'b1)
            fail("m_axis_tvalid fell before the beat was taken");
          else if (m_axis_tdata !== stalled_beat.data || m_axis_tkeep !== stalled_beat.keep ||
                   m_axis_tlast !== stalled_beat.last || m_axis_tuser !== stalled_beat.user)
            fail("a stalled beat changed before it was taken");
        end
        if (m_axis_tvalid === 1'b1) begin
          if ($isunknown({m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser}))
            fail("a valid beat has unknown bits");
          if (!keep_is_legal(m_axis_tkeep))
            fail($sformatf("illegal m_axis_tkeep %b", m_axis_tkeep));
          if (m_axis_tuser[3:2] !== 2'b00)
            fail("m_axis_tuser[3:2] is not zero");
        end
        was_stalled = m_axis_tvalid === 1'b1 && !ready;
        stalled_beat.data = m_axis_tdata;
        stalled_beat.keep = m_axis_tkeep;
        stalled_beat.last = m_axis_tlast;
        stalled_beat.user = m_axis_tuser;
        if (m_axis_tvalid === 1'b1 && ready) begin
          held_beat.data       = m_axis_tdata;
          held_beat.keep       = m_axis_tkeep;
          held_beat.last       = m_axis_tlast;
          held_beat.user       = m_axis_tuser;
          held_beat.edge_index = cycle + 1;
          held_valid           = 1'b1;
        end
      end
      reset_between = 1'b0;
    end
  end

  // A beat counts only if rst_n stayed high until the edge that takes it.
  always @(posedge clk_core) begin
    if (held_valid && !reset_between) begin
      transfers++;
      if (last_transfer_edge == held_beat.edge_index - 1) run_of_beats++;
      else run_of_beats = 1;
      if (run_of_beats > longest_run) longest_run = run_of_beats;
      if (held_beat.edge_index - last_transfer_edge > longest_pause)
        longest_pause = held_beat.edge_index - last_transfer_edge;
      last_transfer_edge = held_beat.edge_index;
      scoreboard_beat(held_beat);
    end
    held_valid = 1'b0;
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  int      sb_length      = DEFAULT_LENGTH;
  int      sb_length_alt  = 0;
  logic [CARRIERS-1:0] enable_reg = '0;
  longint  settle_edge    = 0;
  bit      cuts_allowed   = 1'b0;
  logic [CARRIERS-1:0] cut_carriers = '1;
  longint  lenient_edge [CARRIERS];
  int      lenient_first[CARRIERS];
  int      lenient_last [CARRIERS];
  bit      strict_stream  = 1'b0;

  beat_t   frame_beats[$];
  bit      frame_open     = 1'b0;
  longint  frame_start    = 0;

  // results of the frames seen so far
  longint  frames         = 0;
  longint  full_frames    = 0;
  longint  degraded_frames = 0;
  longint  cut_frames     = 0;
  longint  reset_cut_frames = 0;
  bit      have_previous  = 1'b0;
  int      previous_frame = 0;
  int      previous_real  = 0;
  logic [CARRIERS-1:0] previous_mask = '0;
  bit      previous_full  = 1'b0;
  bit      previous_degraded = 1'b0;
  bit      chain_armed    = 1'b0;
  int      last_frame     = 0;
  int      last_real      = 0;
  logic [CARRIERS-1:0] last_mask = '0;
  logic [CARRIERS-1:0] last_cut = '0;
  int      last_cut_at  [CARRIERS];
  bit      last_degraded  = 1'b0;
  bit      last_full      = 1'b0;
  longint  last_first_edge = 0;
  longint  absent       [CARRIERS];
  bit      carrier3_cut_at_5 = 1'b0;
  longint  cut_count    [CARRIERS];
  longint  lone_frames  [CARRIERS];

  // latency
  bit      latency_on     = 1'b0;
  bit      latency_check  = 1'b0;
  int      latency_max    = -1;
  int      latency_min    = 1 << 30;
  int      latency_frames = 0;
  bit [3:0] latency_offsets = '0;
  int      latency_log[$];
  int      latency_by_frame[int];

  // throughput window of consecutive full frames
  bit      window_on      = 1'b0;
  bit      window_open    = 1'b0;
  int      window_first   = 0;
  int      window_count   = 0;
  longint  window_span  [CARRIERS];
  longint  window_start [CARRIERS];

  // expected beats from the reference model
  logic [43:0] expected_beats [MAX_EXPECTED];
  int      expected_count = -1;
  int      expected_seen  = 0;
  bit      expected_on    = 1'b0;
  bit      expected_open  = 1'b0;
  bit      expected_done  = 1'b0;

  function automatic int popcount(logic [CARRIERS-1:0] value);
    int count = 0;
    for (int i = 0; i < CARRIERS; i++) count += value[i];
    return count;
  endfunction

  function automatic int frame_difference(int later, int earlier);
    return int'($signed(8'(later - earlier)));
  endfunction

  function automatic bit lenient(int carrier, longint at);
    return at < lenient_edge[carrier];
  endfunction

  function automatic bit any_lenient(longint at);
    for (int c = 0; c < CARRIERS; c++)
      if (at < lenient_edge[c]) return 1'b1;
    return 1'b0;
  endfunction

  // frames that a carrier wrote from a shifted stream while it kept lock
  function automatic bit lenient_frame(int carrier, int number);
    return number >= lenient_first[carrier] && number <= lenient_last[carrier];
  endfunction

  function automatic bit any_lenient_frame(int number);
    for (int c = 0; c < CARRIERS; c++)
      if (lenient_frame(c, number)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void scoreboard_reset();
    if (frame_open) begin
      reset_cut_frames++;
      void'(check_frame(sb_length, 1'b1, 1'b1));
    end
    frame_beats.delete();
    frame_open    = 1'b0;
    have_previous = 1'b0;
    chain_armed   = 1'b0;
    window_open   = 1'b0;
    if (expected_open && !expected_done) begin
      fail("the core was reset while the expected beats were being compared");
      expected_open = 1'b0;
    end
  endfunction

  function automatic void scoreboard_beat(beat_t beat);
    if (!frame_open) begin
      if (beat.user[0] !== 1'b1) begin
        fail($sformatf("beat %h outside a frame has no m_axis_tuser[0]", beat.data));
        return;
      end
      frame_open  = 1'b1;
      frame_start = beat.edge_index;
    end else if (beat.user[0] === 1'b1)
      fail("m_axis_tuser[0] inside a frame, the previous frame had no m_axis_tlast");
    frame_beats.push_back(beat);
    if (beat.last === 1'b1) begin
      finish_frame();
      frame_beats.delete();
      frame_open = 1'b0;
    end else if (frame_beats.size() > CARRIERS * 1024)
      fail("frame longer than every carrier's 1,020 words");
  endfunction

  // Checks the beats against one frame length. Round 0 holds word 0 of every
  // carrier of the set, whose bytes 0 and 1 name the frame and the carrier.
  // Returns 1 when the beats fit; reports what is wrong only when report is set.
  function automatic bit check_frame(int length, bit report, bit partial);
    int      words     = words_of(length);
    int      count     = frame_beats.size();
    int      lanes;
    int      frame     = -1;
    int      carrier  [CARRIERS];
    int      cut_at   [CARRIERS];
    int      previous  = -1;
    int      unknown   = 0;
    int      number;
    bit      good      = 1'b1;
    logic [CARRIERS-1:0] mask = '0;
    logic [CARRIERS-1:0] cut  = '0;
    longint  at        = frame_beats[0].edge_index;
    bit      degraded  = frame_beats[0].user[1];
    logic [3:0] last_keep = last_keep_of(length);

    if (partial) begin
      lanes = 0;
      for (int s = 0; s < CARRIERS && s < count; s++) begin
        beat_t beat = frame_beats[s];
        if (beat.data[15:11] != 5'b11000 || int'(beat.data[10:8]) <= previous) break;
        if (frame >= 0 && beat.data[7:0] != frame[7:0]) break;
        frame = beat.data[7:0];
        previous = beat.data[10:8];
        lanes++;
      end
      if (lanes == 0) return 1'b1;
      if (lanes < CARRIERS && count > lanes && frame_beats[lanes].keep == 4'h0) return 1'b1;
      frame = -1;
      previous = -1;
    end else begin
      if (count % words != 0 || count / words < 1 || count / words > CARRIERS) begin
        if (report)
          fail($sformatf("frame of %0d beats is not whole rounds of %0d words (L = %0d)", count, words, length));
        return 1'b0;
      end
      lanes = count / words;
    end

    // carriers of the set
    for (int s = 0; s < lanes; s++) begin
      beat_t beat = frame_beats[s];
      carrier[s] = -1;
      cut_at[s]  = words;
      if (beat.keep == 4'h0) begin
        cut_at[s] = 0;
        unknown++;
      end else if (beat.data[15:11] == 5'b11000 && int'(beat.data[10:8]) > previous &&
                   (frame < 0 || beat.data[7:0] == frame[7:0])) begin
        carrier[s] = beat.data[10:8];
        previous   = carrier[s];
        if (frame < 0) frame = beat.data[7:0];
        mask[carrier[s]] = 1'b1;
      end else
        unknown++;
    end
    if (frame < 0) frame = 0;
    number = real_frame(frame);

    // carriers that could not be named
    for (int s = 0; s < lanes; s++) begin
      beat_t beat = frame_beats[s];
      if (carrier[s] >= 0) continue;
      if (beat.keep == 4'h0) begin
        if (!cuts_allowed) begin
          good = 1'b0;
          if (report) fail($sformatf("frame %0d: carrier slot %0d is cut at word 0", frame, s));
        end
      end else if (!any_lenient(at) && !any_lenient_frame(number)) begin
        good = 1'b0;
        if (report)
          fail($sformatf("frame %0d: slot %0d holds %h, not word 0 of a carrier of this frame (order or frame number)",
                         frame, s, beat.data));
      end
    end
    if (!report && !good) return 1'b0;

    // every beat
    for (int j = 0; j < words; j++) begin
      for (int s = 0; s < lanes; s++) begin
        int index = j * lanes + s;
        beat_t beat;
        logic [3:0] keep;
        if (index >= count) break;
        beat = frame_beats[index];
        keep = (j == words - 1) ? last_keep : 4'hF;
        if (beat.user[1] !== degraded) begin
          good = 1'b0;
          if (report) fail($sformatf("frame %0d: m_axis_tuser[1] changes inside the frame", frame));
        end
        if (beat.user[0] !== (index == 0)) begin
          good = 1'b0;
          if (report) fail($sformatf("frame %0d: m_axis_tuser[0] on beat %0d", frame, index));
        end
        if (beat.last !== (index == lanes * words - 1)) begin
          good = 1'b0;
          if (report) fail($sformatf("frame %0d: m_axis_tlast on beat %0d of %0d", frame, index, lanes * words));
        end
        if (j >= cut_at[s] || (beat.keep == 4'h0 && keep != 4'h0)) begin
          if (cut_at[s] > j) cut_at[s] = j;
          if (beat.keep != 4'h0 || beat.data != 32'h0) begin
            good = 1'b0;
            if (report)
              fail($sformatf("frame %0d carrier %0d word %0d: beat after a cut is %h keep %b, not empty",
                             frame, carrier[s], j, beat.data, beat.keep));
          end
          continue;
        end
        if (beat.keep != keep) begin
          good = 1'b0;
          if (report)
            fail($sformatf("frame %0d carrier %0d word %0d: tkeep %b, expected %b", frame, carrier[s], j, beat.keep, keep));
        end
        if (carrier[s] >= 0 && !lenient(carrier[s], at) && !lenient_frame(carrier[s], number)) begin
          logic [31:0] want = expected_word(carrier[s], number, j, length);
          if (beat.data != want) begin
            good = 1'b0;
            if (report)
              fail($sformatf("frame %0d carrier %0d word %0d: tdata %h, expected %h", frame, carrier[s], j, beat.data, want));
          end
        end
      end
    end

    // cut carriers
    for (int s = 0; s < lanes; s++)
      if (cut_at[s] < words) begin
        if (carrier[s] >= 0) cut[carrier[s]] = 1'b1;
        if (!cuts_allowed || (carrier[s] >= 0 && !cut_carriers[carrier[s]])) begin
          good = 1'b0;
          if (report)
            fail($sformatf("frame %0d carrier %0d is cut at word %0d where no cut may occur", frame, carrier[s], cut_at[s]));
        end
      end

    if (report && !partial) begin
      last_frame      = frame;
      last_real       = number;
      last_mask       = mask;
      last_cut        = cut;
      last_degraded   = degraded;
      last_first_edge = at;
      for (int c = 0; c < CARRIERS; c++) last_cut_at[c] = words;
      for (int s = 0; s < lanes; s++)
        if (carrier[s] >= 0) last_cut_at[carrier[s]] = cut_at[s];
      last_full = unknown == 0 && cut == 0 && !degraded && mask == enable_reg;
      if (at >= settle_edge && unknown == 0) begin
        if (degraded !== (popcount(mask) < popcount(enable_reg)))
          fail($sformatf("frame %0d: m_axis_tuser[1] is %b with carriers %b of enabled %b",
                         frame, degraded, mask, enable_reg));
        if ((mask & ~enable_reg) != 0)
          fail($sformatf("frame %0d holds carriers %b that are not enabled (%b)", frame, mask, enable_reg));
      end
    end
    return good;
  endfunction

  function automatic void finish_frame();
    bit fits;
    int length = sb_length;
    fits = check_frame(sb_length, 1'b0, 1'b0);
    if (!fits && sb_length_alt != 0 && check_frame(sb_length_alt, 1'b0, 1'b0))
      length = sb_length_alt;
    void'(check_frame(length, 1'b1, 1'b0));
    frames++;
    if (last_full) full_frames++;
    if (last_degraded) degraded_frames++;
    if (last_cut != 0) cut_frames++;
    if (last_cut[3] && last_cut_at[3] == 5) carrier3_cut_at_5 = 1'b1;
    for (int c = 0; c < CARRIERS; c++) begin
      cut_count[c] += last_cut[c];
      if (last_mask == CARRIERS'(1 << c)) lone_frames[c]++;
    end

    // order
    if (have_previous) begin
      int step = last_real - previous_real;
      if (step <= 0)
        fail($sformatf("frame %0d follows frame %0d", last_frame, previous_frame));
      if (step > 0)
        for (int c = 0; c < CARRIERS; c++)
          if (enable_reg[c])
            absent[c] += (step - 1) + (last_mask[c] ? 0 : 1);
      if (strict_stream && chain_armed && last_first_edge >= settle_edge) begin
        if (step != 1 || !last_full)
          fail($sformatf("frame %0d (carriers %b, cut %b, degraded %b) breaks the bonded sequence after frame %0d",
                         last_frame, last_mask, last_cut, last_degraded, previous_frame));
      end
    end
    if (last_full && last_first_edge >= settle_edge) chain_armed = 1'b1;

    if (verbose)
      note($sformatf("frame %0d at cycle %0d: carriers %b, cut %b, degraded %b, %0d beats", last_frame,
                     last_first_edge, last_mask, last_cut, last_degraded, frame_beats.size()));
    if (verbose_beats > 0) begin
      verbose_beats--;
      for (int i = 0; i < frame_beats.size() && i < 24; i++)
        note($sformatf("  beat %0d: %h keep %b user %b last %b", i, frame_beats[i].data, frame_beats[i].keep,
                       frame_beats[i].user, frame_beats[i].last));
    end
    measure_latency(length);
    track_window(length);
    compare_expected();

    previous_frame = last_frame;
    previous_real  = last_real;
    previous_mask  = last_mask;
    previous_full  = last_full;
    previous_degraded = last_degraded;
    have_previous  = 1'b1;
  endfunction

  // Latency counts from the edge that samples the last UW symbol of the last
  // carrier of the set to the edge that takes the first beat. Frames just after
  // a change of the set wait for a carrier's next frame start and are left out.
  function automatic void measure_latency(int length);
    longint newest = 0;
    int     offset = 0;
    int     value;
    // a carrier may join a degraded stream and hold one release for up to a frame
    if (!latency_on || !have_previous || last_mask == 0 || last_cut != 0 || any_lenient(last_first_edge)) return;
    if (last_degraded || previous_degraded) return;
    if (frame_difference(last_frame, previous_frame) != 1 || previous_mask != last_mask) return;
    for (int c = 0; c < CARRIERS; c++)
      if (last_mask[c]) begin
        longint edge_at = uw_edge[c][last_frame & 255];
        if (edge_at == 0 || edge_at > last_first_edge || last_first_edge - edge_at > 4 * length * 128) return;
        if (edge_at > newest) begin
          newest = edge_at;
          offset = uw_offset[c][last_frame & 255];
        end
      end
    if (ready_low_edge >= newest - 4 * length) return;
    value = int'(last_first_edge - newest);
    latency_frames++;
    latency_offsets[offset] = 1'b1;
    latency_log.push_back(value);
    latency_by_frame[last_frame] = value;
    if (value > latency_max) latency_max = value;
    if (value < latency_min) latency_min = value;
    if (latency_check && value > LATENCY_LIMIT)
      fail($sformatf("frame %0d: latency %0d cycles, limit %0d", last_frame, value, LATENCY_LIMIT));
  endfunction

  // Input span of each carrier over the consecutive full frames, for throughput.
  function automatic void track_window(int length);
    if (!window_on) return;
    if (!last_full || (window_open && frame_difference(last_frame, window_first + window_count - 1) != 1)) begin
      if (window_open && !last_full)
        fail($sformatf("frame %0d is not fully bonded inside the throughput window", last_frame));
      window_open = 1'b0;
      if (!last_full) return;
    end
    if (!window_open) begin
      window_open  = 1'b1;
      window_first = last_frame;
      window_count = 0;
      for (int c = 0; c < CARRIERS; c++) window_start[c] = first_edge[c][last_frame & 255];
    end
    window_count++;
    for (int c = 0; c < CARRIERS; c++)
      window_span[c] = last_edge[c][last_frame & 255] - window_start[c] + 4;
  endfunction

  function automatic logic [43:0] beat_word(beat_t beat);
    return {3'b000, beat.user, beat.last, beat.keep, beat.data};
  endfunction

  function automatic void compare_expected();
    if (!expected_on || expected_done || expected_count <= 0) return;
    if (!expected_open) begin
      if (last_full && last_frame[7:0] == expected_beats[1][7:0] && last_first_edge >= settle_edge)
        expected_open = 1'b1;
      else
        return;
    end
    if (!last_full) begin
      fail($sformatf("frame %0d is not fully bonded while the expected beats are compared", last_frame));
      expected_done = 1'b1;
      return;
    end
    for (int i = 0; i < frame_beats.size() && expected_seen < expected_count; i++) begin
      logic [43:0] want = expected_beats[1 + expected_seen];
      logic [43:0] seen = beat_word(frame_beats[i]);
      if (seen[40:0] !== want[40:0]) begin
        fail($sformatf("expected beat %0d: seen %h, expected %h", expected_seen, seen[40:0], want[40:0]));
        expected_done = 1'b1;
        return;
      end
      expected_seen++;
    end
    if (expected_seen >= expected_count) expected_done = 1'b1;
  endfunction

  task automatic load_expected(string name);
    string path = {"tests/cases/", name, ".hex"};
    int    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("%s is missing, so the beats cannot be compared with the reference model", path));
      return;
    end
    $fclose(file);
    // bits 43:41 are never set in a beat, so they mark lines the file did not fill
    for (int i = 0; i < MAX_EXPECTED; i++) expected_beats[i] = {3'b111, 41'h0};
    $readmemh(path, expected_beats);
    if (expected_beats[0][43:41] != 0 || expected_beats[0] == 0 || expected_beats[0] >= MAX_EXPECTED ||
        expected_beats[int'(expected_beats[0])][43:41] != 0) begin
      fail($sformatf("%s does not hold the number of beats and that many beats", path));
      return;
    end
    expected_count = int'(expected_beats[0]);
    expected_on    = 1'b1;
    note($sformatf("%0d expected beats from %s, from frame %0d", expected_count, path, expected_beats[1][7:0]));
  endtask

  // Starts every running carrier at its skew, with frame 0 at position 0.
  task automatic restart_streams(int length, logic [CARRIERS-1:0] running);
    gen_length    = length;
    have_previous = 1'b0;
    chain_armed   = 1'b0;
    window_open   = 1'b0;
    for (int c = 0; c < CARRIERS; c++) begin
      gen_position[c]  = gen_skew[c];
      gen_countdown[c] = gen_phase[c] + 1;
      gen_run[c]       = running[c];
      gen_mute[c]      = 1'b0;
      gen_fade[c]      = 0;
      gen_insert[c]    = 0;
      gen_fn_error[c]  = 1'b0;
      gen_mute_at[c]   = -1;
      gen_uw_armed[c]  = 0;
      gen_uw_bad[c]    = 0;
      for (int f = 0; f < 256; f++) begin
        uw_edge[c][f]    = 0;
        first_edge[c][f] = 0;
        last_edge[c][f]  = 0;
      end
    end
  endtask

  // ==========================================================================
  // Scenarios of the reference model
  // ==========================================================================
  int      case_length;
  int      case_first_frame;
  int      case_frames;
  int      case_skew [CARRIERS];

  function automatic int find_key(string text, string key);
    string quoted = {"\"", key, "\""};
    for (int i = 0; i + quoted.len() <= text.len(); i++)
      if (text.substr(i, i + quoted.len() - 1) == quoted) return i + quoted.len();
    return -1;
  endfunction

  function automatic int json_number(string text, string key);
    int at = find_key(text, key);
    int value = -1;
    if (at < 0) return -1;
    while (at < text.len() && text.getc(at) != ":") at++;
    if ($sscanf(text.substr(at + 1, text.len() - 1), "%d", value) != 1) return -1;
    return value;
  endfunction

  function automatic string read_text(string path);
    string text = "";
    string line;
    int    file = $fopen(path, "r");
    if (file == 0) return "";
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      text = {text, line};
    end
    $fclose(file);
    return text;
  endfunction

  // Integers of the array under key, nested brackets flattened
  function automatic void json_array(string text, string key, ref int values[$]);
    int at = find_key(text, key);
    int depth = 0;
    values.delete();
    if (at < 0) return;
    while (at < text.len() && text.getc(at) != "[") at++;
    for (; at < text.len(); at++) begin
      byte letter = text.getc(at);
      if (letter == "[") depth++;
      else if (letter == "]") begin
        depth--;
        if (depth == 0) return;
      end else if (letter inside {["0":"9"], "-"}) begin
        int value;
        void'($sscanf(text.substr(at, text.len() - 1), "%d", value));
        values.push_back(value);
        while (at + 1 < text.len() && text.getc(at + 1) inside {["0":"9"]}) at++;
      end
    end
  endfunction

  // Takes L, first frame, frame count and skews from tests/cases/NAME.json. A
  // skew there delays a carrier, and the most delayed carrier starts on a UW.
  task automatic load_scenario(string name);
    string path = {"tests/cases/", name, ".json"};
    string text = read_text(path);
    int    skews[$];
    int    latest = 0;
    if (text == "") begin
      fail($sformatf("%s is missing", path));
      return;
    end
    case_length      = json_number(text, "frame_length");
    case_first_frame = json_number(text, "first_frame");
    case_frames      = json_number(text, "frames");
    json_array(text, "skew", skews);
    if (json_number(text, "carriers") != CARRIERS)
      fail($sformatf("%s is not written for %0d carriers", path, CARRIERS));
    if (case_length < 64 || case_first_frame < 0 || case_frames < 1 || skews.size() != CARRIERS ||
        json_number(text, "start_frame") != 0) begin
      fail($sformatf("%s does not give frame_length, first_frame, frames, start_frame 0 and a skew per carrier", path));
      case_length = DEFAULT_LENGTH;
      skews = '{CARRIERS{0}};
    end
    foreach (skews[c]) begin
      case_skew[c] = skews[c];
      if (skews[c] > latest) latest = skews[c];
    end
    for (int c = 0; c < CARRIERS; c++) begin
      gen_skew[c]  = latest - case_skew[c];
      gen_phase[c] = 0;
    end
    note($sformatf("scenario %s: L = %0d, frames %0d to %0d", name, case_length, case_first_frame,
                   case_first_frame + case_frames - 1));
  endtask

  // Directed case of the divided clocks' phase. L, the edge of the first
  // symbols, skews and phases come from NAME.json, and one row per checked
  // frame from NAME.hex: kind (0 steady, 1 stop), carrier, frame, the edge of
  // the symbol that sets the first beat, and the first beat's edge. Edges
  // count from the first clk_core edge that samples rst_n high, edge 1.
  localparam int PHASE_ROWS = 16;
  int      phase_length;
  int      phase_first_edge;
  int      phase_count = 0;
  longint  phase_rows [PHASE_ROWS][5];

  task automatic load_phase_case(string name);
    string       path = {"tests/cases/", name, ".json"};
    string       text = read_text(path);
    int          skews[$];
    int          phases[$];
    int          latest = 0;
    logic [31:0] words [1 + 5 * PHASE_ROWS];
    if (text == "") begin
      fail($sformatf("%s is missing", path));
      return;
    end
    phase_length     = json_number(text, "frame_length");
    phase_first_edge = json_number(text, "first_symbol_edge");
    json_array(text, "skew", skews);
    json_array(text, "phase", phases);
    if (json_number(text, "carriers") != CARRIERS || skews.size() != CARRIERS || phases.size() != CARRIERS ||
        phase_length < 64 || phase_first_edge < 1) begin
      fail($sformatf("%s does not give carriers, frame_length, first_symbol_edge, a skew and a phase per carrier", path));
      return;
    end
    foreach (skews[c]) if (skews[c] > latest) latest = skews[c];
    for (int c = 0; c < CARRIERS; c++) begin
      gen_skew[c]  = latest - skews[c];
      gen_phase[c] = phases[c];
    end

    path = {"tests/cases/", name, ".hex"};
    if (read_text(path) == "") begin
      fail($sformatf("%s is missing, so the edges cannot be compared with the reference model", path));
      return;
    end
    for (int i = 0; i < $size(words); i++) words[i] = '1;
    $readmemh(path, words);
    phase_count = int'(words[0]);
    if (phase_count < 1 || phase_count > PHASE_ROWS || words[5 * phase_count] === '1) begin
      fail($sformatf("%s does not hold the number of rows and five words for each", path));
      phase_count = 0;
      return;
    end
    for (int k = 0; k < phase_count; k++)
      for (int i = 0; i < 5; i++) phase_rows[k][i] = longint'(words[1 + 5 * k + i]);
    note($sformatf("case %s: L = %0d, %0d frames checked", name, phase_length, phase_count));
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================
  real     apb_free_at   = -1.0;
  real     apb_reset_end = 0.0;

  always @(posedge presetn) apb_reset_end = $realtime;

  // prdata and pslverr are 0 outside an access phase; pready is low in reset
  // and rises at the third pclk edge after presetn
  int apb_edges_after_reset = 100;

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) apb_edges_after_reset = 0;
    else if (apb_edges_after_reset < 100) apb_edges_after_reset++;
  end

  always @(negedge pclk) begin
    #(PCLK_NS / 4.0);
    if (monitor_on) begin
      if (!presetn || apb_edges_after_reset < 3) begin
        if (pready !== 1'b0)
          fail($sformatf("pready is high %0d pclk edges after presetn", apb_edges_after_reset));
      end else if (pready !== 1'b1)
        fail($sformatf("pready is low %0d pclk edges after presetn", apb_edges_after_reset));
      if (!(psel && penable) && (prdata !== 32'h0 || pslverr !== 1'b0))
        fail($sformatf("prdata %h or pslverr %b outside an access phase", prdata, pslverr));
    end
  end

  // Setup on a falling pclk edge, access on the next; outputs are sampled a
  // quarter period before the rising edge that ends the access.
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waits = 0;
    if ($realtime != apb_free_at) @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? wdata : 32'($urandom);
    @(negedge pclk);
    penable = 1'b1;
    forever begin
      #(PCLK_NS / 4.0);
      if (pready === 1'b1) break;
      if (presetn && $realtime - apb_reset_end > 6 * PCLK_NS)
        fail($sformatf("pready low outside reset, address %h", address));
      waits++;
      if (waits > 12) begin
        fail($sformatf("APB access to %h never completes", address));
        break;
      end
      @(negedge pclk);
    end
    rdata = prdata;
    error = pslverr;
    if ($isunknown(pslverr) || (!write && $isunknown(prdata)))
      fail($sformatf("unknown prdata or pslverr, address %h", address));
    @(negedge pclk);
    psel        = 1'b0;
    penable     = 1'b0;
    apb_free_at = $realtime;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== expect_error)
      fail($sformatf("write %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
    if (!error) begin
      if (address == ADDR_ENABLE) enable_reg = data[CARRIERS-1:0];
      if (address == ADDR_ENABLE || address == ADDR_FRAME_LEN) settle_edge = cycle + 400;
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== expect_error)
      fail($sformatf("read of %h: pslverr %b, expected %b", address, error, expect_error));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] want, logic [31:0] care = 32'hFFFF_FFFF);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & care) !== (want & care))
      fail($sformatf("register %h reads %h, expected %h", address, data, want));
  endtask

  task automatic read_counts(output int slips[CARRIERS], output int drops[CARRIERS]);
    logic [31:0] data;
    for (int c = 0; c < CARRIERS; c++) begin
      apb_read(ADDR_COUNT + 12'(4 * c), data);
      slips[c] = data[15:0];
      drops[c] = data[31:16];
    end
  endtask

  task automatic clear_counts();
    for (int c = 0; c < CARRIERS; c++) apb_write(ADDR_COUNT + 12'(4 * c), 32'h0);
  endtask

  task automatic expect_counts(int slips_min[CARRIERS], int slips_max[CARRIERS],
                               int drops_min[CARRIERS], int drops_max[CARRIERS]);
    int slips[CARRIERS];
    int drops[CARRIERS];
    read_counts(slips, drops);
    for (int c = 0; c < CARRIERS; c++) begin
      if (slips[c] < slips_min[c] || slips[c] > slips_max[c])
        fail($sformatf("carrier %0d counts %0d slips, expected %0d to %0d", c, slips[c], slips_min[c], slips_max[c]));
      if (drops[c] < drops_min[c] || drops[c] > drops_max[c])
        fail($sformatf("carrier %0d counts %0d drops, expected %0d to %0d", c, drops[c], drops_min[c], drops_max[c]));
    end
  endtask

  task automatic expect_no_counts();
    int none[CARRIERS];
    for (int c = 0; c < CARRIERS; c++) none[c] = 0;
    expect_counts(none, none, none, none);
  endtask

  // ==========================================================================
  // Test steps
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic int frame_cycles(int length);
    return 4 * length;
  endfunction

  // A simulated clear acts on the falling edge of its reset net. A reset
  // synchronizer that starts low gives its flops none, and the divided-clock
  // flops get no clock edge in reset, so they would keep their start state.
  // The resets are therefore asserted before the first clock edge, released
  // for two edges of their clocks, which raise both synchronizers, and
  // asserted again before a third edge.
  task automatic assert_resets(bit stop_clocks);
    #1.0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    fork
      begin
        @(negedge clk_core);
        rst_n = 1'b1;
        repeat (2) @(posedge clk_core);
        core_clock_on = !stop_clocks;
        #(core_ns / 4.0);
        rst_n = 1'b0;
      end
      begin
        @(negedge pclk);
        presetn = 1'b1;
        repeat (2) @(posedge pclk);
        apb_clock_on = !stop_clocks;
        #(PCLK_NS / 4.0);
        presetn = 1'b0;
      end
    join
  endtask

  // Both resets, then monitors on
  task automatic power_up(int core_cycles = 12, int apb_cycles = 4);
    assert_resets(1'b0);
    fork
      begin
        #(apb_cycles * PCLK_NS);
        presetn = 1'b1;
      end
      begin
        #(core_cycles * core_ns);
        rst_n = 1'b1;
      end
    join
    monitor_on = 1'b1;
    wait_cycles(4);
  endtask

  task automatic configure(int length, logic [CARRIERS-1:0] enable);
    if (length != DEFAULT_LENGTH) apb_write(ADDR_FRAME_LEN, 32'(length));
    apb_write(ADDR_ENABLE, {24'h0, enable});
    sb_length = length;
  endtask

  task automatic set_skews(int skews[CARRIERS]);
    gen_skew = skews;
  endtask

  task automatic set_phases(int phases[CARRIERS]);
    gen_phase = phases;
  endtask

  // Waits for count new fully bonded frames in a row.
  task automatic wait_full(int count, longint timeout, string what);
    longint deadline = cycle + timeout;
    longint seen = frames;
    int     run  = 0;
    while (run < count) begin
      @(posedge clk_core);
      if (frames != seen) begin
        seen = frames;
        run  = (last_full && last_first_edge >= settle_edge) ? run + 1 : 0;
      end
      if (cycle > deadline) begin
        logic [31:0] status;
        apb_read(ADDR_STATUS, status);
        fail($sformatf("%s: no %0d fully bonded frames within %0d cycles (%0d frames, last %0d carriers %b cut %b, STATUS %h)",
                       what, count, timeout, frames, last_frame, last_mask, last_cut, status));
        return;
      end
    end
  endtask

  task automatic wait_frames(int count, longint timeout, string what);
    longint deadline = cycle + timeout;
    longint target = frames + count;
    while (frames < target) begin
      @(posedge clk_core);
      if (cycle > deadline) begin
        fail($sformatf("%s: no %0d frames within %0d cycles", what, count, timeout));
        return;
      end
    end
  endtask

  task automatic wait_frame_start();
    do @(negedge clk_core); while (!(m_axis_tvalid === 1'b1 && m_axis_tuser[0] === 1'b1));
  endtask

  task automatic wait_lock(logic [CARRIERS-1:0] want, longint timeout, string what);
    longint deadline = cycle + timeout;
    logic [31:0] status;
    forever begin
      apb_read(ADDR_STATUS, status);
      if (status[CARRIERS-1:0] == want) return;
      if (cycle > deadline) begin
        fail($sformatf("%s: STATUS lock bits %b, expected %b", what, status[CARRIERS-1:0], want));
        return;
      end
      wait_cycles(64);
    end
  endtask

  task automatic wait_config_idle();
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      apb_read(ADDR_STATUS, status);
      if (!status[16]) return;
    end
    fail("STATUS reports a configuration update that never ends");
  endtask

  // A packet that has started must end; the stream may not hang.
  task automatic expect_frame_end(longint timeout, string what);
    longint deadline = cycle + timeout;
    while (frame_open) begin
      @(posedge clk_core);
      if (cycle > deadline) begin
        fail($sformatf("%s: frame %0d started at cycle %0d has no m_axis_tlast", what, last_frame, frame_start));
        return;
      end
    end
  endtask

  task automatic pulse_core_reset(real delay_ns, int cycles = CORE_RESET_CYCLES);
    #(delay_ns);
    rst_n = 1'b0;
    #0.01;
    if ({m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata} !== '0)
      fail("stream outputs did not clear with rst_n");
    #(cycles * core_ns - 0.01);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(int cycles = APB_RESET_CYCLES);
    presetn = 1'b0;
    #0.01;
    if (pready !== 1'b0) fail("pready is not low in reset");
    #(cycles * PCLK_NS - 0.01);
    presetn = 1'b1;
  endtask

  task automatic print_latency(string label);
    if (latency_frames == 0) begin
      fail($sformatf("%s: no frame was measured for latency", label));
      return;
    end
    note($sformatf("%s latency over %0d frames: %0d to %0d cycles", label, latency_frames, latency_min, latency_max));
  endtask

  task automatic print_summary();
    note($sformatf("%0d frames (%0d fully bonded, %0d degraded, %0d cut, %0d cut by reset), %0d beats, longest run %0d",
                   frames, full_frames, degraded_frames, cut_frames, reset_cut_frames, transfers, longest_run));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // ---------------------------------------------------------------- workload
  task automatic test_workload();
    real mbps = 0.0;
    load_scenario("workload");
    load_expected("workload");
    power_up();
    configure(case_length, ALL_CARRIERS);
    restart_streams(case_length, ALL_CARRIERS);
    latency_on    = 1'b1;
    window_on     = 1'b1;
    strict_stream = 1'b1;
    wait_full(1, 12 * frame_cycles(case_length), "start-up");
    wait_full(12, 16 * frame_cycles(case_length), "sustained traffic");
    if (expected_on)
      while (!expected_done && cycle < 40000) @(posedge clk_core);
    if (expected_on && !expected_done)
      fail($sformatf("only %0d of %0d expected beats were seen", expected_seen, expected_count));
    expect_no_counts();
    if (window_count < 10)
      fail($sformatf("only %0d consecutive fully bonded frames for the throughput figure", window_count));
    for (int c = 0; c < CARRIERS; c++)
      mbps += real'(window_count) * real'(case_length) * 8.0 / (real'(window_span[c]) * core_ns) * 1000.0;
    print_latency("workload");
    print_summary();
    note($sformatf("throughput over frames %0d to %0d", window_first, window_first + window_count - 1));
    if (window_count > 0 && latency_max >= 0) begin
      $display("FIGURE carriers %0d", CARRIERS);
      $display("FIGURE throughput_mbps %0.1f", mbps);
      $display("FIGURE latency_cycles %0d", latency_max);
    end
  endtask

  // ----------------------------------------------------------------- latency
  task automatic test_latency();
    // carrier 0 is last; L = 257 steps the UW offset every frame
    load_scenario("latency");
    load_expected("latency");
    if (case_length != 257) fail("the latency scenario is not at L = 257");
    power_up();
    configure(257, ALL_CARRIERS);
    restart_streams(257, ALL_CARRIERS);
    latency_on    = 1'b1;
    latency_check = 1'b1;
    strict_stream = 1'b1;
    wait_full(1, 12 * frame_cycles(257), "L = 257 start-up");
    wait_full(10, 12 * frame_cycles(257), "L = 257 frames");
    while (!expected_done && expected_on && cycle < 60000) @(posedge clk_core);
    if (expected_on && !expected_done)
      fail($sformatf("only %0d of %0d expected beats were seen", expected_seen, expected_count));
    expected_on = 1'b0;
    print_latency("L = 257");
    if (latency_frames < 8)
      fail($sformatf("only %0d frames measured at L = 257", latency_frames));
    if (latency_offsets != 4'hF)
      fail($sformatf("carrier 0's UW took only the offsets %b in its packer words", latency_offsets));

    // longer frames, carrier 0 still last
    set_skews('{0, 9, 3, 14, 27, 40});
    set_phases('{0, 0, 2, 1, 3, 1});
    apb_write(ADDR_ENABLE, 32'h0);
    wait_cycles(2000);
    apb_write(ADDR_FRAME_LEN, 32'd1024);
    sb_length = 1024;
    restart_streams(1024, ALL_CARRIERS);
    latency_frames = 0;
    apb_write(ADDR_ENABLE, {24'h0, ALL_CARRIERS});
    wait_full(1, 7 * frame_cycles(1024), "L = 1024 start-up");
    wait_full(3, 5 * frame_cycles(1024), "L = 1024 frames");
    print_latency("L = 1024");
    expect_no_counts();
    print_summary();
    if (latency_max >= 0) $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // ------------------------------------------------------------ backpressure
  task automatic test_backpressure();
    power_up();
    set_skews('{0, 60, 12, 95, 31, 77});
    set_phases('{1, 2, 3, 0, 0, 1});
    configure(256, ALL_CARRIERS);
    restart_streams(256, ALL_CARRIERS);
    strict_stream = 1'b1;
    wait_full(1, 12 * frame_cycles(256), "start-up");

    // one-cycle drops
    ready_mode    = READY_DROPS;
    ready_percent = 65;
    wait_full(3, 6 * frame_cycles(256), "ready with one-cycle drops");

    // random ready
    ready_mode    = READY_RANDOM;
    ready_percent = 60;
    wait_full(3, 6 * frame_cycles(256), "random ready");

    // a long stall, then one beat in every cycle
    ready_mode = READY_HIGH;
    wait_frame_start();
    ready_mode = READY_LOW;
    wait_cycles(600);
    longest_run = 0;
    ready_mode = READY_HIGH;
    wait_cycles(260);
    if (longest_run < 240)
      fail($sformatf("after a stall, only %0d beats were taken on consecutive cycles", longest_run));
    note($sformatf("after the stall %0d beats in a row", longest_run));
    wait_full(3, 6 * frame_cycles(256), "after the stall");
    expect_no_counts();
    print_summary();
  endtask

  // ---------------------------------------------------------------- overflow
  // Every frame that a carrier misses in the window, whether no carrier sent
  // it or the carrier was left out, and every frame cut short, is one drop.
  // With rise_at set, ready rises when carrier 0 sends that frame position.
  task automatic overflow_stall(string label, int pattern = READY_LOW, int stall_cycles = 12000,
                                logic [CARRIERS-1:0] must_drop = ALL_CARRIERS, int rise_at = -1);
    int slips[CARRIERS];
    int drops[CARRIERS];
    longint absent_before[CARRIERS];
    longint cuts_before[CARRIERS];
    longint deadline;
    clear_counts();
    for (int c = 0; c < CARRIERS; c++) begin
      absent_before[c] = absent[c];
      cuts_before[c]   = cut_count[c];
    end
    strict_stream = 1'b0;
    ready_mode = pattern;
    wait_cycles(stall_cycles);
    if (rise_at >= 0)
      while (stream_offset(0) != rise_at) @(posedge clk_core);
    ready_mode = READY_HIGH;
    wait_full(3, 80 * frame_cycles(gen_length), {label, ", recovery"});

    // A leading carrier drops frames that are released long after the stall,
    // so the counts are compared once the stream has passed every frame that
    // any carrier held when they last changed.
    read_counts(slips, drops);
    for (int round = 0; round < 4; round++) begin
      int settled[CARRIERS];
      int target = 0;
      for (int c = 0; c < CARRIERS; c++)
        if (stream_frame(c) > target) target = stream_frame(c);
      target++;
      deadline = cycle + 80 * frame_cycles(gen_length);
      while (!(frame_difference(last_frame, target) >= 0 && last_full)) begin
        @(posedge clk_core);
        if (cycle > deadline) begin
          fail($sformatf("%s: the stream did not pass frame %0d in full", label, target & 255));
          break;
        end
      end
      settled = drops;
      read_counts(slips, drops);
      if (settled == drops) break;
    end
    for (int c = 0; c < CARRIERS; c++) begin
      longint missed = absent[c] - absent_before[c] + cut_count[c] - cuts_before[c];
      if (drops[c] == 0 && must_drop[c])
        fail($sformatf("%s: carrier %0d counts no drop", label, c));
      if (drops[c] != missed)
        fail($sformatf("%s: carrier %0d counts %0d drops, but %0d of its frames were missing or cut", label, c, drops[c], missed));
      if (slips[c] != 0)
        fail($sformatf("%s: carrier %0d counts %0d slips", label, c, slips[c]));
    end
    begin
      string list = "";
      for (int c = 0; c < CARRIERS; c++) list = {list, $sformatf(" %0d", drops[c])};
      note($sformatf("%s: drops%s", label, list));
    end
    strict_stream = 1'b1;
  endtask

  task automatic test_overflow();
    power_up();
    cuts_allowed = 1'b1;

    // zero skew; the aligner chases every carrier's newest word
    set_skews('{0, 0, 0, 0, 0, 0});
    set_phases('{0, 0, 0, 0, 0, 0});
    configure(256, ALL_CARRIERS);
    restart_streams(256, ALL_CARRIERS);
    strict_stream = 1'b1;
    wait_full(3, 12 * frame_cycles(256), "zero skew");
    overflow_stall("zero skew", READY_LOW, int'(100000.0 / core_ns));

    // carrier 5 leads by 1,500 symbols, L = 1041: no frame may be dropped
    apb_write(ADDR_ENABLE, 32'h0);
    wait_cycles(2000);
    apb_write(ADDR_FRAME_LEN, 32'd1041);
    sb_length = 1041;
    set_skews('{0, 4, 9, 2, 11, 1500});
    set_phases('{0, 1, 2, 3, 0, 1});
    restart_streams(1041, ALL_CARRIERS);
    apb_write(ADDR_ENABLE, {24'h0, ALL_CARRIERS});
    wait_full(1, 7 * frame_cycles(1041), "1,500 symbols of skew");
    clear_counts();
    wait_full(3, 5 * frame_cycles(1041), "1,500 symbols of skew, ready high");
    expect_no_counts();

    overflow_stall("1,500 symbols of skew", READY_LOW, int'(100000.0 / core_ns));

    // Carrier 1 trails the others by 32 symbols at L = 64. Ready rises after
    // the others' payload start and 24 symbols before carrier 1's, so once
    // every carrier has dropped the candidate, carrier 1 alone holds the
    // oldest head frame, and that frame leaves with carrier 1 alone.
    apb_write(ADDR_ENABLE, 32'h0);
    wait_cycles(2000);
    apb_write(ADDR_FRAME_LEN, 32'd64);
    sb_length = 64;
    set_skews('{32, 0, 32, 32, 32, 32});
    set_phases('{0, 1, 2, 3, 0, 1});
    restart_streams(64, ALL_CARRIERS);
    apb_write(ADDR_ENABLE, {24'h0, ALL_CARRIERS});
    wait_full(3, 16 * frame_cycles(64), "carrier 1 behind");
    begin
      longint lone_before = lone_frames[1];
      overflow_stall("carrier 1 behind", READY_LOW, 14000, ALL_CARRIERS, 17 + 8);
      if (lone_frames[1] != lone_before + 1)
        fail($sformatf("%0d frames left with carrier 1 alone after the stall, expected one",
                       lone_frames[1] - lone_before));
    end
    print_summary();
  endtask

  // ------------------------------------------------------------------ errors
  task automatic test_errors();
    int slips_min[CARRIERS];
    int slips_max[CARRIERS];
    int drops_min[CARRIERS];
    int drops_max[CARRIERS];
    logic [31:0] status;
    logic [31:0] count;
    int frame;
    power_up();
    set_skews('{2, 7, 21, 13, 30, 17});
    set_phases('{2, 1, 2, 3, 1, 3});
    configure(64, ALL_CARRIERS);
    restart_streams(64, ALL_CARRIERS);
    latency_on    = 1'b1;
    strict_stream = 1'b1;
    wait_full(3, 16 * frame_cycles(64), "start-up");
    clear_counts();
    for (int c = 0; c < CARRIERS; c++) begin
      slips_min[c] = 0;
      slips_max[c] = 0;
      drops_min[c] = 0;
      drops_max[c] = 0;
    end

    // frame number symbol in error: one miss, data untouched
    gen_fn_error[1] = 1'b1;
    wait_full(4, 8 * frame_cycles(64), "frame number error");
    slips_min[1] = 1;
    slips_max[1] = 1;
    expect_counts(slips_min, slips_max, drops_min, drops_max);

    // one symbol lost, one symbol inserted: four misses, then a new lock
    strict_stream = 1'b0;
    lenient_edge[2] = cycle + 12 * frame_cycles(64);
    gen_fade[2] = 1;
    wait_cycles(9 * frame_cycles(64));
    wait_full(3, 16 * frame_cycles(64), "after a lost symbol");
    slips_min[2] = 4;
    slips_max[2] = 4;
    lenient_edge[4] = cycle + 12 * frame_cycles(64);
    gen_insert[4] = 1;
    wait_cycles(9 * frame_cycles(64));
    wait_full(3, 16 * frame_cycles(64), "after an inserted symbol");
    slips_min[4] = 4;
    slips_max[4] = 4;
    expect_counts(slips_min, slips_max, drops_min, drops_max);

    // 64 symbols lost in one frame period: the next UW is a hit one frame
    // later, so only the frame number shows the slip
    lenient_edge[5] = cycle + 12 * frame_cycles(64);
    while (stream_offset(5) != 20) @(posedge clk_core);
    gen_fade[5] = 32;
    wait_cycles(4 * 32 + 4 * 10);
    gen_fade[5] = 32;
    wait_cycles(9 * frame_cycles(64));
    wait_full(3, 16 * frame_cycles(64), "after 64 lost symbols");
    slips_min[5] = 4;
    slips_max[5] = 4;
    expect_counts(slips_min, slips_max, drops_min, drops_max);

    // Carrier 5 loses three symbols twice. The second new lock reaches the
    // write stage at the old schedule's frame start, where only the new lock
    // may count. Frames written from the shifted stream before each loss of
    // lock are not checked.
    for (int loss = 0; loss < 2; loss++) begin
      while (stream_offset(5) != 20) @(posedge clk_core);
      lenient_first[5] = stream_frame(5);
      lenient_last[5]  = stream_frame(5) + 6;
      gen_fade[5] = 3;
      wait_cycles(12 * frame_cycles(64));
      wait_full(3, 16 * frame_cycles(64), "after three lost symbols");
    end
    slips_min[5] = 12;
    slips_max[5] = 12;
    expect_counts(slips_min, slips_max, drops_min, drops_max);

    // UW symbols in error against the threshold: 14 of 16 is a hit, 13 a
    // miss, and at a threshold of 16 one wrong symbol is a miss
    strict_stream = 1'b1;
    gen_uw_armed[4] = 2;
    wait_cycles(3 * frame_cycles(64));
    gen_uw_armed[4] = 3;
    wait_cycles(3 * frame_cycles(64));
    apb_write(ADDR_THRESHOLD1, 32'h0E0E0E10);
    wait_cycles(frame_cycles(64));
    gen_uw_armed[4] = 1;
    wait_cycles(3 * frame_cycles(64));
    apb_write(ADDR_THRESHOLD1, THRESHOLD_DEFAULT);
    wait_full(2, 8 * frame_cycles(64), "after UW errors");
    slips_min[4] = 6;
    slips_max[4] = 6;
    expect_counts(slips_min, slips_max, drops_min, drops_max);
    strict_stream = 1'b0;

    // carrier 3 silent from payload symbol 20 for several frames
    cuts_allowed = 1'b1;
    cut_carriers = CARRIERS'(1 << 3);
    frame = stream_frame(3) + (stream_offset(3) < 17 + 20 ? 0 : 1);
    gen_mute_at[3] = 17 + 20;
    while (!gen_mute[3]) @(posedge clk_core);
    wait_cycles(6 * frame_cycles(64));
    apb_read(ADDR_COUNT + 12'hC, count);
    if (count[31:16] != 1)
      fail($sformatf("carrier 3 counts %0d drops after its frame was cut by the symbol timeout, expected one", count[31:16]));
    apb_read(ADDR_STATUS, status);
    if (status[CARRIERS-1:0] != (ALL_CARRIERS & ~CARRIERS'(1 << 3)))
      fail($sformatf("STATUS lock bits %b while carrier 3 is silent", status[CARRIERS-1:0]));
    if (degraded_frames < 2)
      fail("the stream did not go on degraded while carrier 3 was silent");
    if (!carrier3_cut_at_5)
      fail($sformatf("no frame ended carrier 3 with empty words after its 5 written words (frame %0d)", frame & 255));
    gen_mute[3] = 1'b0;
    wait_full(3, 16 * frame_cycles(64), "after carrier 3 returns");
    slips_min[3] = 1;
    slips_max[3] = 1;
    drops_min[3] = 1;
    drops_max[3] = 1;
    expect_counts(slips_min, slips_max, drops_min, drops_max);

    // a clear reaches its own counter only
    for (int c = 0; c < CARRIERS; c++) begin
      apb_write(ADDR_COUNT + 12'(4 * c), 32'h0);
      slips_min[c] = 0;
      slips_max[c] = 0;
      drops_min[c] = 0;
      drops_max[c] = 0;
      expect_counts(slips_min, slips_max, drops_min, drops_max);
    end
    print_summary();
    if (latency_max >= 0) $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // ------------------------------------------------------------------ enable
  task automatic test_enable();
    int offsets[$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15,
                       23, 37, 52, 68, 85, 103, 122, 142, 163, 185};
    logic [31:0] data;
    power_up();
    set_skews('{0, 5, 11, 3, 17, 2});
    set_phases('{0, 1, 2, 3, 0, 2});
    configure(64, ALL_CARRIERS);
    restart_streams(64, ALL_CARRIERS);
    latency_on = 1'b1;
    wait_full(3, 16 * frame_cycles(64), "start-up");

    // frame length locked while a carrier is enabled
    apb_write(ADDR_FRAME_LEN, 32'd100, 1'b1);
    apb_expect(ADDR_FRAME_LEN, 32'd64);

    // carrier 5 disabled at each offset from a frame's first beat
    foreach (offsets[i]) begin
      wait_frame_start();
      wait_cycles(offsets[i]);
      apb_write(ADDR_ENABLE, 32'(ALL_CARRIERS & ~CARRIERS'(1 << 5)));
      wait_frames(2, 6 * frame_cycles(64), "carrier 5 disabled");
      wait_full(1, 8 * frame_cycles(64), "carrier 5 disabled");
      if (last_mask[5]) fail("carrier 5 is still bonded after it was disabled");
      apb_write(ADDR_ENABLE, {24'h0, ALL_CARRIERS});
      wait_full(1, 8 * frame_cycles(64), "carrier 5 enabled again");
    end

    // Carrier 5 disabled for a few cycles between the end of a drain and its
    // next frame start. Its lane is flushed, but its write stage never sees
    // the change, so the next frame follows without a START record.
    for (int position = 5; position < 12; position += 2) begin
      while (stream_offset(5) != position) @(posedge clk_core);
      apb_write(ADDR_ENABLE, 32'(ALL_CARRIERS & ~CARRIERS'(1 << 5)));
      apb_write(ADDR_ENABLE, {24'h0, ALL_CARRIERS});
      wait_full(2, 8 * frame_cycles(64), "carrier 5 disabled for a few cycles");
    end
    expect_no_counts();

    // presetn in the middle of a frame: the default length must wait
    wait_frame_start();
    wait_cycles(40);
    pulse_apb_reset();
    enable_reg  = '0;
    settle_edge = cycle + 3000;
    expect_frame_end(8 * frame_cycles(64), "presetn during a frame");
    wait_config_idle();
    apb_expect(ADDR_FRAME_LEN, 32'd256);
    apb_expect(ADDR_ENABLE, 32'd0);
    wait_cycles(1000);
    begin
      longint frames_before = frames;
      wait_cycles(4 * frame_cycles(64));
      if (frames != frames_before) fail("frames are still released with every carrier disabled");
    end
    configure(64, ALL_CARRIERS);
    wait_full(3, 20 * frame_cycles(64), "after presetn");

    // software disables and writes a new length at once
    wait_frame_start();
    wait_cycles(30);
    apb_write(ADDR_ENABLE, 32'h0);
    apb_write(ADDR_FRAME_LEN, 32'd80);
    sb_length_alt = 80;
    expect_frame_end(8 * frame_cycles(64), "length written at once after disable");
    wait_cycles(2 * frame_cycles(64));
    sb_length = 80;
    sb_length_alt = 64;
    set_skews('{0, 0, 0, 0, 40, 40});
    restart_streams(80, ALL_CARRIERS);
    apb_write(ADDR_ENABLE, {24'h0, ALL_CARRIERS});
    wait_full(3, 20 * frame_cycles(80), "at the new length");
    apb_read(ADDR_FRAME_LEN, data);
    if (data != 80) fail($sformatf("FRAME_LEN reads %0d, expected 80", data));

    // Carriers 4 and 5, 40 symbols ahead, replace carriers 0 to 3 while a
    // frame of carriers 0 to 3 is sent. They publish the next frame before
    // that frame ends, and its release must wait for the end.
    apb_write(ADDR_ENABLE, 32'h0F);
    wait_full(2, 8 * frame_cycles(80), "carriers 0 to 3");
    wait_frame_start();
    apb_write(ADDR_ENABLE, 32'(ALL_CARRIERS & ~CARRIERS'('h0F)));
    expect_frame_end(2 * frame_cycles(80), "carriers 4 and 5 enabled during a frame");
    wait_full(2, 8 * frame_cycles(80), "carriers 4 and 5");
    print_summary();
    if (latency_max >= 0) $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // -------------------------------------------------------------- reset_core
  task automatic check_registers_kept();
    apb_expect(ADDR_ENABLE, 32'(ALL_CARRIERS));
    apb_expect(ADDR_FRAME_LEN, 32'd100);
    apb_expect(ADDR_THRESHOLD0, 32'h0C0D0C0D);
    apb_expect(ADDR_THRESHOLD1, 32'h0D0C0D0C & UPPER_FIELDS);
  endtask

  task automatic core_reset_case(string label, int where, real delay_ns);
    logic [31:0] data;
    case (where)
      0: wait_frame_start();
      1: begin wait_frame_start(); wait_cycles(17); @(negedge clk_core); end
      2: do @(negedge clk_core); while (!(m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1));
      3: begin
           wait_frame_start();
           wait_cycles(9);
           @(negedge clk_core);
           ready_mode = READY_LOW;
           wait_cycles(5);
           @(negedge clk_core);
         end
      default: begin
        do @(negedge clk_core); while (!(m_axis_tvalid === 1'b0 && !frame_open));
      end
    endcase
    // delay counts from a falling edge
    pulse_core_reset(delay_ns);
    ready_mode = READY_HIGH;
    settle_edge = cycle + 3000;

    // APB access in the first pclk cycle after rst_n ends
    apb_read(ADDR_ENABLE, data);
    if (data != 32'(ALL_CARRIERS)) fail($sformatf("%s: ENABLE reads %h after rst_n", label, data));
    wait_cycles(200);
    apb_expect(ADDR_STATUS, 32'h0, 32'(ALL_CARRIERS));
    check_registers_kept();
    wait_full(2, 16 * frame_cycles(100), label);
    expect_no_counts();
  endtask

  task automatic test_reset_core();
    power_up();
    set_skews('{0, 33, 8, 50, 19, 41});
    set_phases('{0, 1, 2, 3, 2, 3});
    apb_write(ADDR_THRESHOLD0, 32'h0C0D0C0D);
    apb_write(ADDR_THRESHOLD1, 32'h0D0C0D0C);
    configure(100, ALL_CARRIERS);
    restart_streams(100, ALL_CARRIERS);
    wait_full(3, 16 * frame_cycles(100), "start-up");

    core_reset_case("rst_n before the first beat is taken", 0, 2.0);
    core_reset_case("rst_n early in a beat's cycle", 1, 0.5 * core_ns + 0.5);
    core_reset_case("rst_n late in a beat's cycle", 1, 0.4 * core_ns);
    core_reset_case("rst_n on the last beat", 2, 1.0);
    core_reset_case("rst_n while a beat is stalled", 3, 3.0);
    core_reset_case("rst_n between frames", 4, 0.5 * core_ns + 1.5);

    // rst_n in each clk_core cycle of a configuration handshake, with the
    // clock running, then with it stopped there
    apb_write(ADDR_ENABLE, 32'h0);
    wait_cycles(2000);
    configure(64, ALL_CARRIERS);
    restart_streams(64, ALL_CARRIERS);
    wait_full(2, 16 * frame_cycles(64), "L = 64");
    for (int k = 0; k < 20; k++) handshake_core_reset(k, 1'b0);
    for (int k = 0; k < 20; k += 3) handshake_core_reset(k, 1'b1);
    print_summary();
  endtask

  // A threshold write starts a handshake, and rst_n asserts offset clk_core
  // cycles after the write completes. A stopped clk_core rests high on odd
  // offsets and low on even ones, and the reset lasts its minimum length of
  // running clk_core cycles once the clock starts again.
  task automatic handshake_core_reset(int offset, bit stopped);
    logic [31:0] value = (offset % 2) ? 32'h0C0D0C0D : 32'h0D0C0D0C;
    logic [31:0] data;
    string       label = $sformatf("rst_n %0d cycles into a handshake%s", offset, stopped ? ", clk_core stopped" : "");
    apb_write(ADDR_THRESHOLD0, value);
    wait_cycles(offset);
    if (stopped) begin
      core_clock_held = offset % 2;
      core_clock_on   = 1'b0;
      #(core_ns);
      rst_n = 1'b0;
      #0.01;
      if ({m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata} !== '0)
        fail($sformatf("%s: stream outputs did not clear with rst_n", label));
      #(APB_RESET_CYCLES * PCLK_NS);
      core_clock_on = 1'b1;
      repeat (CORE_RESET_CYCLES) @(posedge clk_core);
      #(core_ns / 4.0);
      rst_n = 1'b1;
    end else begin
      #(core_ns / 4.0);
      pulse_core_reset(0.0);
    end
    settle_edge = cycle + 6 * frame_cycles(64);

    // first access in the first pclk cycle after rst_n ends
    apb_read(ADDR_THRESHOLD0, data);
    if (data != value) fail($sformatf("%s: THRESHOLD0 reads %h, expected %h", label, data, value));
    wait_config_idle();
    apb_expect(ADDR_ENABLE, 32'(ALL_CARRIERS));
    apb_expect(ADDR_FRAME_LEN, 32'd64);
    apb_expect(ADDR_THRESHOLD1, 32'h0D0C0D0C & UPPER_FIELDS);
    wait_full(1, 16 * frame_cycles(64), label);
    expect_no_counts();
  endtask

  // --------------------------------------------------------------- reset_apb
  task automatic test_reset_apb();
    logic [31:0] data;
    int slips[CARRIERS];
    int drops[CARRIERS];
    power_up();
    set_skews('{0, 6, 19, 2, 25, 14});
    set_phases('{0, 1, 2, 3, 3, 1});
    configure(64, ALL_CARRIERS);
    restart_streams(64, ALL_CARRIERS);
    latency_on = 1'b1;
    wait_full(3, 16 * frame_cycles(64), "start-up");

    // writes every two pclk cycles
    for (int i = 0; i < 16; i++) begin
      logic [7:0] value = 8'(9 + i % 8);
      case (i % 4)
        0: apb_write(ADDR_THRESHOLD0, {4{value}});
        1: apb_write(ADDR_THRESHOLD1, {4{value}});
        2: apb_write(ADDR_ENABLE, {24'h0, ALL_CARRIERS});
        3: apb_write(ADDR_COUNT + 12'(4 * (i % CARRIERS)), 32'h0);
      endcase
    end
    apb_write(ADDR_THRESHOLD0, 32'h0E0D0C0B);
    apb_write(ADDR_THRESHOLD1, 32'h0B0C0D0E);
    wait_config_idle();
    apb_expect(ADDR_THRESHOLD0, 32'h0E0D0C0B);
    apb_expect(ADDR_THRESHOLD1, 32'h0B0C0D0E & UPPER_FIELDS);
    wait_full(3, 8 * frame_cycles(64), "after back-to-back writes");

    // a slip to be cleared by presetn
    gen_fn_error[0] = 1'b1;
    wait_cycles(3 * frame_cycles(64));
    read_counts(slips, drops);
    if (slips[0] != 1) fail($sformatf("carrier 0 counts %0d slips after a frame number error", slips[0]));

    // presetn at each pclk cycle of a handshake
    for (int k = 0; k < 12; k++) begin
      apb_write(ADDR_THRESHOLD0, (k % 2) ? 32'h0D0D0D0D : 32'h0C0C0C0C);
      #(k * PCLK_NS);
      pulse_apb_reset();
      enable_reg  = '0;
      settle_edge = cycle + 3000;
      // first access right after reset: the length must be accepted
      apb_write(ADDR_FRAME_LEN, 32'd64);
      apb_expect(ADDR_ENABLE, 32'h0);
      apb_expect(ADDR_THRESHOLD0, THRESHOLD_DEFAULT);
      apb_expect(ADDR_THRESHOLD1, THRESHOLD_DEFAULT & UPPER_FIELDS);
      expect_frame_end(8 * frame_cycles(64), "presetn in a handshake");
      wait_config_idle();
      begin
        longint frames_before;
        wait_cycles(600);
        frames_before = frames;
        wait_cycles(3 * frame_cycles(64));
        if (frames != frames_before) fail("frames are still released after presetn cleared the enables");
      end
      expect_no_counts();
      apb_write(ADDR_ENABLE, {24'h0, ALL_CARRIERS});
      wait_full(2, 20 * frame_cycles(64), $sformatf("presetn %0d pclk cycles into a handshake", k));
    end
    expect_no_counts();
    print_summary();
    if (latency_max >= 0) $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // -------------------------------------------------------------- reset_both
  task automatic both_resets();
    fork
      pulse_core_reset(0.0);
      pulse_apb_reset();
    join
    enable_reg  = '0;
    settle_edge = cycle + 3000;
  endtask

  // Stream outputs and pready with the clocks stopped, where no monitor runs
  task automatic expect_held_outputs(string what);
    if ({m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata} !== '0)
      fail($sformatf("%s: stream outputs are not 0", what));
    if (pready !== 1'b0)
      fail($sformatf("%s: pready is not low", what));
  endtask

  task automatic expect_defaults(string what);
    logic [31:0] status;
    apb_expect(ADDR_ENABLE, 32'h0);
    apb_expect(ADDR_FRAME_LEN, 32'(DEFAULT_LENGTH));
    apb_expect(ADDR_THRESHOLD0, THRESHOLD_DEFAULT);
    apb_expect(ADDR_THRESHOLD1, THRESHOLD_DEFAULT & UPPER_FIELDS);
    apb_read(ADDR_STATUS, status);
    if (status[CARRIERS-1:0] != '0)
      fail($sformatf("%s: STATUS lock bits %b straight after reset", what, status[CARRIERS-1:0]));
    expect_no_counts();
  endtask

  task automatic bring_up(string what);
    wait_config_idle();
    configure(67, ALL_CARRIERS);
    wait_lock(ALL_CARRIERS, 16 * frame_cycles(67), what);
    wait_full(3, 16 * frame_cycles(67), what);
    expect_no_counts();
  endtask

  // Power-up: both resets asserted and released while both clocks are stopped
  task automatic power_up_stopped();
    assert_resets(1'b1);
    monitor_on = 1'b1;
    #0.01;
    expect_held_outputs("resets asserted at power-up with stopped clocks");
    #(CORE_RESET_CYCLES * core_ns);
    rst_n   = 1'b1;
    presetn = 1'b1;
    #(5 * PCLK_NS);

    // clk_core first, pclk still stopped
    core_clock_on = 1'b1;
    wait_cycles(24);

    // first access in the first pclk cycle
    apb_clock_on  = 1'b1;
    apb_reset_end = $realtime;
    expect_defaults("power-up with stopped clocks");
  endtask

  // Both clocks stop high in traffic, both resets are applied, and each is
  // held for its minimum length of running clock edges. pclk starts first.
  task automatic resets_across_stopped_clocks();
    core_clock_held = 1'b1;
    apb_clock_held  = 1'b1;
    core_clock_on   = 1'b0;
    apb_clock_on    = 1'b0;
    #(2 * PCLK_NS);
    rst_n   = 1'b0;
    presetn = 1'b0;
    #0.01;
    expect_held_outputs("resets asserted with both clocks stopped");
    #(100.0);
    expect_held_outputs("resets held with both clocks stopped");

    apb_clock_on = 1'b1;
    #(2 * PCLK_NS);
    core_clock_on = 1'b1;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #(core_ns / 4.0);
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #(PCLK_NS / 4.0);
        presetn = 1'b1;
      end
    join
    enable_reg  = '0;
    settle_edge = cycle + 3000;
    expect_defaults("resets held across stopped clocks");
  endtask

  task automatic test_reset_both();
    power_up_stopped();
    set_skews('{0, 12, 3, 28, 9, 22});
    set_phases('{3, 2, 1, 0, 0, 2});
    restart_streams(67, ALL_CARRIERS);
    latency_on = 1'b1;
    bring_up("start-up after power-up with stopped clocks");

    for (int k = 0; k < 12; k++) begin
      apb_write(ADDR_THRESHOLD1, (k % 2) ? 32'h0D0D0D0D : 32'h0C0C0C0C);
      #(k * 19.0);
      both_resets();
      apb_write(ADDR_FRAME_LEN, 32'd67);
      apb_expect(ADDR_ENABLE, 32'h0);
      apb_expect(ADDR_THRESHOLD1, THRESHOLD_DEFAULT & UPPER_FIELDS);
      apb_expect(ADDR_STATUS, 32'h0, 32'(ALL_CARRIERS));
      wait_config_idle();
      apb_write(ADDR_ENABLE, {24'h0, ALL_CARRIERS});
      wait_full(2, 20 * frame_cycles(67), $sformatf("both resets %0d ns after a write", k * 19));
      expect_no_counts();
    end

    resets_across_stopped_clocks();
    bring_up("after resets across stopped clocks");
    print_summary();
    if (latency_max >= 0) $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // ----------------------------------------------------------- divider_phase
  // Symbols are placed from the rst_n release. Carrier 0 arrives last, so a
  // steady frame's first beat waits for its word 0, which the clk_div2 phase
  // places. Carriers then stop in turn after the last symbol of a frame, and
  // the next frame waits for the stopped carrier's lock loss, which the
  // clk_div4 phase places.
  task automatic divider_phase_case();
    longint base;
    int     slips_min[CARRIERS];
    int     slips_max[CARRIERS];
    int     drops[CARRIERS];
    load_phase_case("divider_phase");
    if (phase_count == 0) return;
    power_up();
    base = core_release_edge;
    configure(phase_length, ALL_CARRIERS);
    while (cycle < base + phase_first_edge - 1) begin
      @(posedge clk_core);
      #(core_ns / 4.0);
    end
    if (cycle != base + phase_first_edge - 1)
      fail($sformatf("the streams start at edge %0d, after the case's edge %0d", cycle - base + 1, phase_first_edge));
    restart_streams(phase_length, ALL_CARRIERS);
    clear_counts();
    for (int c = 0; c < CARRIERS; c++) begin
      slips_min[c] = 0;
      slips_max[c] = 0;
      drops[c]     = 0;
    end

    for (int k = 0; k < phase_count; k++) begin
      bit     stop    = phase_rows[k][0] != 0;
      int     carrier = int'(phase_rows[k][1]);
      int     frame   = int'(phase_rows[k][2]);
      int     beat_frame = stop ? frame + 1 : frame;
      longint symbol_edge;
      longint deadline;
      string  label = stop ? $sformatf("carrier %0d stopped after frame %0d", carrier, frame)
                           : $sformatf("frame %0d", frame);
      if (stream_frame(carrier) > frame) begin
        fail($sformatf("%s: the carrier is already in frame %0d", label, stream_frame(carrier)));
        return;
      end
      if (stop) begin
        while (stream_frame(carrier) < frame || stream_offset(carrier) == 0) @(posedge clk_core);
        gen_mute_at[carrier] = 0;
        strict_stream = 1'b0;
      end

      // first beat of the frame
      deadline = cycle + (beat_frame - stream_frame(carrier) + 4) * frame_cycles(phase_length);
      do begin
        longint seen = frames;
        while (frames == seen && cycle < deadline) @(posedge clk_core);
      end while (last_frame != (beat_frame & 255) && cycle < deadline);
      if (cycle >= deadline) begin
        fail($sformatf("%s: frame %0d did not leave", label, beat_frame));
        return;
      end
      symbol_edge = stop ? last_edge[carrier][frame & 255] : uw_edge[carrier][frame & 255];
      if (symbol_edge - base != phase_rows[k][3])
        fail($sformatf("%s: the symbol that sets the beat is at edge %0d, the case has it at edge %0d", label,
                       symbol_edge - base, phase_rows[k][3]));
      if (last_first_edge - base != phase_rows[k][4])
        fail($sformatf("%s: frame %0d starts at edge %0d, expected edge %0d", label, beat_frame,
                       last_first_edge - base, phase_rows[k][4]));
      if (stop ? (last_mask[carrier] || !last_degraded) : !last_full)
        fail($sformatf("%s: frame %0d has carriers %b and degraded %b", label, beat_frame, last_mask, last_degraded));
      note($sformatf("%s: frame %0d starts at edge %0d, %0d after the symbol", label, beat_frame,
                     last_first_edge - base, last_first_edge - symbol_edge));

      // a stopped carrier comes back and locks again
      if (stop) begin
        gen_mute[carrier] = 1'b0;
        wait_full(2, 16 * frame_cycles(phase_length), {label, ", return"});
        slips_min[carrier] += 1;
        slips_max[carrier] += 1;
      end
    end
    expect_counts(slips_min, slips_max, drops, drops);
  endtask

  task automatic test_divider_phase();
    divider_phase_case();
    release_phase_sweep();
  endtask

  // The release edge of rst_n steps through the four divider phases, then
  // repeats the first, and the same frames must show the same latency.
  task automatic release_phase_sweep();
    int first_latency[int];
    int common = 0;
    apb_write(ADDR_ENABLE, 32'h0);
    wait_cycles(2000);
    clear_counts();
    set_skews('{0, 3, 6, 9, 12, 15});
    set_phases('{0, 1, 2, 3, 0, 1});
    configure(70, ALL_CARRIERS);
    latency_on = 1'b1;

    for (int k = 0; k < 5; k++) begin
      int release_phase = k % 4;
      latency_log.delete();
      latency_by_frame.delete();
      for (int c = 0; c < CARRIERS; c++) gen_run[c] = 1'b0;
      do @(posedge clk_core); while (cycle % 4 != 3);
      #(core_ns / 4.0);
      pulse_core_reset(0.0);
      wait_cycles(release_phase);
      restart_streams(70, ALL_CARRIERS);
      settle_edge = cycle + 200;
      strict_stream = 1'b1;
      wait_full(6, 24 * frame_cycles(70), $sformatf("release phase %0d", release_phase));
      strict_stream = 1'b0;
      note($sformatf("release phase %0d: latency %p", release_phase, latency_log));
      if (k == 0) first_latency = latency_by_frame;
      if (k == 4) begin
        foreach (latency_by_frame[f])
          if (first_latency.exists(f)) begin
            common++;
            if (first_latency[f] != latency_by_frame[f])
              fail($sformatf("frame %0d: latency %0d after one reset and %0d after the same reset again",
                             f, first_latency[f], latency_by_frame[f]));
          end
        if (common < 3) fail("too few frames to compare the two resets at the same phase");
      end
    end

    // uneven symbol spacing, never closer than four cycles
    latency_on = 1'b0;
    gen_spacing_max = 7;
    strict_stream = 1'b1;
    wait_full(6, 24 * frame_cycles(70), "uneven spacing");
    gen_spacing_max = 4;
    expect_no_counts();
    print_summary();
    if (latency_max >= 0) $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // ------------------------------------------------------------ short_frames
  task automatic test_short_frames();
    int slips[CARRIERS];
    int drops[CARRIERS];
    int leader = 0;
    load_scenario("short_frames_steady");
    load_expected("short_frames_steady");
    for (int c = 0; c < CARRIERS; c++)
      if (gen_skew[c] > gen_skew[leader]) leader = c;
    if (case_length != 64 || gen_skew[leader] < 2000) fail("the short-frame scenario is not L = 64 with 2,000 symbols of skew");
    power_up();
    configure(64, ALL_CARRIERS);
    restart_streams(64, ALL_CARRIERS);
    strict_stream = 1'b1;
    wait_full(1, 48 * frame_cycles(64), "2,000 symbols of skew");
    wait_full(12, 16 * frame_cycles(64), "2,000 symbols of skew");
    while (!expected_done && expected_on && cycle < 40000) @(posedge clk_core);
    if (expected_on && !expected_done)
      fail($sformatf("only %0d of %0d expected beats were seen", expected_seen, expected_count));
    expected_on = 1'b0;
    expect_no_counts();

    // ready one cycle in five: the leading carrier drops frames between
    // stored ones, and no frame may carry another's number on any carrier
    cuts_allowed = 1'b1;
    ready_period = 5;
    overflow_stall("ready one cycle in five", READY_ONE_IN_N, 14000, CARRIERS'(1 << leader));
    wait_full(6, 40 * frame_cycles(64), "recovery");

    group_stall_setup();
    group_stall(70);
    group_stall(180);
    trickle_stall();
    print_summary();
  endtask

  // Ready high one cycle in five for 200 frames, with carrier 1 leading by
  // 1,804 symbols and carrier 4 by 483, so that the lanes drop different
  // frames. Each lane stores a frame now and then between runs of drops, and
  // one buffer holds frame numbers up to about 70 apart. The stream must go
  // on throughout, with no frame misbonded and no resynchronization, which
  // would leave frames missing without a drop.
  task automatic trickle_stall();
    apb_write(ADDR_ENABLE, 32'h0);
    restart_streams(64, '0);
    wait_lock('0, 8 * frame_cycles(64), "streams paused");
    set_skews('{0, 1804, 0, 0, 483, 0});
    set_phases('{0, 1, 2, 3, 0, 1});
    restart_streams(64, ALL_CARRIERS);
    wait_lock(ALL_CARRIERS, 12 * frame_cycles(64), "carriers 1 and 4 ahead");
    apb_write(ADDR_ENABLE, 32'(ALL_CARRIERS));
    strict_stream = 1'b1;
    wait_full(3, 48 * frame_cycles(64), "carriers 1 and 4 ahead");

    ready_period = 5;
    longest_pause = 0;
    overflow_stall("ready one cycle in five for 200 frames", READY_ONE_IN_N, 200 * frame_cycles(64));
    note($sformatf("longest pause between beats %0d cycles", longest_pause));
    if (longest_pause > 2 * frame_cycles(64))
      fail($sformatf("the stream paused for %0d cycles while ready trickled", longest_pause));
  endtask

  // Carriers 0 to 3 are aligned and carriers 4 and 5 lead them by 100
  // symbols, so the drain chases the newest words of carriers 0 to 3. Ready
  // falls when carriers 0 to 3 have read five words of the frame in drain and
  // the others four, so the others have no word free at the start of the
  // 43rd frame after it and drop it whole, while carriers 0 to 3 start it.
  // After the stall carriers 4 and 5 store their first frame one or two
  // numbers after carriers 0 to 3.
  task automatic group_stall_setup();
    // carriers lose lock in a pause, so they lock again on the new streams
    apb_write(ADDR_ENABLE, 32'h0);
    restart_streams(64, '0);
    wait_lock('0, 8 * frame_cycles(64), "streams paused");
    set_skews('{0, 0, 0, 0, 100, 100});
    set_phases('{default: 0});
    restart_streams(64, ALL_CARRIERS);
    wait_lock(ALL_CARRIERS, 12 * frame_cycles(64), "streams in two groups");
    apb_write(ADDR_ENABLE, 32'(ALL_CARRIERS));
    strict_stream = 1'b1;
    wait_full(4, 24 * frame_cycles(64), "streams in two groups");
  endtask

  // Up to 106 frames of stall no carrier drops 64 frames in succession, and
  // every missing frame is a drop. A longer stall resynchronizes the lanes.
  // The frames still buffered then are lost without a count, at most 43 per
  // carrier, and so are the frames that a lagging carrier stores after it
  // ahead of the others' first frame, at most one more than the skew spans.
  task automatic group_stall(int stall_frames);
    int      slips[CARRIERS];
    int      drops[CARRIERS];
    longint  absent_before[CARRIERS];
    longint  cuts_before[CARRIERS];
    longint  missed[CARRIERS];
    string   label = $sformatf("stall of %0d frames", stall_frames);
    string   list  = "";
    bit      resync = stall_frames > 106;
    int      spread = 0;
    int      uncounted;
    for (int c = 0; c < CARRIERS; c++)
      for (int d = 0; d < CARRIERS; d++)
        if (gen_skew[c] - gen_skew[d] > spread) spread = gen_skew[c] - gen_skew[d];
    uncounted = resync ? 43 + 1 + (spread + gen_length - 1) / gen_length : 0;
    clear_counts();
    for (int c = 0; c < CARRIERS; c++) begin
      absent_before[c] = absent[c];
      cuts_before[c]   = cut_count[c];
    end
    strict_stream = 1'b0;

    // the output pipeline takes the reads of one more round after ready falls
    wait_frame_start();
    repeat (50) @(negedge clk_core);
    ready_mode = READY_LOW;
    wait_cycles(stall_frames * frame_cycles(64));
    ready_mode = READY_HIGH;
    wait_full(3, 300 * frame_cycles(64), {label, ", recovery"});

    // counts settle once the stream has passed every frame held at the stall
    read_counts(slips, drops);
    for (int round = 0; round < 4; round++) begin
      int     settled[CARRIERS];
      int     target = 0;
      longint deadline = cycle + 80 * frame_cycles(64);
      for (int c = 0; c < CARRIERS; c++)
        if (stream_frame(c) > target) target = stream_frame(c);
      while (!(last_real > target && last_full)) begin
        @(posedge clk_core);
        if (cycle > deadline) begin
          fail($sformatf("%s: the stream did not pass frame %0d in full", label, target));
          break;
        end
      end
      settled = drops;
      read_counts(slips, drops);
      if (settled == drops) break;
    end
    strict_stream = 1'b1;
    wait_full(3, 8 * frame_cycles(64), {label, ", after the counts"});
    for (int c = 0; c < CARRIERS; c++) begin
      missed[c] = absent[c] - absent_before[c] + cut_count[c] - cuts_before[c];
      list = {list, $sformatf(" %0d/%0d", drops[c], missed[c])};
      if (resync && drops[c] < 64)
        fail($sformatf("%s: carrier %0d counts %0d drops, fewer than 64", label, c, drops[c]));
      if (drops[c] > missed[c] || drops[c] < missed[c] - uncounted)
        fail($sformatf("%s: carrier %0d counts %0d drops, but %0d of its frames were missing or cut",
                       label, c, drops[c], missed[c]));
      if (slips[c] != 0)
        fail($sformatf("%s: carrier %0d counts %0d slips", label, c, slips[c]));
    end
    note($sformatf("%s: drops/missing%s", label, list));
  endtask

  // --------------------------------------------------------------- registers
  task automatic test_registers();
    int byte3_carriers[$] = '{2, 5};
    logic [11:0] unused_addresses[$] = '{12'h014, 12'h018, 12'h01C, 12'h040, 12'h07C, 12'h100, 12'h800, 12'hFFC,
                                         12'h001, 12'h002, 12'h007, 12'h023, 12'h03E};
    logic [31:0] data;
    logic [31:0] status;
    int reads[$];
    power_up();
    wait_cycles(200);

    // reset values
    apb_expect(ADDR_ENABLE, 32'h0);
    apb_expect(ADDR_FRAME_LEN, 32'd256);
    apb_expect(ADDR_THRESHOLD0, THRESHOLD_DEFAULT);
    apb_expect(ADDR_THRESHOLD1, THRESHOLD_DEFAULT & UPPER_FIELDS);
    apb_expect(ADDR_STATUS, 32'h0);
    for (int c = 0; c < CARRIERS; c++) apb_expect(ADDR_COUNT + 12'(4 * c), 32'h0);

    // addresses that hold no register
    for (int c = CARRIERS; c < 8; c++) unused_addresses.push_back(ADDR_COUNT + 12'(4 * c));
    foreach (unused_addresses[i]) begin
      apb_read(unused_addresses[i], data, 1'b1);
      if (data != 0) fail($sformatf("address %h reads %h", unused_addresses[i], data));
      apb_write(unused_addresses[i], 32'hFFFF_FFFF, 1'b1);
    end
    apb_expect(ADDR_ENABLE, 32'h0);
    apb_expect(ADDR_FRAME_LEN, 32'd256);
    apb_expect(ADDR_THRESHOLD0, THRESHOLD_DEFAULT);
    apb_expect(ADDR_THRESHOLD1, THRESHOLD_DEFAULT & UPPER_FIELDS);

    // ENABLE
    apb_write(ADDR_ENABLE, 32'hFFFF_FFFF);
    apb_expect(ADDR_ENABLE, 32'(ALL_CARRIERS));
    apb_write(ADDR_ENABLE, 32'h0000_00A5);
    apb_expect(ADDR_ENABLE, 32'h0000_00A5 & 32'(ALL_CARRIERS));

    // FRAME_LEN
    apb_write(ADDR_FRAME_LEN, 32'd80, 1'b1);
    apb_expect(ADDR_FRAME_LEN, 32'd256);
    apb_write(ADDR_ENABLE, 32'h0);
    apb_write(ADDR_FRAME_LEN, 32'd63, 1'b1);
    apb_write(ADDR_FRAME_LEN, 32'd0, 1'b1);
    apb_expect(ADDR_FRAME_LEN, 32'd256);
    apb_write(ADDR_FRAME_LEN, 32'd64);
    apb_expect(ADDR_FRAME_LEN, 32'd64);
    apb_write(ADDR_FRAME_LEN, 32'd4095);
    apb_expect(ADDR_FRAME_LEN, 32'd4095);

    // thresholds: every field 1 to 16, else the whole write is refused
    apb_write(ADDR_THRESHOLD0, 32'h100F0801);
    apb_expect(ADDR_THRESHOLD0, 32'h100F0801);
    apb_write(ADDR_THRESHOLD0, 32'h0E0E0E00, 1'b1);
    apb_write(ADDR_THRESHOLD0, 32'h110E0E0E, 1'b1);
    apb_write(ADDR_THRESHOLD0, 32'h0E0E1F0E, 1'b1);
    apb_expect(ADDR_THRESHOLD0, 32'h100F0801);
    apb_write(ADDR_THRESHOLD1, 32'h01020304);
    apb_expect(ADDR_THRESHOLD1, 32'h01020304 & UPPER_FIELDS);
    apb_write(ADDR_THRESHOLD1, 32'h01020300, 1'b1);
    apb_write(ADDR_THRESHOLD1, 32'h01021404, 1'b1);
    apb_expect(ADDR_THRESHOLD1, 32'h01020304 & UPPER_FIELDS);

    // Fields of carriers N to 7 read 0, and a write stores nothing there and
    // does not check them, whatever they hold
    if (CARRIERS < 8) begin
      logic [31:0] absent_fields = ~UPPER_FIELDS & 32'h1F1F1F1F;
      apb_write(ADDR_THRESHOLD1, (32'h0D0B0906 & UPPER_FIELDS));
      apb_expect(ADDR_THRESHOLD1, 32'h0D0B0906 & UPPER_FIELDS);
      apb_write(ADDR_THRESHOLD1, (32'h00040506 & UPPER_FIELDS));
      apb_expect(ADDR_THRESHOLD1, 32'h00040506 & UPPER_FIELDS);
      apb_write(ADDR_THRESHOLD1, (32'h11111005 & UPPER_FIELDS) | (32'h11111111 & absent_fields));
      apb_expect(ADDR_THRESHOLD1, 32'h11111005 & UPPER_FIELDS);
      apb_write(ADDR_THRESHOLD1, (32'h0A0A0A0A & UPPER_FIELDS) | absent_fields);
      apb_expect(ADDR_THRESHOLD1, 32'h0A0A0A0A & UPPER_FIELDS);
      apb_write(ADDR_THRESHOLD1, 32'hE0E0E0E0 | (32'h0C0C0C0C & UPPER_FIELDS));
      apb_expect(ADDR_THRESHOLD1, 32'h0C0C0C0C & UPPER_FIELDS);
      apb_write(ADDR_THRESHOLD1, (32'h00000000 & UPPER_FIELDS) | (32'h0C0C0C0C & absent_fields), 1'b1);
      apb_expect(ADDR_THRESHOLD1, 32'h0C0C0C0C & UPPER_FIELDS);

      // ENABLE bits N to 7 are ignored, and the write is accepted
      apb_write(ADDR_ENABLE, 32'h0000_00FF & ~32'(ALL_CARRIERS));
      apb_expect(ADDR_ENABLE, 32'h0);
      apb_write(ADDR_ENABLE, 32'h0000_00FF & ~32'(ALL_CARRIERS) | 32'h1);
      apb_expect(ADDR_ENABLE, 32'h1);
      apb_write(ADDR_ENABLE, 32'h0);
      wait_config_idle();
    end
    apb_write(ADDR_THRESHOLD1, 32'hEEEEEEEE);
    apb_expect(ADDR_THRESHOLD1, THRESHOLD_DEFAULT & UPPER_FIELDS);
    apb_write(ADDR_THRESHOLD0, THRESHOLD_DEFAULT);

    // STATUS is read-only; an accepted write raises its update bit
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_THRESHOLD0, THRESHOLD_DEFAULT);
    apb_read(ADDR_STATUS, status);
    data = status;
    apb_read(ADDR_STATUS, status);
    data |= status;
    if (!data[16]) fail("STATUS[16] is not set right after a configuration write");
    wait_config_idle();
    apb_expect(ADDR_STATUS, 32'h0);

    // COUNT writes clear and answer without error
    for (int c = 0; c < CARRIERS; c++) apb_write(ADDR_COUNT + 12'(4 * c), 32'hFFFF_FFFF);
    for (int c = 0; c < CARRIERS; c++) apb_expect(ADDR_COUNT + 12'(4 * c), 32'h0);

    // lock bits follow the carriers that are present
    apb_write(ADDR_FRAME_LEN, 32'd64);
    apb_write(ADDR_ENABLE, 32'h25);
    sb_length = 64;
    set_skews('{0, 0, 9, 0, 0, 5});
    set_phases('{0, 1, 2, 3, 0, 1});
    restart_streams(64, CARRIERS'('h25));
    latency_on = 1'b1;
    wait_lock(CARRIERS'('h25), 12 * frame_cycles(64), "three carriers");
    wait_full(2, 12 * frame_cycles(64), "three carriers");
    apb_expect(ADDR_STATUS, 32'h25);

    // A threshold applies from the correlator's next word. Carriers 2 and 5
    // end their UWs in byte 3 of a packer word, so each hit waits one word
    // for its frame number. A UW with two wrong symbols is followed by a
    // pause of 120 cycles, in which the carrier's threshold rises from 14 to
    // 15. The hit was taken at 14, so no slip counts. The pause leaves that
    // frame out of the latency figure.
    latency_on = 1'b0;
    foreach (byte3_carriers[i]) begin
      int          carrier = byte3_carriers[i];
      int          frame;
      logic [11:0] address = carrier < 4 ? ADDR_THRESHOLD0 : ADDR_THRESHOLD1;
      logic [31:0] raised  = THRESHOLD_DEFAULT;
      raised[8 * (carrier % 4) +: 8] = 8'h0F;
      apb_write(ADDR_COUNT + 12'(4 * carrier), 32'h0);
      while (stream_offset(carrier) == 0) @(posedge clk_core);
      frame = stream_frame(carrier) + 1;
      gen_uw_armed[carrier] = 2;
      while (!(stream_frame(carrier) == frame && stream_offset(carrier) == 16)) @(posedge clk_core);
      gen_countdown[carrier] = 120;
      apb_write(address, raised);
      wait_config_idle();
      if (stream_offset(carrier) != 16)
        fail($sformatf("carrier %0d: the threshold update outlasted the pause", carrier));
      wait_cycles(2 * frame_cycles(64));
      apb_write(address, THRESHOLD_DEFAULT);
      apb_expect(ADDR_COUNT + 12'(4 * carrier), 32'h0);
    end
    latency_on = 1'b1;

    // slips count and clear
    for (int i = 0; i < 3; i++) begin
      gen_fn_error[2] = 1'b1;
      wait_cycles(2 * frame_cycles(64));
    end
    apb_expect(ADDR_COUNT + 12'h8, 32'h0000_0003);
    apb_expect(ADDR_COUNT + 12'h0, 32'h0);
    apb_expect(ADDR_COUNT + 12'h14, 32'h0);

    // a write to the COUNT address of a carrier that does not exist clears nothing
    for (int c = CARRIERS; c < 8; c++) apb_write(ADDR_COUNT + 12'(4 * c), 32'h0, 1'b1);
    apb_expect(ADDR_COUNT + 12'h8, 32'h0000_0003);
    apb_write(ADDR_COUNT + 12'h8, 32'h0);
    apb_expect(ADDR_COUNT + 12'h8, 32'h0);

    // a clear that meets a slip: the slip must survive a clear that is not after it
    for (int d = 0; d < 24; d++) begin
      real target;
      gen_fn_error[5] = 1'b1;
      while (!(stream_offset(5) == 17 && !gen_fn_error[5])) @(posedge clk_core);
      target = $realtime + d * PCLK_NS;
      while ($realtime < target) @(posedge clk_core);
      apb_write(ADDR_COUNT + 12'h14, 32'h0);
      wait_cycles(100);
      apb_read(ADDR_COUNT + 12'h14, data);
      reads.push_back(int'(data));
      wait_cycles(frame_cycles(64));
    end
    note($sformatf("slip count after a clear at steps of one pclk cycle from the frame number: %p", reads));
    foreach (reads[i]) begin
      if (reads[i] > 1) fail($sformatf("clear %0d left %0d slips", i, reads[i]));
      if (i > 0 && reads[i] > reads[i - 1]) fail("a later clear kept a slip that an earlier one removed");
    end
    if (reads[0] != 1 || reads[reads.size() - 1] != 0)
      fail("the clear sweep did not pass the slip");

    // lock bit falls when a carrier goes silent
    cuts_allowed = 1'b1;
    gen_mute[0] = 1'b1;
    wait_lock(CARRIERS'('h24), 4 * frame_cycles(64), "carrier 0 silent");
    print_summary();
    if (latency_max >= 0) $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    real limit_ns;
    limit_ns = 2.0e6;
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("verbose_beats=%d", verbose_beats));
    for (int c = 0; c < CARRIERS; c++) begin
      gen_run[c]      = 1'b0;
      gen_mute[c]     = 1'b0;
      gen_phase[c]    = 0;
      gen_skew[c]     = 0;
      gen_position[c] = 0;
      gen_countdown[c] = 1;
      gen_fade[c]     = 0;
      gen_insert[c]   = 0;
      gen_fn_error[c] = 1'b0;
      gen_mute_at[c]  = -1;
      gen_uw_armed[c] = 0;
      gen_uw_bad[c]   = 0;
      gen_sent[c]     = 0;
      lenient_edge[c] = 0;
      lenient_first[c] = 1;
      lenient_last[c] = 0;
      lone_frames[c]  = 0;
      absent[c]       = 0;
      cut_count[c]    = 0;
      last_cut_at[c]  = 0;
    end
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: the run did not end within %0.0f us", limit_ns / 1000.0));
        finish_run();
      end
    join_none
    case (test_name)
      "workload":       test_workload();
      "latency":        test_latency();
      "backpressure":   test_backpressure();
      "overflow":       test_overflow();
      "errors":         test_errors();
      "enable":         test_enable();
      "reset_core":     test_reset_core();
      "reset_apb":      test_reset_apb();
      "reset_both":     test_reset_both();
      "divider_phase":  test_divider_phase();
      "short_frames":   test_short_frames();
      "registers":      test_registers();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    if (frame_open && !cuts_allowed) expect_frame_end(20000, "end of run");
    finish_run();
  end

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

endmodule
