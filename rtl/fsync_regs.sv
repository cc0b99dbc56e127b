// ----------------------------------------------------------------------------
// fsync_regs.sv  APB register file and configuration crossing
// ----------------------------------------------------------------------------

module fsync_regs #(
  parameter int NUM_CARRIERS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      psel,
  input  logic                      penable,
  input  logic                      pwrite,
  input  logic [11:0]               paddr,
  input  logic [31:0]               pwdata,
  input  logic                      cfg_ack,
  input  logic                      reload_request,
  input  logic                      core_rst_n,
  input  logic [NUM_CARRIERS-1:0]   locked,
  input  logic [NUM_CARRIERS-1:0]   slip_toggle,
  input  logic [NUM_CARRIERS-1:0]   drop_toggle,
  input  logic                      config_busy,
  output logic [31:0]               prdata,
  output logic                      pready,
  output logic                      pslverr,
  output logic                      cfg_req,
  output logic [NUM_CARRIERS-1:0]   cfg_enable,
  output logic [11:0]               cfg_frame_len,
  output logic [5*NUM_CARRIERS-1:0] cfg_threshold
);

  localparam logic [11:0] ADDR_ENABLE      = 12'h000;
  localparam logic [11:0] ADDR_FRAME_LEN   = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD0  = 12'h008;
  localparam logic [11:0] ADDR_THRESHOLD1  = 12'h00C;
  localparam logic [11:0] ADDR_STATUS      = 12'h010;
  localparam logic [11:0] ADDR_COUNT       = 12'h020;
  localparam logic [11:0] FRAME_LEN_RESET  = 12'd256;
  localparam logic [11:0] FRAME_LEN_MIN    = 12'd64;
  localparam logic [4:0]  THRESHOLD_RESET  = 5'd14;
  localparam logic [4:0]  THRESHOLD_MAX    = 5'd16;
  localparam logic [15:0] COUNT_MAX        = 16'hFFFF;
  localparam logic [1:0]  CORE_RESET_HOLD  = 2'd2;
  localparam int          UPPER_CARRIERS   = NUM_CARRIERS - 4;

  logic                      psel_q;
  logic                      penable_q;
  logic                      pwrite_q;
  logic [11:0]               paddr_q;
  logic [12:0]               pwdata_low_q;
  logic [4:0]                pwdata_field2_q;
  logic [4:0]                pwdata_field3_q;
  logic [4:0]                write_field [4];
  logic                      pready_last;
  logic                      access;
  logic                      hit_enable;
  logic                      hit_frame_len;
  logic                      hit_threshold0;
  logic                      hit_threshold1;
  logic                      hit_status;
  logic [NUM_CARRIERS-1:0]   count_select;
  logic                      hit_count;
  logic                      known_address;
  logic [3:0]                field_legal;
  logic                      frame_len_refused;
  logic                      threshold0_refused;
  logic                      threshold1_refused;
  logic                      write_refused;
  logic                      slave_error;
  logic                      write_accept;
  logic                      config_write;
  logic [NUM_CARRIERS-1:0]   carrier_enable;
  logic [11:0]               frame_len;
  logic [5*NUM_CARRIERS-1:0] threshold;
  logic                      ack_sync;
  logic                      reload_sync;
  logic                      reload_seen;
  logic                      reload_rise;
  logic                      busy_sync;
  logic                      update_pending;
  logic                      update_start;
  logic                      update_busy;
  logic                      core_rst_sync;
  logic [1:0]                core_hold;
  logic                      event_mask;
  logic [NUM_CARRIERS-1:0]   locked_sync;
  logic [15:0]               slip_count [NUM_CARRIERS];
  logic [15:0]               drop_count [NUM_CARRIERS];
  logic [31:0]               threshold0_word;
  logic [31:0]               threshold1_word;
  logic [31:0]               count_word;
  logic [31:0]               read_data;

  // ----------------------------------------------------------------------------
  // APB transfer
  // ----------------------------------------------------------------------------

  // Bus inputs are registered before any decode, so every transfer is
  // decoded from its setup phase. The access phase always follows it.
  // Only the write data bits that some register holds are kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psel_q          <= 1'b0;
      penable_q       <= 1'b0;
      pwrite_q        <= 1'b0;
      paddr_q         <= '0;
      pwdata_low_q    <= '0;
      pwdata_field2_q <= '0;
      pwdata_field3_q <= '0;
    end else begin
      psel_q          <= psel;
      penable_q       <= penable;
      pwrite_q        <= pwrite;
      paddr_q         <= paddr;
      pwdata_low_q    <= pwdata[12:0];
      pwdata_field2_q <= pwdata[20:16];
      pwdata_field3_q <= pwdata[28:24];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pready      <= 1'b0;
      pready_last <= 1'b0;
    end else begin
      pready      <= 1'b1;
      pready_last <= pready;
    end
  end

  // An access phase held over from the cycle after reset completes here too
  assign access = pready & psel_q & (~penable_q | ~pready_last);

  // Address decode
  assign hit_enable     = paddr_q == ADDR_ENABLE;
  assign hit_frame_len  = paddr_q == ADDR_FRAME_LEN;
  assign hit_threshold0 = paddr_q == ADDR_THRESHOLD0;
  assign hit_threshold1 = paddr_q == ADDR_THRESHOLD1;
  assign hit_status     = paddr_q == ADDR_STATUS;
  assign hit_count      = |count_select;
  assign known_address  = hit_enable | hit_frame_len | hit_threshold0 | hit_threshold1 | hit_status | hit_count;

  // Write checks
  assign write_field[0] = pwdata_low_q[4:0];
  assign write_field[1] = pwdata_low_q[12:8];
  assign write_field[2] = pwdata_field2_q;
  assign write_field[3] = pwdata_field3_q;

  for (genvar field = 0; field < 4; field++) begin : g_field
    assign field_legal[field] = (write_field[field] != 5'd0) & (write_field[field] <= THRESHOLD_MAX);
  end

  assign frame_len_refused  = (pwdata_low_q[11:0] < FRAME_LEN_MIN) | (carrier_enable != '0);
  assign threshold0_refused = ~&field_legal;
  assign threshold1_refused = ~&field_legal[UPPER_CARRIERS-1:0];

  assign write_refused = ~known_address
                       | hit_status
                       | (hit_frame_len & frame_len_refused)
                       | (hit_threshold0 & threshold0_refused)
                       | (hit_threshold1 & threshold1_refused);

  assign slave_error  = pwrite_q ? write_refused : ~known_address;
  assign write_accept = access & pwrite_q & ~write_refused;
  assign config_write = write_accept & (hit_enable | hit_frame_len | hit_threshold0 | hit_threshold1);

  // Response
  assign pslverr = access & slave_error;
  assign prdata  = access ? read_data : 32'd0;

  // ----------------------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_enable <= '0;
    end else if (write_accept & hit_enable) begin
      carrier_enable <= pwdata_low_q[NUM_CARRIERS-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_len <= FRAME_LEN_RESET;
    end else if (write_accept & hit_frame_len) begin
      frame_len <= pwdata_low_q[11:0];
    end
  end

  // ----------------------------------------------------------------------------
  // Configuration handshake
  // ----------------------------------------------------------------------------

  fsync_sync u_sync_cfg_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_ack),
    .q     (ack_sync)
  );

  fsync_sync u_sync_reload_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reload_request),
    .q     (reload_sync)
  );

  fsync_sync u_sync_config_busy (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_busy),
    .q     (busy_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_seen <= 1'b0;
    end else begin
      reload_seen <= reload_sync;
    end
  end

  assign reload_rise  = reload_sync & ~reload_seen;
  assign update_start = update_pending & ~cfg_req & ~ack_sync;

  // Reset leaves an update pending, so the defaults reach the core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_pending <= 1'b1;
    end else begin
      update_pending <= (update_pending & ~update_start) | config_write | reload_rise;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req <= 1'b0;
    end else if (update_start) begin
      cfg_req <= 1'b1;
    end else if (ack_sync) begin
      cfg_req <= 1'b0;
    end
  end

  // The holding register has no reset. Clearing it while the core loads
  // would hand the core a mix of old and default bits.
  always_ff @(posedge clk) begin
    if (update_start) begin
      cfg_enable    <= carrier_enable;
      cfg_frame_len <= frame_len;
      cfg_threshold <= threshold;
    end
  end

  assign update_busy = update_pending | cfg_req | ack_sync | busy_sync;

  // ----------------------------------------------------------------------------
  // Event masking
  // ----------------------------------------------------------------------------

  // Toggles cleared by a core reset are ignored while the synchronized reset
  // is low and for two cycles after. This synchronizer clears to the asserted
  // state, which also masks the first four cycles after presetn release.
  fsync_sync u_sync_core_rst_n (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_rst_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_hold <= '0;
    end else if (!core_rst_sync) begin
      core_hold <= CORE_RESET_HOLD;
    end else if (core_hold != 2'd0) begin
      core_hold <= core_hold - 2'd1;
    end
  end

  assign event_mask = ~core_rst_sync | (core_hold != 2'd0);

  // ----------------------------------------------------------------------------
  // Per-carrier status, thresholds and counters
  // ----------------------------------------------------------------------------

  for (genvar c = 0; c < NUM_CARRIERS; c++) begin : g_lane

    localparam int FIELD = c % 4;

    logic threshold_write;
    logic slip_sync;
    logic slip_seen;
    logic slip_change;
    logic slip_event;
    logic drop_sync;
    logic drop_seen;
    logic drop_change;
    logic drop_event;
    logic count_clear;

    // Threshold field
    if (c < 4) begin : g_lower
      assign threshold_write = write_accept & hit_threshold0;
    end else begin : g_upper
      assign threshold_write = write_accept & hit_threshold1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        threshold[5*c +: 5] <= THRESHOLD_RESET;
      end else if (threshold_write) begin
        threshold[5*c +: 5] <= write_field[FIELD];
      end
    end

    // Crossings
    fsync_sync u_sync_locked (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (locked[c]),
      .q     (locked_sync[c])
    );

    fsync_sync u_sync_slip_toggle (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (slip_toggle[c]),
      .q     (slip_sync)
    );

    fsync_sync u_sync_drop_toggle (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (drop_toggle[c]),
      .q     (drop_sync)
    );

    // Edge detect, one cycle behind the synchronizer so that a toggle cleared
    // by a core reset can land a cycle ahead of the reset and still be masked
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slip_seen   <= 1'b0;
        slip_change <= 1'b0;
        drop_seen   <= 1'b0;
        drop_change <= 1'b0;
      end else begin
        slip_seen   <= slip_sync;
        slip_change <= slip_sync ^ slip_seen;
        drop_seen   <= drop_sync;
        drop_change <= drop_sync ^ drop_seen;
      end
    end

    assign slip_event  = slip_change & ~event_mask;
    assign drop_event  = drop_change & ~event_mask;
    assign count_clear = write_accept & count_select[c];

    // Saturating counters, an event in the clearing cycle counts after it
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slip_count[c] <= '0;
      end else if (count_clear) begin
        slip_count[c] <= {15'd0, slip_event};
      end else if (slip_event & (slip_count[c] != COUNT_MAX)) begin
        slip_count[c] <= slip_count[c] + 16'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        drop_count[c] <= '0;
      end else if (count_clear) begin
        drop_count[c] <= {15'd0, drop_event};
      end else if (drop_event & (drop_count[c] != COUNT_MAX)) begin
        drop_count[c] <= drop_count[c] + 16'd1;
      end
    end

    // Count register decode
    assign count_select[c] = paddr_q == ADDR_COUNT + 12'(4 * c);

  end

  // ----------------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------------

  always_comb begin
    threshold0_word = 32'd0;
    threshold1_word = 32'd0;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (c < 4) begin
        threshold0_word[8*c +: 5] = threshold[5*c +: 5];
      end else begin
        threshold1_word[8*(c-4) +: 5] = threshold[5*c +: 5];
      end
    end
  end

  always_comb begin
    count_word = 32'd0;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (count_select[c]) begin
        count_word = {drop_count[c], slip_count[c]};
      end
    end
  end

  always_comb begin
    case (paddr_q)
      ADDR_ENABLE:     read_data = 32'(carrier_enable);
      ADDR_FRAME_LEN:  read_data = {20'd0, frame_len};
      ADDR_THRESHOLD0: read_data = threshold0_word;
      ADDR_THRESHOLD1: read_data = threshold1_word;
      ADDR_STATUS:     read_data = {15'd0, update_busy, 16'(locked_sync)};
      default:         read_data = count_word;
    endcase
  end

endmodule
