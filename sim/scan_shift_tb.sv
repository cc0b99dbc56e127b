// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift a random pattern through every scan chain
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

// Level under test and its carrier count, trofa_fsync unless make names
// another level
`ifndef LEVEL_TOP
`define LEVEL_TOP trofa_fsync
`endif
`ifndef LEVEL_CARRIERS
`define LEVEL_CARRIERS 6
`endif

module scan_shift_tb;

  localparam int    CARRIERS  = `LEVEL_CARRIERS;
  localparam int    CHAINS    = 8;
  localparam int    MARGIN    = 96;
  localparam real   SCAN_HALF = 20.0;

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------
  logic                  clk_core      = 1'b0;
  logic                  rst_n         = 1'b1;
  logic                  pclk          = 1'b0;
  logic                  presetn       = 1'b1;
  logic [8*CARRIERS-1:0] car_data      = '0;
  logic [CARRIERS-1:0]   car_valid     = '0;
  logic                  m_axis_tready = 1'b0;
  logic                  psel          = 1'b0;
  logic                  penable       = 1'b0;
  logic                  pwrite        = 1'b0;
  logic [11:0]           paddr         = '0;
  logic [31:0]           pwdata        = '0;
  logic                  scan_clk      = 1'b0;
  logic                  scan_mode     = 1'b1;
  logic                  scan_en       = 1'b1;
  logic [CHAINS-1:0]     scan_in       = '0;
  wire  [CHAINS-1:0]     scan_out;
  wire  [31:0]           m_axis_tdata;
  wire  [3:0]            m_axis_tkeep;
  wire                   m_axis_tlast;
  wire  [3:0]            m_axis_tuser;
  wire                   m_axis_tvalid;
  wire  [31:0]           prdata;
  wire                   pready;
  wire                   pslverr;

  `LEVEL_TOP dut (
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

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // Inputs change on the falling edge and outputs are sampled a quarter period
  // before the rising edge, so a chain of n flops returns each bit n samples
  // later and a plain wire would show as length 0.
  int   max_length;
  int   scan_cells;
  int   total;
  logic sent     [CHAINS][$];
  logic returned [CHAINS][$];

  initial begin
    if (!$value$plusargs("max_length=%d", max_length))
      max_length = 8192;
    if (!$value$plusargs("scan_cells=%d", scan_cells))
      scan_cells = -1;
    total = max_length + MARGIN;

    #(4 * SCAN_HALF);
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = $urandom_range(1, 0);
        sent[c].push_back(scan_in[c]);
      end
      #(SCAN_HALF / 2);
      for (int c = 0; c < CHAINS; c++)
        returned[c].push_back(scan_out[c]);
      #(SCAN_HALF / 2) scan_clk = 1'b1;
      #(SCAN_HALF)     scan_clk = 1'b0;
    end
    report();
  end

  // ---------------------------------------------------------------------------
  // Length and pattern per chain
  // ---------------------------------------------------------------------------
  function automatic int chain_length(int c);
    for (int delay = 0; delay <= max_length; delay++) begin
      bit match = 1'b1;
      for (int t = delay; t < total && match; t++)
        match = (returned[c][t] === sent[c][t - delay]);
      if (match)
        return delay;
    end
    return -1;
  endfunction

  // A stand-in netlist with one scan input tied low in mid-chain was seen to
  // fail here, with no length for that chain and 28 cells missing in the sum.
  task automatic report();
    int failures = 0;
    int sum      = 0;
    $display("chain  length  compared  unknown  result");
    for (int c = 0; c < CHAINS; c++) begin
      int length  = chain_length(c);
      int unknown = 0;
      for (int t = 0; t < total; t++)
        if ($isunknown(returned[c][t]) && (length < 0 || t >= length))
          unknown++;
      if (length < 0) begin
        failures++;
        $display("%5d  %6s  %8s  %7d  FAIL (pattern not returned within %0d cycles)",
                 c, "-", "-", unknown, max_length);
      end else begin
        sum += length;
        $display("%5d  %6d  %8d  %7d  pass", c, length, total - length, unknown);
      end
    end
    if (scan_cells >= 0) begin
      $display("cells on chains %0d, scan cells in netlist %0d", sum, scan_cells);
      if (failures == 0 && sum != scan_cells)
        failures++;
    end
    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $error("SCAN SHIFT FAIL: %0d failures", failures);
    $finish;
  endtask

endmodule
