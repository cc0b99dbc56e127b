// ----------------------------------------------------------------------------
// fsync_shadow.sv  Core configuration shadows and frame length apply
// ----------------------------------------------------------------------------

module fsync_shadow #(
  parameter int NUM_CARRIERS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      cfg_req,
  input  logic [NUM_CARRIERS-1:0]   cfg_enable,
  input  logic [11:0]               cfg_frame_len,
  input  logic [5*NUM_CARRIERS-1:0] cfg_threshold,
  input  logic                      aligner_idle,
  output logic                      cfg_ack,
  output logic                      reload_request,
  output logic [NUM_CARRIERS-1:0]   enable,
  output logic [11:0]               frame_len,
  output logic [9:0]                frame_words,
  output logic [3:0]                last_keep,
  output logic [5*NUM_CARRIERS-1:0] threshold,
  output logic                      restart,
  output logic                      config_busy
);

  localparam logic [11:0] FRAME_LEN_RESET   = 12'd256;
  localparam logic [9:0]  FRAME_WORDS_RESET = 10'd60;
  localparam logic [3:0]  LAST_KEEP_RESET   = 4'b0111;
  localparam logic [4:0]  THRESHOLD_RESET   = 5'd14;
  localparam logic [2:0]  IDLE_HOLD_LAST    = 3'd7;
  localparam logic [1:0]  RESTART_LAST      = 2'd3;

  logic                    request_sync;
  logic                    load;
  logic [NUM_CARRIERS-1:0] enable_shadow;
  logic [11:0]             frame_len_pending;
  logic                    length_pending;
  logic                    length_quiet;
  logic [2:0]              idle_count;
  logic                    apply;
  logic [1:0]              restart_count;
  logic                    enable_allowed;
  logic [11:0]             pending_payload;
  logic [9:0]              pending_words;
  logic [3:0]              pending_keep;

  // ----------------------------------------------------------------------------
  // Request handshake
  // ----------------------------------------------------------------------------

  fsync_sync u_sync_cfg_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (request_sync)
  );

  // The holding register stays stable until the acknowledge returns
  assign load = request_sync & ~cfg_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= request_sync;
    end
  end

  // Reload after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_request <= 1'b1;
    end else if (load) begin
      reload_request <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Shadows
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_shadow <= '0;
      threshold     <= {NUM_CARRIERS{THRESHOLD_RESET}};
    end else if (load) begin
      enable_shadow <= cfg_enable;
      threshold     <= cfg_threshold;
    end
  end

  // Pending frame length
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_len_pending <= FRAME_LEN_RESET;
      length_pending    <= 1'b0;
    end else if (load) begin
      frame_len_pending <= cfg_frame_len;
      length_pending    <= cfg_frame_len != frame_len;
    end else if (apply) begin
      length_pending    <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Frame length apply
  // ----------------------------------------------------------------------------

  // Enables and idle must hold for eight cycles before the new length is
  // applied, because writer busy and published frames reach the aligner's
  // idle flag a few clk_core edges after the writers' last start decision.
  assign length_quiet = length_pending & aligner_idle & (enable == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (!length_quiet) begin
      idle_count <= '0;
    end else if (idle_count != IDLE_HOLD_LAST) begin
      idle_count <= idle_count + 3'd1;
    end
  end

  assign apply = length_quiet & (idle_count == IDLE_HOLD_LAST) & ~load;

  // Payload words and keep of the last word
  assign pending_payload = frame_len_pending - 12'd17;
  assign pending_words   = pending_payload[11:2] + {9'd0, |pending_payload[1:0]};

  always_comb begin
    case (pending_payload[1:0])
      2'd1:    pending_keep = 4'b0001;
      2'd2:    pending_keep = 4'b0011;
      2'd3:    pending_keep = 4'b0111;
      default: pending_keep = 4'b1111;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_len   <= FRAME_LEN_RESET;
      frame_words <= FRAME_WORDS_RESET;
      last_keep   <= LAST_KEEP_RESET;
    end else if (apply) begin
      frame_len   <= frame_len_pending;
      frame_words <= pending_words;
      last_keep   <= pending_keep;
    end
  end

  // Restart lasts four clk_core cycles so that exactly one clk_div4 edge samples it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else if (apply) begin
      restart <= 1'b1;
    end else if (restart_count == RESTART_LAST) begin
      restart <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_count <= '0;
    end else if (restart) begin
      restart_count <= restart_count + 2'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Effective enables
  // ----------------------------------------------------------------------------

  // Lanes stay disabled until the restart has reached the flywheels, so no
  // writer starts a frame at the new length from a lock at the old one.
  assign enable_allowed = ~reload_request & ~length_pending & ~restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable      <= '0;
      config_busy <= 1'b1;
    end else begin
      enable      <= enable_shadow & {NUM_CARRIERS{enable_allowed}};
      config_busy <= ~enable_allowed;
    end
  end

endmodule
