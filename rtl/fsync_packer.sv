// ----------------------------------------------------------------------------
// fsync_packer.sv  Carrier input register and symbol packer
// ----------------------------------------------------------------------------

module fsync_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  car_data,
  input  logic        car_valid,
  output logic [7:0]  sym_data,
  output logic [12:0] sym_seq,
  output logic [31:0] word_data,
  output logic [12:0] word_seq
);

  logic [7:0]  car_data_q;
  logic        car_valid_q;
  logic [15:0] byte_hold;
  logic [10:0] word_index_n;
  logic        word_done;

  // ----------------------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      car_data_q  <= '0;
      car_valid_q <= 1'b0;
    end else begin
      car_data_q  <= car_data;
      car_valid_q <= car_valid;
    end
  end

  // ----------------------------------------------------------------------------
  // Symbol register
  // ----------------------------------------------------------------------------

  // sym_seq is the number of symbols received since reset, so the first
  // symbol carries 1 and a change of the count always marks a new symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_data  <= '0;
      sym_seq   <= '0;
      byte_hold <= '0;
    end else if (car_valid_q) begin
      sym_data  <= car_data_q;
      sym_seq   <= sym_seq + 13'd1;
      byte_hold <= {byte_hold[7:0], sym_data};
    end
  end

  // ----------------------------------------------------------------------------
  // Word register
  // ----------------------------------------------------------------------------

  // incoming symbol is byte 3
  assign word_done = car_valid_q & (sym_seq[1:0] == 2'd2);

  // The word index is kept inverted. Its reset value then reads as the last
  // index before 0, so the first word after reset is a change too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data    <= '0;
      word_index_n <= '0;
    end else if (word_done) begin
      word_data    <= {car_data_q, sym_data, byte_hold[7:0], byte_hold[15:8]};
      word_index_n <= ~sym_seq[12:2];
    end
  end

  assign word_seq = {~word_index_n, 2'b00};

endmodule
