// ----------------------------------------------------------------------------
// reset_xstate_tb.sv  Control outputs known after reset from unknown start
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

module reset_xstate_tb;

  localparam int  CARRIERS    = `LEVEL_CARRIERS;
  localparam real CORE_PERIOD = 8.333;
  localparam real PCLK_PERIOD = 20.0;

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------
  // Every input starts unknown. Data inputs stay unknown throughout, so a
  // control output that follows them shows up here. A stitched netlist ends
  // its chains on data registers, so its runs set +known_data, which drives
  // the data inputs to 0 from reset on.
  logic                  clk_core;
  logic                  rst_n;
  logic                  pclk;
  logic                  presetn;
  logic [8*CARRIERS-1:0] car_data;
  logic [CARRIERS-1:0]   car_valid;
  logic                  m_axis_tready;
  logic                  psel;
  logic                  penable;
  logic                  pwrite;
  logic [11:0]           paddr;
  logic [31:0]           pwdata;
  logic                  scan_clk;
  logic                  scan_mode;
  logic                  scan_en;
  logic [7:0]            scan_in;
  wire  [7:0]            scan_out;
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
  // Clocks
  // ---------------------------------------------------------------------------
  bit clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    wait (clocks_on);
    pclk = 1'b0;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // ---------------------------------------------------------------------------
  // Output check
  // ---------------------------------------------------------------------------
  bit checking = 1'b0;
  int samples  = 0;
  int unknown  = 0;

  task automatic sample(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      if (unknown < 10)
        $display("%t  %s = %b", $realtime, name, value);
      unknown++;
    end
  endtask

  always @(negedge clk_core or posedge clk_core)
    if (checking) begin
      samples++;
      sample("m_axis_tvalid", m_axis_tvalid);
      sample("m_axis_tlast",  m_axis_tlast);
      sample("m_axis_tuser",  m_axis_tuser);
      sample("m_axis_tkeep",  m_axis_tkeep);
      sample("scan_out",      scan_out);
    end

  always @(negedge pclk or posedge pclk)
    if (checking) begin
      samples++;
      sample("pready",  pready);
      sample("pslverr", pslverr);
    end

  // ---------------------------------------------------------------------------
  // APB read
  // ---------------------------------------------------------------------------
  task automatic apb_read(logic [11:0] address);
    @(posedge pclk);
    #1 psel = 1'b1;
    pwrite  = 1'b0;
    paddr   = address;
    @(posedge pclk);
    #1 penable = 1'b1;
    @(posedge pclk iff pready === 1'b1);
    #1 psel = 1'b0;
    penable = 1'b0;
    if (!$test$plusargs("known_data"))
      paddr = 'x;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // Both resets are held for the specification's minimum lengths from the
  // first clock edge: 8 clk_core cycles and 3 pclk cycles. Checking starts at
  // the first pclk edge, because the outputs are cleared asynchronously.
  initial begin
    int core_cycles;
    int pclk_cycles;
    int run_cycles;
    if (!$value$plusargs("core_cycles=%d", core_cycles))
      core_cycles = 8;
    if (!$value$plusargs("pclk_cycles=%d", pclk_cycles))
      pclk_cycles = 3;
    if (!$value$plusargs("run_cycles=%d", run_cycles))
      run_cycles = 400;

    #(2 * PCLK_PERIOD);
    scan_clk  = 1'b0;
    scan_mode = 1'b0;
    scan_en   = 1'b0;
    rst_n     = 1'b0;
    presetn   = 1'b0;
    #(1.7) clocks_on = 1'b1;

    fork
      begin
        repeat (pclk_cycles) @(posedge pclk);
        #(3.1) presetn = 1'b1;
      end
      begin
        repeat (core_cycles) @(posedge clk_core);
        #(2.3) rst_n = 1'b1;
      end
      begin
        @(posedge pclk);
        #1 checking = 1'b1;
        psel          = 1'b0;
        penable       = 1'b0;
        pwrite        = 1'b0;
        car_valid     = '0;
        m_axis_tready = 1'b1;
        if ($test$plusargs("known_data")) begin
          car_data = '0;
          paddr    = '0;
          pwdata   = '0;
          scan_in  = '0;
        end
      end
    join

    repeat (40) @(posedge clk_core);
    apb_read(12'h000);
    apb_read(12'h010);
    apb_read(12'hffc);

    repeat (run_cycles) begin
      @(posedge clk_core);
      #1 m_axis_tready = $urandom_range(1, 0);
    end

    // A stand-in with one m_axis_tuser flop left without reset was seen to
    // fail here, in the first clk_core cycle of the reset.
    $display("%0d samples, %0d unknown", samples, unknown);
    if (samples > 0 && unknown == 0)
      $display("RESET XSTATE PASS");
    else
      $error("RESET XSTATE FAIL");
    $finish;
  end

endmodule
