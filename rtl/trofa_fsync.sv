// ----------------------------------------------------------------------------
// trofa_fsync.sv  Frame synchronizer and deskew buffer top level
// ----------------------------------------------------------------------------

module trofa_fsync #(
  parameter int NUM_CARRIERS = 6
) (
  input  logic                      clk_core,
  input  logic                      rst_n,
  input  logic                      pclk,
  input  logic                      presetn,

  input  logic [8*NUM_CARRIERS-1:0] car_data,
  input  logic [NUM_CARRIERS-1:0]   car_valid,

  output logic [31:0]               m_axis_tdata,
  output logic [3:0]                m_axis_tkeep,
  output logic                      m_axis_tlast,
  output logic [3:0]                m_axis_tuser,
  output logic                      m_axis_tvalid,
  input  logic                      m_axis_tready,

  input  logic                      psel,
  input  logic                      penable,
  input  logic                      pwrite,
  input  logic [11:0]               paddr,
  input  logic [31:0]               pwdata,
  output logic [31:0]               prdata,
  output logic                      pready,
  output logic                      pslverr,

  input  logic                      scan_clk,
  input  logic                      scan_mode,
  // Scan chains are stitched after placement and read these
  // verilator lint_off UNUSEDSIGNAL
  input  logic                      scan_en,
  input  logic [7:0]                scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]                scan_out
);

  localparam int N = NUM_CARRIERS;

  // Clocks and resets
  logic clk_core_gated;
  logic clk_div2;
  logic clk_div4;
  logic pclk_gated;
  logic core_rst_n;
  logic preset_n_sync;

  // Configuration
  logic           cfg_req;
  logic           cfg_ack;
  logic [N-1:0]   cfg_enable;
  logic [11:0]    cfg_frame_len;
  logic [5*N-1:0] cfg_threshold;
  logic           reload_request;
  logic           config_busy;
  logic [N-1:0]   enable;
  logic [11:0]    frame_len;
  logic [9:0]     frame_words;
  logic [3:0]     last_keep;
  logic [5*N-1:0] threshold;
  logic           restart;
  logic           aligner_idle;

  // Lane status
  logic [N-1:0]    locked;
  logic [N-1:0]    slip_toggle;
  logic [N-1:0]    drop_toggle;
  logic [N-1:0]    overrun;
  logic            resync;
  logic [10*N-1:0] wr_ptr;
  logic [8*N-1:0]  wr_fn;
  logic [N-1:0]    busy;
  logic [3*N-1:0]  rec_wr_ptr;
  logic [76*N-1:0] rec_entries;
  logic [10*N-1:0] rd_ptr;
  logic [3*N-1:0]  rec_rd_ptr;

  // Read ports
  logic [N-1:0]    b_men;
  logic [N-1:0]    b_ren;
  logic [8:0]      b_addr;
  logic [32*N-1:0] b_dout;

  // ----------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------

  fsync_clkrst u_clkrst (
    .clk_core       (clk_core),
    .pclk           (pclk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .clk_core_gated (clk_core_gated),
    .clk_div2       (clk_div2),
    .clk_div4       (clk_div4),
    .pclk_gated     (pclk_gated),
    .core_rst_n     (core_rst_n),
    .preset_n_sync  (preset_n_sync)
  );

  // ----------------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------------

  for (genvar c = 0; c < N; c++) begin : g_lane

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
    logic        a_men;
    logic        a_wen;
    logic [8:0]  a_addr;
    logic [31:0] a_din;
    logic        a_men_func;
    logic        b_men_func;

    fsync_packer u_packer (
      .clk       (clk_core_gated),
      .rst_n     (core_rst_n),
      .car_data  (car_data[8*c +: 8]),
      .car_valid (car_valid[c]),
      .sym_data  (sym_data),
      .sym_seq   (sym_seq),
      .word_data (word_data),
      .word_seq  (word_seq)
    );

    fsync_correlator u_correlator (
      .clk       (clk_div4),
      .rst_n     (core_rst_n),
      .word_data (word_data),
      .word_seq  (word_seq),
      .threshold (threshold[5*c +: 5]),
      .hit       (hit),
      .hit_word  (hit_word),
      .hit_seq   (hit_seq),
      .hit_new   (hit_new)
    );

    fsync_flywheel u_flywheel (
      .clk         (clk_div4),
      .rst_n       (core_rst_n),
      .hit         (hit),
      .hit_word    (hit_word),
      .hit_seq     (hit_seq),
      .hit_new     (hit_new),
      .sym_seq     (sym_seq),
      .frame_len   (frame_len),
      .restart     (restart),
      .locked      (locked[c]),
      .lock_count  (lock_count),
      .start_seq   (start_seq),
      .start_fn    (start_fn),
      .slip_toggle (slip_toggle[c])
    );

    fsync_writer u_writer (
      .clk         (clk_div2),
      .rst_n       (core_rst_n),
      .sym_data    (sym_data),
      .sym_seq     (sym_seq),
      .locked      (locked[c]),
      .lock_count  (lock_count),
      .start_seq   (start_seq),
      .start_fn    (start_fn),
      .enable      (enable[c]),
      .frame_len   (frame_len),
      .rd_ptr      (rd_ptr[10*c +: 10]),
      .rec_rd_ptr  (rec_rd_ptr[3*c +: 3]),
      .resync      (resync),
      .wr_ptr      (wr_ptr[10*c +: 10]),
      .wr_fn       (wr_fn[8*c +: 8]),
      .busy        (busy[c]),
      .rec_wr_ptr  (rec_wr_ptr[3*c +: 3]),
      .rec_entries (rec_entries[76*c +: 76]),
      .drop_toggle (drop_toggle[c]),
      .overrun     (overrun[c]),
      .a_men       (a_men),
      .a_wen       (a_wen),
      .a_addr      (a_addr),
      .a_din       (a_din)
    );

    // Memory enables are held low during scan shift
    assign a_men_func = a_men & ~scan_mode;
    assign b_men_func = b_men[c] & ~scan_mode;

    fsync_sram u_sram (
      .a_clk  (clk_div2),
      .a_men  (a_men_func),
      .a_wen  (a_wen),
      .a_addr (a_addr),
      .a_din  (a_din),
      .b_clk  (clk_core_gated),
      .b_men  (b_men_func),
      .b_ren  (b_ren[c]),
      .b_addr (b_addr),
      .b_dout (b_dout[32*c +: 32])
    );

  end

  // ----------------------------------------------------------------------------
  // Aligner
  // ----------------------------------------------------------------------------

  fsync_aligner #(
    .NUM_CARRIERS (N)
  ) u_aligner (
    .clk           (clk_core_gated),
    .rst_n         (core_rst_n),
    .enable        (enable),
    .locked        (locked),
    .frame_words   (frame_words),
    .last_keep     (last_keep),
    .wr_ptr        (wr_ptr),
    .wr_fn         (wr_fn),
    .busy          (busy),
    .rec_wr_ptr    (rec_wr_ptr),
    .rec_entries   (rec_entries),
    .overrun       (overrun),
    .b_dout        (b_dout),
    .m_axis_tready (m_axis_tready),
    .rd_ptr        (rd_ptr),
    .rec_rd_ptr    (rec_rd_ptr),
    .resync        (resync),
    .b_men         (b_men),
    .b_ren         (b_ren),
    .b_addr        (b_addr),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .idle          (aligner_idle)
  );

  // ----------------------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------------------

  fsync_shadow #(
    .NUM_CARRIERS (N)
  ) u_shadow (
    .clk            (clk_core_gated),
    .rst_n          (core_rst_n),
    .cfg_req        (cfg_req),
    .cfg_enable     (cfg_enable),
    .cfg_frame_len  (cfg_frame_len),
    .cfg_threshold  (cfg_threshold),
    .aligner_idle   (aligner_idle),
    .cfg_ack        (cfg_ack),
    .reload_request (reload_request),
    .enable         (enable),
    .frame_len      (frame_len),
    .frame_words    (frame_words),
    .last_keep      (last_keep),
    .threshold      (threshold),
    .restart        (restart),
    .config_busy    (config_busy)
  );

  fsync_regs #(
    .NUM_CARRIERS (N)
  ) u_regs (
    .clk            (pclk_gated),
    .rst_n          (preset_n_sync),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .cfg_ack        (cfg_ack),
    .reload_request (reload_request),
    .core_rst_n     (core_rst_n),
    .locked         (locked),
    .slip_toggle    (slip_toggle),
    .drop_toggle    (drop_toggle),
    .config_busy    (config_busy),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .cfg_req        (cfg_req),
    .cfg_enable     (cfg_enable),
    .cfg_frame_len  (cfg_frame_len),
    .cfg_threshold  (cfg_threshold)
  );

  // ----------------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------------

  assign scan_out = '0;

endmodule
