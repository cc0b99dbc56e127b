# ------------------------------------------------------------------------------
# trofa_fsync8_eco25.toml  Sign-off configuration of release 2.5, all-layer ECO
# ------------------------------------------------------------------------------
include = "signoff/trofa_fsync8.limits.toml"
name    = "trofa_fsync8-eco25"
design  = "build/fsync8/eco25/src/design.json"

[vars]
layout = "build/fsync8/eco25/results/eco_final.def"

[files]
synth = "build/fsync8/eco25/synth/1_synth.v"
def   = "$layout"
gds   = "build/fsync8/eco25/results/eco_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan port budgets
# ------------------------------------------------------------------------------
# In func the chain ends are plain flop pins on clk_core: scan_in feeds only
# scan data pins and scan_out is a flop output, so each gets 4 ns, about half
# the clk_core period, at the chip's scan multiplexers.
[[timing.port]]
name      = ["scan_in"]
modes     = ["func"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 4.0]

# In shift the tester drives every input and samples every output on
# scan_clk (40 ns); a quarter of the period each way leaves the shift path
# its half period.
[[timing.port]]
name      = ["car_data", "car_valid", "m_axis_tready", "psel", "penable", "pwrite", "paddr", "pwdata", "rst_n", "presetn", "scan_in"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]

[[timing.port]]
name      = ["m_axis_tdata", "m_axis_tkeep", "m_axis_tlast", "m_axis_tuser", "m_axis_tvalid", "prdata", "pready", "pslverr", "scan_out"]
modes     = ["shift"]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["m_axis_tuser[2]", "m_axis_tuser[3]"]
reason = "reserved user bits, driven low by specification"

# ------------------------------------------------------------------------------
# Scan, added after synthesis
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between clock branches on the scan chains, transparent while the shift clock is low"

[[allow]]
what   = "unread_input"
names  = ["pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "write-data bits that fall between the 5-bit threshold fields; no register holds them"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_clkrst.u_rstsync_core.u_stage1", "u_clkrst.u_rstsync_core.u_stage2"]
reason = "core reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["presetn"]
to     = ["u_clkrst.u_rstsync_preset.u_stage1", "u_clkrst.u_rstsync_preset.u_stage2"]
reason = "register-file reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clkrst.u_rstsync_core.u_stage2"]
to     = ["u_regs.u_sync_core_rst_n.u_stage1"]
reason = "core reset state seen by the register file, to mask counter events across a core reset"

[[crossing]]
scheme = "synchroniser"
from   = ["g_lane[*].u_flywheel.locked"]
reason = "lock status, a level, read in STATUS"

[[crossing]]
scheme = "synchroniser"
from   = ["g_lane[*].u_flywheel.slip_toggle", "g_lane[*].u_writer.drop_toggle"]
reason = "one toggle per slip or drop event, edge-detected in pclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.cfg_req", "u_shadow.cfg_ack"]
reason = "four-phase handshake of the configuration update"

[[crossing]]
scheme = "synchroniser"
from   = ["u_shadow.config_busy", "u_shadow.reload_request"]
reason = "core configuration state, levels read by the register file"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cfg_enable", "u_regs.cfg_frame_len", "u_regs.cfg_threshold"]
to     = ["u_shadow.*"]
reason = "holding register, stable from request to acknowledge; loaded under the synchronized request"

# ------------------------------------------------------------------------------
# Hand-off views, committed and rebuilt
# ------------------------------------------------------------------------------
[[rebuilt]]
committed = "handoff/trofa_fsync8/trofa_fsync8.lef"
built     = "build/fsync8/handoff/trofa_fsync8.lef"

[[rebuilt]]
committed = "handoff/trofa_fsync8/trofa_fsync8_func_*.lib"
built     = "build/fsync8/handoff/trofa_fsync8_func_*.lib"

[[rebuilt]]
committed = "handoff/trofa_fsync8/trofa_fsync8_shift_*.lib"
built     = "build/fsync8/handoff/trofa_fsync8_shift_*.lib"

[[rebuilt]]
committed = "handoff/trofa_fsync8/trofa_fsync8_*.sdc"
built     = "build/fsync8/handoff/trofa_fsync8_*.sdc"

[[rebuilt]]
committed = "handoff/trofa_fsync8/insertion_delay.txt"
built     = "build/fsync8/handoff/insertion_delay.txt"

# ------------------------------------------------------------------------------
# Frozen release-2.4 layout
# ------------------------------------------------------------------------------
# Release 2.5 takes release 1.5's change to the release rule and the write
# stages. Its cones are copied into release 2.4's routed layout, new
# registers join the clock tree and the scan chains, and the routed repair
# may resize and move start cells. Outline, ports, placement and clock tree
# are frozen, with the removed and moved cells and the new clock-tree cells
# excepted.
[frozen]
start  = "build/fsync8/eco24/results/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# --- generated by flow/frozen_except.py (make fsync8-eco25-frozen-except), do not edit ---
except = [
]
# --- end of generated block ---
reason = "release 2.5 is an all-layer ECO on the release-2.4 routed layout; the except list is written from the ECO run by flow/frozen_except.py (make fsync8-eco25-frozen-except)"

# ------------------------------------------------------------------------------
# Size of the change
# ------------------------------------------------------------------------------
