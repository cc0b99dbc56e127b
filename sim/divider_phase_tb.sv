// ----------------------------------------------------------------------------
// divider_phase_tb.sv  Divided clock phase after reset and scan shift
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

// Level under test, trofa_fsync unless make names another level
`ifndef LEVEL_TOP
`define LEVEL_TOP trofa_fsync
`endif

module divider_phase_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real PCLK_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam int  WATCH_EDGES = 40;
  localparam int  STEADY      = 4;

  // First divided edges, in clk_core edges after rst_n rises or scan_mode
  // falls, as the specification gives them for the divider clear
  localparam int  RESET_DIV2  = 6;
  localparam int  RESET_DIV4  = 8;
  localparam int  SCAN_DIV2   = 4;
  localparam int  SCAN_DIV4   = 6;

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------
  logic                  clk_core      = 1'b0;
  logic                  rst_n;
  logic                  pclk          = 1'b0;
  logic                  presetn;
  logic                  m_axis_tready = 1'b1;
  logic                  psel          = 1'b0;
  logic                  penable       = 1'b0;
  logic                  pwrite        = 1'b0;
  logic [11:0]           paddr         = '0;
  logic [31:0]           pwdata        = '0;
  logic                  scan_clk      = 1'b0;
  logic                  scan_mode     = 1'b0;
  logic                  scan_en       = 1'b0;
  logic [7:0]            scan_in       = '0;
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
    .car_data      ('0),
    .car_valid     ('0),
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

  // Internal clocks and the counter are read by hierarchical name. A netlist
  // run includes a generated file that assigns them from cell pins.
  wire       clk_div2;
  wire       clk_div4;
  wire [1:0] div_count;
`ifdef DIVIDER_PROBES
  `include "divider_probes.svh"
`else
  assign clk_div2  = dut.u_clkrst.clk_div2;
  assign clk_div4  = dut.u_clkrst.clk_div4;
  assign div_count = dut.u_clkrst.div_count;
