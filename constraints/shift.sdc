# ------------------------------------------------------------------------------
# shift.sdc  Scan-shift timing constraints
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name scan_clk -period 40.0000 [get_ports scan_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan mode selects scan_clk at both clock muxes, opens every clock gate and
# bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Scan enable high selects the scan data pin of every scan flop.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# Ports (scan_clk)
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# The tester drives every input and samples every output on the scan_clk
# edge. A quarter of the 40 ns period is left to it on each side, which the
# chain ends and the port registers meet with wide margin.
set shift_inputs  [get_ports {car_data[*] car_valid[*] m_axis_tready psel penable pwrite paddr[*] pwdata[*] rst_n presetn scan_in[*]}]
set shift_outputs [all_outputs]
set scan_outside  [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_outside -max 10.00 $shift_inputs
set_input_delay  {*}$scan_outside -min  0.00 $shift_inputs
set_output_delay {*}$scan_outside -max 10.00 $shift_outputs
set_output_delay {*}$scan_outside -min  0.00 $shift_outputs
