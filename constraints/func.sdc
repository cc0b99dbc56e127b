# ------------------------------------------------------------------------------
# func.sdc  Functional-mode timing constraints
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# clk_core
create_clock -name clk_core -period  8.3333 [get_ports clk_core]

# Divided clocks are sourced at the root buffer ahead of the gates, because a
# source on the gate's own CLK pin stalls the timer and the tree builder.
set core_root [get_pins u_clkrst/u_core_root/u_cell/X]
create_generated_clock -name clk_div2 -source $core_root -edges {1 2 5} \
    [get_pins u_clkrst/u_icg_div2/u_cell/GCLK]
create_generated_clock -name clk_div4 -source $core_root -edges {1 2 9} \
    [get_pins u_clkrst/u_icg_div4/u_cell/GCLK]

# pclk
create_clock -name pclk     -period 20.0000 [get_ports pclk]

# Margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds the scan controls low, which selects clk_core and pclk
# at the clock muxes and the reset synchronizers at the reset muxes.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable low selects the functional data pin of every scan flop.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# Carrier and stream interface (clk_core)
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set carrier_inputs [get_ports {car_data[*] car_valid[*] m_axis_tready}]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid}]
set core_outside   [at_mean_arrival clk_core]

set_input_delay  {*}$core_outside -max 3.75 $carrier_inputs
set_input_delay  {*}$core_outside -min 0.00 $carrier_inputs
set_output_delay {*}$core_outside -max 4.20 $stream_outputs
set_output_delay {*}$core_outside -min 0.00 $stream_outputs

# ------------------------------------------------------------------------------
# APB interface (pclk)
# ------------------------------------------------------------------------------

set apb_inputs  [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set apb_outside [at_mean_arrival pclk]

set_input_delay  {*}$apb_outside -max 8.00 $apb_inputs
set_input_delay  {*}$apb_outside -min 0.00 $apb_inputs
set_output_delay {*}$apb_outside -max 8.00 $apb_outputs
set_output_delay {*}$apb_outside -min 0.00 $apb_outputs

# ------------------------------------------------------------------------------
# Scan ports (clk_core)
# ------------------------------------------------------------------------------

# The scan ports carry no data in this mode, but the chain ends are functional
# flops, so they keep a half-period budget against clk_core.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$core_outside -max 4.00 $scan_inputs
set_input_delay  {*}$core_outside -min 0.00 $scan_inputs
set_output_delay {*}$core_outside -max 4.00 $scan_outputs
set_output_delay {*}$core_outside -min 0.00 $scan_outputs

# ------------------------------------------------------------------------------
# Crossings between pclk and the core clocks
# ------------------------------------------------------------------------------

set core_clocks [get_clocks {clk_core clk_div2 clk_div4}]

# pclk is asynchronous to the core clocks. Every crossing ends in a two-flop
# synchronizer or loads from a holding register that is stable from request to
# acknowledge, so only the wire and logic delay is bounded, to one clk_core
# period, and hold is not checked.
set_max_delay 8.3333 -ignore_clock_latency -from [get_clocks pclk] -to $core_clocks
# Same reason as above, for the reverse direction.
set_max_delay 8.3333 -ignore_clock_latency -from $core_clocks -to [get_clocks pclk]
# Hold is meaningless across asynchronous clocks (see the bound above).
set_false_path -hold -from [get_clocks pclk] -to $core_clocks
# Same reason, reverse direction.
set_false_path -hold -from $core_clocks -to [get_clocks pclk]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# rst_n and presetn assert asynchronously and are released through reset
# synchronizers, so their port paths are bounded rather than timed to a clock.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# No hold relation exists for an asynchronous reset input (bounded above).
set_false_path -hold -from [get_ports {rst_n presetn}]
