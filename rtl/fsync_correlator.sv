// ----------------------------------------------------------------------------
// fsync_correlator.sv  Unique word correlator at four symbol offsets
// ----------------------------------------------------------------------------

module fsync_correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] word_data,
  input  logic [12:0] word_seq,
  input  logic [4:0]  threshold,
  output logic [3:0]  hit,
  output logic [31:0] hit_word,
  output logic [12:0] hit_seq,
  output logic        hit_new
);

  // Symbol 0 in the low byte
  localparam logic [127:0] UNIQUE_WORD = 128'h885ec621_97a46d0b_53f82e35_1dfccf1a;

  logic [119:0]   history;
  logic [10:0]    word_index_n;
  logic           word_taken;
  logic           word_changed;
  logic [151:0]   window;
  logic [4:0]     match_count [4];
  logic [3:0]     hit_next;

  // ----------------------------------------------------------------------------
  // Word capture
  // ----------------------------------------------------------------------------

  // The word index is kept inverted, as in the packer, so both read the
  // same before the first word
  assign hit_seq      = {~word_index_n, 2'b00};
  assign word_changed = (word_seq != hit_seq);

  // hit_word holds the newest word and history the 15 symbols before it,
  // oldest in the low byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history      <= '0;
      hit_word     <= '0;
      word_index_n <= '0;
    end else if (word_changed) begin
      history      <= {hit_word, history[119:32]};
      hit_word     <= word_data;
      word_index_n <= ~word_seq[12:2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_taken <= 1'b0;
    end else begin
      word_taken <= word_changed;
    end
  end

  // ----------------------------------------------------------------------------
  // Match count per offset
  // ----------------------------------------------------------------------------

  assign window = {hit_word, history};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      match_count[k] = '0;
      for (int n = 0; n < 16; n++) begin
        match_count[k] = match_count[k] + 5'(window[8*(k+n) +: 8] == UNIQUE_WORD[8*n +: 8]);
      end
      hit_next[k] = (match_count[k] >= threshold);
    end
  end

  // ----------------------------------------------------------------------------
  // Result register
  // ----------------------------------------------------------------------------

  // The count takes a whole clk_div4 cycle after the capture edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit     <= '0;
      hit_new <= 1'b0;
    end else begin
      hit     <= hit_next;
      hit_new <= word_taken;
    end
  end

endmodule
