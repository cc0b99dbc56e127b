# ------------------------------------------------------------------------------
# trofa_fsync_eco15.toml  Sign-off configuration of release 1.5, all-layer ECO
# ------------------------------------------------------------------------------
include = "signoff/trofa_fsync.limits.toml"
name    = "trofa_fsync-eco15"
design  = "build/eco15/src/design.json"

[vars]
layout = "build/eco15/results/eco_final.def"

[files]
synth = "build/eco15/synth/1_synth.v"
def   = "$layout"
gds   = "build/eco15/results/eco_final.gds"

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
committed = "handoff/trofa_fsync.lef"
built     = "build/handoff/trofa_fsync.lef"

[[rebuilt]]
committed = "handoff/trofa_fsync_func_*.lib"
built     = "build/handoff/trofa_fsync_func_*.lib"

[[rebuilt]]
committed = "handoff/trofa_fsync_shift_*.lib"
built     = "build/handoff/trofa_fsync_shift_*.lib"

[[rebuilt]]
committed = "handoff/trofa_fsync_*.sdc"
built     = "build/handoff/trofa_fsync_*.sdc"

[[rebuilt]]
committed = "handoff/insertion_delay.txt"
built     = "build/handoff/insertion_delay.txt"

# ------------------------------------------------------------------------------
# Frozen release-1.4 layout
# ------------------------------------------------------------------------------
# Release 1.5 changes the release rule of the aligner and adds an output of
# each write stage. Its cones are copied into release 1.4's routed layout,
# new registers join the clock tree and the scan chains, and the routed
# repair may resize and move start cells. Outline, ports, placement and
# clock tree are frozen, with the removed and moved cells and the new
# clock-tree cells excepted. The spare clusters and the clock root are
# compared with release 1.4's DEF by the project's own check.
[frozen]
start  = "build/eco14/results/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# --- generated by flow/frozen_except.py (make eco15-frozen-except), do not edit ---
except = [
    # New registers, clock-tree sinks on clk_core leaves with room or on new leaves
    "u_aligner.dropped_q[0]$_DFF_PN0_",
    "u_aligner.dropped_q[1]$_DFF_PN0_",
    "u_aligner.dropped_q[2]$_DFF_PN0_",
    "u_aligner.dropped_q[3]$_DFF_PN0_",
    "u_aligner.dropped_q[4]$_DFF_PN0_",
    "u_aligner.dropped_q[5]$_DFF_PN0_",
    "u_aligner.moving_q[0]$_DFF_PN0_",
    "u_aligner.moving_q[1]$_DFF_PN0_",
    "u_aligner.moving_q[2]$_DFF_PN0_",
    "u_aligner.moving_q[3]$_DFF_PN0_",
    "u_aligner.moving_q[4]$_DFF_PN0_",
    "u_aligner.moving_q[5]$_DFF_PN0_",
    "u_aligner.past_head_q[0]$_DFF_PN0_",
    "u_aligner.past_head_q[1]$_DFF_PN0_",
    "u_aligner.past_head_q[2]$_DFF_PN0_",
    "u_aligner.past_head_q[3]$_DFF_PN0_",
    "u_aligner.past_head_q[4]$_DFF_PN0_",
    "u_aligner.past_head_q[5]$_DFF_PN0_",
    # New clk_core leaves, each on the parent net of the nearest leaf with room
    "clkbuf_eco_leaf_11",
    "clkbuf_eco_leaf_12",
    "clkbuf_eco_leaf_13",
    "clkbuf_eco_leaf_14",
    "clkbuf_eco_leaf_15",
    "clkbuf_eco_leaf_16",
    # Old drivers of the change points and gates left without loads, swept
    "eco_r13_aligner_4",
    "eco_r13_aligner_6",
    "eco_r13_aligner_7",
    "rebuffer10234",
    "remap10832",
    "remap10833",
    # Start cells moved by the legalization of the routed repair, most of them resized
    "eco_aligner_939",
    "eco_r13_aligner_38",
    "fanout10168",
    "fanout6055",
    "fanout6351",
    "rebuffer10754",
    "u_aligner._05253_",
    "u_aligner._05341_",
    # Added and not listed, since no kept check sees them: 154 gates copied from the patched netlist, 66 cells of the timing and electrical repair
]
# --- end of generated block ---
reason = "release 1.5 is an all-layer ECO on the release-1.4 routed layout; the except list is written from the ECO run by flow/frozen_except.py (make eco15-frozen-except)"

# ------------------------------------------------------------------------------
# Setup floor of the release
# ------------------------------------------------------------------------------
# Release 1.3's floor holds: the read-steering loop keeps at least 0.3 ns of
# setup at the slow corner in func.
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.3

# ------------------------------------------------------------------------------
# Size of the change
# ------------------------------------------------------------------------------
# From the cone step, proved equal to the patched netlist before the layout
# run: 296 aligner endpoints change, 295 of them behind 2 change points (the
# release decision) and one with its own cone, 158 gates are copied, 18
# flops are new (past_head_q, moving_q and dropped_q of each lane) and 6
# gates of the layout are left without loads. New flops take new clock
# leaves where no leaf has room, and the repairs add cells, so at most 158
# gates, 18 flops, 10 leaves and 80 repair cells may be added, and 14 cells
# beyond the swept gates removed. The routed repair may resize 30 start
# cells and move 15. The patch hands 422 nets to the route. The router
# reroutes about four times as many in the dense aligner area around them
# (1,718 in the ECO run), so at most 2,000 nets may be rerouted. Fill cells
# are not counted.
[[goal]]
figure = "cells_added"
max    = 266

[[goal]]
figure = "cells_removed"
min    = 6
max    = 20

[[goal]]
figure = "cells_resized"
max    = 30

[[goal]]
figure = "cells_moved"
max    = 15

[[goal]]
figure = "nets_rerouted"
min    = 422
max    = 2000