`endif

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(PCLK_PERIOD / 2) pclk     = ~pclk;

  // ---------------------------------------------------------------------------
  // Edge monitor
  // ---------------------------------------------------------------------------
  // Edges are counted from the release. A divided edge must fall in the time
  // step of a clk_core rising edge, and the first few after release must keep
  // the steady spacing of 2 and 4 clk_core edges.
  int  core_edges      = 0;
  real last_core_time  = -1.0;
  bit  armed           = 1'b0;
  int  release_edge;
  int  div2_edges      [$];
  int  div4_edges      [$];
  int  unaligned;

  always @(posedge clk_core) begin
    core_edges++;
    last_core_time = $realtime;
  end

  always @(posedge clk_div2)
    if (armed) begin
      if ($realtime != last_core_time)
        unaligned++;
      div2_edges.push_back(core_edges - release_edge);
    end

  always @(posedge clk_div4)
    if (armed) begin
      if ($realtime != last_core_time)
        unaligned++;
      div4_edges.push_back(core_edges - release_edge);
    end

  // ---------------------------------------------------------------------------
  // Trials
  // ---------------------------------------------------------------------------
  // A trial starts from a steady divider at a given count, or a given number
  // of clk_core edges after rst_n rises, or with rst_n held low. Edges 0 to 5
  // after the release hold every state of the core reset synchronizer, the
  // divider clear synchronizer and the counter that the steady counts don't.
  typedef struct {
    string      kind;
    string      start;
    string      fill;
    int         count;
    logic [1:0] counter;
    logic [1:0] expected;
    real        assert_phase;
    real        release_phase;
    int         div2_first;
    int         div4_first;
    bit         steady;
    int         unaligned;
  } trial_t;

  trial_t trials       [$];
  real    reset_phases [4] = '{0.7, 2.9, 5.1, 7.3};
  real    scan_phases  [4] = '{4.6, 5.5, 6.4, 7.3};
  string  scan_fills   [4] = '{"zeros", "ones", "random", "random"};
  int     shift_cycles;

  task automatic wait_for_divider();
    fork
      begin
        @(posedge clk_div4);
      end
      begin
        repeat (WATCH_EDGES) @(posedge clk_core);
        $error("clk_div4 does not run before the trial");
      end
    join_any
    disable fork;
  endtask

  task automatic watch(ref trial_t trial);
    div2_edges.delete();
    div4_edges.delete();
    unaligned    = 0;
    release_edge = core_edges;
    armed        = 1'b1;
    repeat (WATCH_EDGES) @(posedge clk_core);
    armed        = 1'b0;
    trial.unaligned  = unaligned;
    trial.div2_first = div2_edges.size() > 0 ? div2_edges[0] : -1;
    trial.div4_first = div4_edges.size() > 0 ? div4_edges[0] : -1;
    trial.steady     = div2_edges.size() > 2 * STEADY && div4_edges.size() > STEADY;
    for (int i = 1; i <= 2 * STEADY && trial.steady; i++)
      trial.steady = (div2_edges[i] - div2_edges[i - 1] == 2);
    for (int i = 1; i <= STEADY && trial.steady; i++)
      trial.steady = (div4_edges[i] - div4_edges[i - 1] == 4);
    for (int i = 0; i <= STEADY && trial.steady; i++)
      trial.steady = (div4_edges[i] inside {div2_edges});
  endtask

  // Brings the divider to the trial's start state, then waits for its phase.
  // The counter leaves 0 at the fifth clk_core edge after rst_n rises.
  task automatic prepare(ref trial_t trial);
    case (trial.start)
      "steady": begin
        wait_for_divider();
        repeat (trial.count) @(posedge clk_core);
        trial.expected = trial.count;
      end
      "release": begin
        rst_n = 1'b0;
        repeat (10) @(posedge clk_core);
        #(1.3) rst_n = 1'b1;
        repeat (trial.count) @(posedge clk_core);
        trial.expected = trial.count > 4 ? trial.count - 4 : 0;
      end
      default: begin
        rst_n = 1'b0;
        repeat (10) @(posedge clk_core);
        trial.expected = 0;
      end
    endcase
    #(trial.assert_phase);
    trial.counter = div_count;
  endtask

  // Reset asserted at the start state, released at a given phase
  task automatic reset_trial(string start, int count, real assert_phase, real release_phase);
    trial_t trial = '{kind: "reset", start: start, fill: "-", count: count, assert_phase: assert_phase,
                      release_phase: release_phase, default: 0};
    prepare(trial);
    rst_n = 1'b0;
    repeat (10) @(posedge clk_core);
    #(release_phase) rst_n = 1'b1;
    watch(trial);
    trials.push_back(trial);
  endtask

  // Scan shift entered at the start state, left at a given phase. On a
  // stitched netlist the shift is as long as a chain, so every chain register
  // leaves shift holding the fill. A shift entered in reset releases rst_n
  // after two scan_clk cycles, as a tester does before it shifts.
  task automatic scan_trial(string start, int count, real assert_phase, real release_phase, string fill);
    trial_t trial = '{kind: "scan", start: start, fill: fill, count: count, assert_phase: assert_phase,
                      release_phase: release_phase, default: 0};
    prepare(trial);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #(SCAN_PERIOD);
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      if (cycle == 2)
        rst_n = 1'b1;
      case (fill)
        "zeros": scan_in = '0;
        "ones":  scan_in = '1;
        default: scan_in = $urandom;
      endcase
      #(SCAN_PERIOD / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
    end
    #(SCAN_PERIOD) scan_en = 1'b0;
    @(posedge clk_core);
    #(release_phase) scan_mode = 1'b0;
    watch(trial);
    trials.push_back(trial);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence and report
  // ---------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("shift_cycles=%d", shift_cycles))
      shift_cycles = 12;

    // Resets fall after time 0, so that every flop sees the clearing edge
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(3 * PCLK_PERIOD);
    presetn = 1'b1;
    @(posedge clk_core);
    #(1.3) rst_n = 1'b1;

    for (int count = 0; count < 4; count++)
      for (int phase = 0; phase < 4; phase++)
        reset_trial("steady", count, reset_phases[(phase + count) % 4], reset_phases[phase]);
    for (int count = 0; count < 6; count++)
      reset_trial("release", count, reset_phases[count % 4], reset_phases[(count + 1) % 4]);

    // Scan mode is left only while clk_core is low. Leaving it while clk_core
    // is high switches the root mux from a low scan_clk to a high clk_core and
    // makes a rising edge on every branch that no clk_core edge caused.
    for (int count = 0; count < 4; count++)
      for (int phase = 0; phase < 4; phase++)
        scan_trial("steady", count, reset_phases[(phase + count) % 4], scan_phases[phase], scan_fills[phase]);
    for (int count = 0; count < 6; count++)
      scan_trial("release", count, reset_phases[count % 4], scan_phases[count % 4], scan_fills[count % 4]);
    for (int phase = 0; phase < 2; phase++)
      scan_trial("held", 0, reset_phases[phase], scan_phases[phase + 2], scan_fills[phase]);

    report();
    $finish;
  end

  // A stand-in whose divider clear ignored scan_mode was seen to fail here,
  // with the first edges after shift moving with the counter value, and a
  // netlist with one divider clear stage bypassed, whose trials agreed with
  // each other but came one edge early.
  task automatic report();
    int failures = 0;
    $display("event  start    fill    count  counter  assert_ns  release_ns  div2_first  div4_first  steady  unaligned");
    foreach (trials[i])
      $display("%5s  %-7s  %-6s  %5d  %7d  %9.1f  %10.1f  %10d  %10d  %6s  %9d",
               trials[i].kind, trials[i].start, trials[i].fill, trials[i].count, trials[i].counter,
               trials[i].assert_phase, trials[i].release_phase,
               trials[i].div2_first, trials[i].div4_first, trials[i].steady ? "yes" : "no",
               trials[i].unaligned);

    foreach (trials[i]) begin
      trial_t first = trials[0];
      bit after_reset = trials[i].kind == "reset";
      foreach (trials[j])
        if (trials[j].kind == trials[i].kind) begin
          first = trials[j];
          break;
        end
      if (trials[i].div2_first < 0 || trials[i].div4_first < 0 || !trials[i].steady ||
          trials[i].unaligned != 0 || (!$isunknown(trials[i].counter) && trials[i].counter != trials[i].expected) ||
          trials[i].div2_first != first.div2_first || trials[i].div4_first != first.div4_first ||
          trials[i].div2_first != (after_reset ? RESET_DIV2 : SCAN_DIV2) ||
          trials[i].div4_first != (after_reset ? RESET_DIV4 : SCAN_DIV4))
        failures++;
    end

    if (failures == 0)
      $display("DIVIDER PHASE PASS");
    else
      $error("DIVIDER PHASE FAIL: %0d of %0d trials differ", failures, trials.size());
  endtask

endmodule
