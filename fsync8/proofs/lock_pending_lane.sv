// ----------------------------------------------------------------------------
// lock_pending_lane.sv  One lane in mode func, from packer to writer
// ----------------------------------------------------------------------------

module lock_pending_lane (
  input  logic        clk_core,
  input  logic        clk_div2,
  input  logic        clk_div4,
  input  logic        rst_n,
  input  logic [7:0]  car_data,
  input  logic        car_valid,
  input  logic [4:0]  threshold,
  input  logic [11:0] frame_len,
  input  logic        restart,
  input  logic        enable,
  input  logic [9:0]  rd_ptr,
  input  logic [2:0]  rec_rd_ptr,
  input  logic [7:0]  rd_fn,
  input  logic        rd_known,
  input  logic        resync,
  output logic        locked,
  output logic        slip_toggle,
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

  logic [7:0]  sym_data;
  logic [12:0] sym_seq;
  logic [31:0] word_data;
  logic [12:0] word_seq;
  logic [3:0]  hit;
  logic [31:0] hit_word;
  logic [12:0] hit_seq;
  logic        hit_new;
  logic [1:0]  lock_count;
  logic [12:0] start_seq;
  logic [7:0]  start_fn;

  fsync_packer u_packer (
    .clk (clk_core), .rst_n (rst_n), .car_data (car_data), .car_valid (car_valid),
    .sym_data (sym_data), .sym_seq (sym_seq), .word_data (word_data), .word_seq (word_seq)
  );

  fsync_correlator u_correlator (
    .clk (clk_div4), .rst_n (rst_n), .scan_en (1'b0), .word_data (word_data), .word_seq (word_seq),
    .threshold (threshold),
    .hit (hit), .hit_word (hit_word), .hit_seq (hit_seq), .hit_new (hit_new)
  );

  fsync_flywheel u_flywheel (
    .clk (clk_div4), .rst_n (rst_n), .hit (hit), .hit_word (hit_word), .hit_seq (hit_seq), .hit_new (hit_new),
    .sym_seq (sym_seq), .frame_len (frame_len), .restart (restart), .locked (locked), .lock_count (lock_count),
    .start_seq (start_seq), .start_fn (start_fn), .slip_toggle (slip_toggle)
  );

  fsync_writer u_writer (
    .clk (clk_div2), .rst_n (rst_n), .scan_en (1'b0), .sym_data (sym_data), .sym_seq (sym_seq), .locked (locked),
    .lock_count (lock_count), .start_seq (start_seq), .start_fn (start_fn), .enable (enable),
    .frame_len (frame_len), .rd_ptr (rd_ptr), .rec_rd_ptr (rec_rd_ptr), .rd_fn (rd_fn), .rd_known (rd_known),
    .resync (resync), .wr_ptr (wr_ptr), .wr_fn (wr_fn), .busy (busy), .rec_wr_ptr (rec_wr_ptr),
    .rec_entries (rec_entries), .drop_toggle (drop_toggle), .overrun (overrun), .a_men (a_men),
    .a_wen (a_wen), .a_addr (a_addr), .a_din (a_din)
  );

endmodule
