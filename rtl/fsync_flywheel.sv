// ----------------------------------------------------------------------------
// fsync_flywheel.sv  Frame lock, frame number check and prediction
// ----------------------------------------------------------------------------

module fsync_flywheel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  hit,
  input  logic [31:0] hit_word,
  input  logic [12:0] hit_seq,
  input  logic        hit_new,
  // Only the parity of the count is needed to see each symbol
  // verilator lint_off UNUSEDSIGNAL
  input  logic [12:0] sym_seq,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [11:0] frame_len,
  input  logic        restart,
  output logic        locked,
  output logic [1:0]  lock_count,
  output logic [12:0] start_seq,
  output logic [7:0]  start_fn,
  output logic        slip_toggle
);

  logic        checking;
  logic        second_hit;
  logic [1:0]  miss_count;
  logic [12:0] fn_pos;
  logic [7:0]  expected_fn;
  logic        last_hit;
  logic        seen_parity;
  logic [11:0] idle_count;

  logic [3:0]  candidate;
  logic        found;
  logic [1:0]  found_index;
  logic [12:0] found_pos;
  logic [7:0]  found_fn;
  logic        due;
  logic        frame_good;
  logic        symbol_seen;
  logic        idle_expired;
  logic        timeout;

  // ----------------------------------------------------------------------------
  // Candidates in the current word
  // ----------------------------------------------------------------------------

  // A word at seq s shows the frame numbers of UW ends s-1 to s+2. The UW end
  // at byte 3 waits one word for its frame number, so its hit is kept.
  assign candidate = {hit[2:0], last_hit};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_hit <= 1'b0;
    end else if (hit_new) begin
      last_hit <= hit[3];
    end
  end

  always_comb begin
    found_index = 2'd0;
    for (int j = 3; j >= 0; j--) begin
      if (candidate[j]) begin
        found_index = 2'(j);
      end
    end
  end

  assign found     = |candidate;
  assign found_fn  = hit_word[8*found_index +: 8];
  // hit_seq is word aligned
  assign found_pos = hit_seq | {11'd0, found_index};

  // ----------------------------------------------------------------------------
  // Check at the predicted frame number
  // ----------------------------------------------------------------------------

  // fn_pos is the seq of the frame number symbol of the next expected frame
  assign due        = hit_new & (fn_pos[12:2] == hit_seq[12:2]);
  assign frame_good = candidate[fn_pos[1:0]] & (hit_word[8*fn_pos[1:0] +: 8] == expected_fn);

  // ----------------------------------------------------------------------------
  // Symbol timeout
  // ----------------------------------------------------------------------------

  assign symbol_seen  = sym_seq[0] ^ seen_parity;
  assign idle_expired = (idle_count >= frame_len);
  assign timeout      = idle_expired & (checking | locked);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_parity <= 1'b0;
      idle_count  <= '0;
    end else begin
      seen_parity <= sym_seq[0];
      if (symbol_seen) begin
        idle_count <= '0;
      end else if (!idle_expired) begin
        idle_count <= idle_count + 12'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Search, check and lock
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking    <= 1'b0;
      locked      <= 1'b0;
      second_hit  <= 1'b0;
      miss_count  <= '0;
      fn_pos      <= '0;
      expected_fn <= '0;
      lock_count  <= '0;
      start_seq   <= '0;
      start_fn    <= '0;
      slip_toggle <= 1'b0;
    end else if (restart) begin
      checking    <= 1'b0;
      locked      <= 1'b0;
    end else if (timeout) begin
      checking    <= 1'b0;
      locked      <= 1'b0;
      slip_toggle <= slip_toggle ^ locked;
    end else if (hit_new) begin
      if (!checking && !locked) begin
        if (found) begin
          checking    <= 1'b1;
          second_hit  <= 1'b0;
          fn_pos      <= found_pos + 13'(frame_len);
          expected_fn <= found_fn + 8'd1;
        end
      end else if (due && frame_good) begin
        fn_pos      <= fn_pos + 13'(frame_len);
        expected_fn <= expected_fn + 8'd1;
        miss_count  <= '0;
        if (checking) begin
          second_hit <= 1'b1;
          if (second_hit) begin
            checking   <= 1'b0;
            locked     <= 1'b1;
            lock_count <= lock_count + 2'd1;
            start_seq  <= fn_pos + 13'(frame_len) + 13'd1;
            start_fn   <= expected_fn + 8'd1;
          end
        end
      end else if (due && locked && miss_count != 2'd3) begin
        fn_pos      <= fn_pos + 13'(frame_len);
        expected_fn <= expected_fn + 8'd1;
        miss_count  <= miss_count + 2'd1;
        slip_toggle <= ~slip_toggle;
      end else if (due) begin
        // Failed check or fourth miss. A hit elsewhere in this word starts
        // the next search at once.
        slip_toggle <= slip_toggle ^ locked;
        locked      <= 1'b0;
        checking    <= found;
        second_hit  <= 1'b0;
        if (found) begin
          fn_pos      <= found_pos + 13'(frame_len);
          expected_fn <= found_fn + 8'd1;
        end
      end
    end
  end

endmodule
