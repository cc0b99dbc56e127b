# trofa_fsync8: limits from the statement of work, eight-carrier derivative
kind = "block"
kit = "ihp-sg13g2"
cells = 72000                       # planned: twice the 36,000 synthesized cells estimated for eight carriers

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "TopMetal1"             # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

# clocks: setup at slow_1p08V_125C with OCV, hold at slow and fast
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.3333                  # 120 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 16.6667                 # 60 MHz, rising edges aligned to clk_core
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 33.3333                 # 30 MHz, rising edges aligned to clk_core
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0                    # 50 MHz, asynchronous to all other clocks
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0                    # 25 MHz, scan shift only
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# ports: budgets count from the mean clock arrival at the port registers
[[timing.port]]
name = ["car_data", "car_valid"]
modes = ["func"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = ["m_axis_tready"]
modes = ["func"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = ["m_axis_tdata", "m_axis_tkeep", "m_axis_tlast", "m_axis_tuser", "m_axis_tvalid"]
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata"]
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["prdata", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# goals: FIGURE lines of the testbench
[[goal]]
figure = "bench_carriers"
min = 8
max = 8

[[goal]]
figure = "throughput_per_carrier_mbps"
value = "bench_throughput_mbps / bench_carriers"
min = 240

[[goal]]
figure = "bench_throughput_mbps"
min = 1920                          # all eight carriers at full rate

[[goal]]
figure = "bench_max_latency_cycles"
max = 36

# outline: a 3:2 rectangle at 53% starting utilization, eight carriers
# (eight SRAM macros and 710,000 to 780,000 um2 of cells with every flop
# counted as its scan flop give a die of 3.69 to 3.80 mm2)
[[goal]]
figure = "die_area_um2"
min = 3600000
max = 3900000

# power: the workload run, every carrier at full rate, whole run, typical corner
[power]
workload = "test=workload"
mode = "func"
corner = "typ_1p20V_25C"

[[goal]]
figure = "power_mw"
max = 26.5                          # release 2.1: a fifth below release 2.0's 33.08 mW
