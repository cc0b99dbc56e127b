// ----------------------------------------------------------------------------
// fsync_writer.sv  Frame-aligned payload writer for one lane SRAM
// ----------------------------------------------------------------------------

module fsync_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  sym_data,
  input  logic [12:0] sym_seq,
  input  logic        locked,
  input  logic [1:0]  lock_count,
  input  logic [12:0] start_seq,
  input  logic [7:0]  start_fn,
  input  logic        enable,
  input  logic [11:0] frame_len,
  input  logic [9:0]  rd_ptr,
  input  logic [2:0]  rec_rd_ptr,
  input  logic        resync,
  output logic [9:0]  wr_ptr,
  output logic [7:0]  wr_fn,
  output logic        busy,
  output logic [2:0]  rec_wr_ptr,
  output logic [75:0] rec_entries,
  output logic        drop_toggle,
  output logic        overrun,
  output logic        a_men,
  output logic        a_wen,
  output logic [8:0]  a_addr,
  output logic [31:0] a_din
);

  localparam logic KIND_START = 1'b0;
  localparam logic KIND_CUT   = 1'b1;

  logic        seen_parity;
  logic [1:0]  lock_seen;
  logic [12:0] next_start;
  logic [7:0]  next_fn;
  logic        chained;
  logic [11:0] payload_count;
  logic [23:0] partial;
  logic [12:0] idle_count;
  logic [5:0]  drop_run;

  logic        symbol_new;
  logic        new_lock;
  logic        at_start;
  logic [9:0]  wr_ptr_next;
  logic [9:0]  occupied;
  logic        room;
  logic [2:0]  queue_used;
  logic        queue_ok;
  logic        frame_open;
  logic        begin_frame;
  logic        drop_frame;
  logic [1:0]  byte_index;
  logic        last_symbol;
  logic        word_done;
  logic        write_word;
  logic        frame_end;
  logic [31:0] word_in;
  logic        room_cut;
  logic        timeout_cut;
  logic        cut;
  logic        push;
  logic [18:0] record;

  // ----------------------------------------------------------------------------
  // Symbol and lock events
  // ----------------------------------------------------------------------------

  // sym_seq steps by one per symbol and holds for two clk_div2 edges or more,
  // so its parity shows each symbol exactly once
  assign symbol_new = sym_seq[0] ^ seen_parity;

  // A new lock is taken only between frames so that the frame in progress
  // keeps its own end and chaining
  assign new_lock = locked & (lock_count != lock_seen) & ~busy;
  assign at_start = symbol_new & (sym_seq == next_start) & ~new_lock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_parity <= 1'b0;
    end else begin
      seen_parity <= sym_seq[0];
    end
  end

  // ----------------------------------------------------------------------------
  // Frame schedule
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_seen  <= '0;
      next_start <= '0;
      next_fn    <= '0;
    end else if (new_lock) begin
      lock_seen  <= lock_count;
      next_start <= start_seq;
      next_fn    <= start_fn;
    end else if (at_start) begin
      next_start <= next_start + 13'(frame_len);
      next_fn    <= next_fn + 8'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Room in the SRAM and the record queue
  // ----------------------------------------------------------------------------

  assign wr_ptr_next = wr_ptr + 10'(a_men);
  assign occupied    = wr_ptr_next - rd_ptr;
  assign room        = (occupied < 10'd512);

  // A frame that needs a START record also keeps one entry for its CUT
  assign queue_used = rec_wr_ptr - rec_rd_ptr;
  assign queue_ok   = chained ? (queue_used <= 3'd3) : (queue_used <= 3'd2);

  // ----------------------------------------------------------------------------
  // Frame start
  // ----------------------------------------------------------------------------

  assign frame_open  = at_start & ~busy & enable & locked;
  assign begin_frame = frame_open & room & queue_ok & ~resync;
  assign drop_frame  = frame_open & ~(room & queue_ok & ~resync);

  // ----------------------------------------------------------------------------
  // Payload words
  // ----------------------------------------------------------------------------

  assign byte_index  = payload_count[1:0];
  // Payload symbol L-18 is the last. The offset sits on the local count to
  // keep the clk_core frame length path short.
  assign last_symbol = (payload_count + 12'd18 == frame_len);
  assign word_done   = busy & symbol_new & ((byte_index == 2'd3) | last_symbol);
  assign write_word  = word_done & room;
  assign frame_end   = write_word & last_symbol;

  // Bytes above the incoming one are still zero, which pads the last word
  assign word_in[7:0]   = (byte_index == 2'd0) ? sym_data : partial[7:0];
  assign word_in[15:8]  = (byte_index == 2'd1) ? sym_data : partial[15:8];
  assign word_in[23:16] = (byte_index == 2'd2) ? sym_data : partial[23:16];
  assign word_in[31:24] = (byte_index == 2'd3) ? sym_data : 8'h00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_count <= '0;
      partial       <= '0;
    end else if (begin_frame) begin
      payload_count <= 12'd1;
      partial       <= {16'h0000, sym_data};
    end else if (busy && symbol_new) begin
      payload_count <= payload_count + 12'd1;
      if (word_done) begin
        partial <= '0;
      end else begin
        partial <= word_in[23:0];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Cuts
  // ----------------------------------------------------------------------------

  assign room_cut    = word_done & ~room;
  assign timeout_cut = busy & ~symbol_new & (idle_count + 13'd1 == {frame_len, 1'b0});
  assign cut         = room_cut | timeout_cut;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (!busy || symbol_new) begin
      idle_count <= '0;
    end else begin
      idle_count <= idle_count + 13'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Frame state
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      wr_fn       <= '0;
      chained     <= 1'b0;
      drop_toggle <= 1'b0;
    end else begin
      if (begin_frame) begin
        busy  <= 1'b1;
        wr_fn <= next_fn;
      end else if (cut || frame_end) begin
        busy <= 1'b0;
      end

      if (new_lock || (at_start && !begin_frame) || cut || resync) begin
        chained <= 1'b0;
      end else if (frame_end) begin
        chained <= 1'b1;
      end

      if (drop_frame || cut) begin
        drop_toggle <= ~drop_toggle;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Drops in succession
  // ----------------------------------------------------------------------------

  // After 64 drops in a row the frame numbers of this lane may have passed
  // the aligner's by 128 or more, so the lane asks for a resynchronization
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_run <= '0;
      overrun  <= 1'b0;
    end else if (resync) begin
      drop_run <= '0;
      overrun  <= 1'b0;
    end else if (frame_end) begin
      drop_run <= '0;
    end else if (drop_frame || cut) begin
      drop_run <= drop_run + 6'd1;
      if (drop_run == 6'd63) begin
        overrun <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Record queue
  // ----------------------------------------------------------------------------

  // START carries the first word address, CUT the words written
  assign push   = (begin_frame & ~chained) | cut;
  assign record = cut ? {KIND_CUT, wr_fn, payload_count[11:2]} : {KIND_START, next_fn, wr_ptr_next};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_wr_ptr  <= '0;
      rec_entries <= '0;
    end else if (push) begin
      rec_wr_ptr <= rec_wr_ptr + 3'd1;
      for (int e = 0; e < 4; e++) begin
        if (rec_wr_ptr[1:0] == 2'(e)) begin
          rec_entries[19*e +: 19] <= record;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // SRAM port A
  // ----------------------------------------------------------------------------

  // The macro writes at the clk_div2 edge after these registers load, and
  // wr_ptr counts the word from that edge on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men  <= 1'b0;
      a_addr <= '0;
      a_din  <= '0;
      wr_ptr <= '0;
    end else begin
      a_men  <= write_word;
      wr_ptr <= wr_ptr_next;
      if (write_word) begin
        a_addr <= wr_ptr_next[8:0];
        a_din  <= word_in;
      end
    end
  end

  assign a_wen = a_men;

endmodule
