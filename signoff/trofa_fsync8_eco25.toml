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
    # New registers, clock-tree sinks on clk_core leaves with room or on new leaves
    "u_aligner.dropped_q[0]$_DFF_PN0_",
    "u_aligner.dropped_q[1]$_DFF_PN0_",
    "u_aligner.dropped_q[2]$_DFF_PN0_",
    "u_aligner.dropped_q[3]$_DFF_PN0_",
    "u_aligner.dropped_q[4]$_DFF_PN0_",
    "u_aligner.dropped_q[5]$_DFF_PN0_",
    "u_aligner.dropped_q[6]$_DFF_PN0_",
    "u_aligner.dropped_q[7]$_DFF_PN0_",
    "u_aligner.moving_q[0]$_DFF_PN0_",
    "u_aligner.moving_q[1]$_DFF_PN0_",
    "u_aligner.moving_q[2]$_DFF_PN0_",
    "u_aligner.moving_q[3]$_DFF_PN0_",
    "u_aligner.moving_q[4]$_DFF_PN0_",
    "u_aligner.moving_q[5]$_DFF_PN0_",
    "u_aligner.moving_q[6]$_DFF_PN0_",
    "u_aligner.moving_q[7]$_DFF_PN0_",
    "u_aligner.past_head_q[0]$_DFF_PN0_",
    "u_aligner.past_head_q[1]$_DFF_PN0_",
    "u_aligner.past_head_q[2]$_DFF_PN0_",
    "u_aligner.past_head_q[3]$_DFF_PN0_",
    "u_aligner.past_head_q[4]$_DFF_PN0_",
    "u_aligner.past_head_q[5]$_DFF_PN0_",
    "u_aligner.past_head_q[6]$_DFF_PN0_",
    "u_aligner.past_head_q[7]$_DFF_PN0_",
    # New clk_core leaves, each on the parent net of the nearest leaf with room
    "clkbuf_eco_leaf_1",
    "clkbuf_eco_leaf_2",
    "clkbuf_eco_leaf_3",
    "clkbuf_eco_leaf_4",
    # Old drivers of the change points and gates left without loads, swept
    "eco_r24_lane3_flywheel_1",
    "eco_r24_lane3_flywheel_10",
    "eco_r24_lane3_flywheel_11",
    "eco_r24_lane3_flywheel_12",
    "eco_r24_lane3_flywheel_13",
    "eco_r24_lane3_flywheel_14",
    "eco_r24_lane3_flywheel_15",
    "eco_r24_lane3_flywheel_16",
    "eco_r24_lane3_flywheel_17",
    "eco_r24_lane3_flywheel_18",
    "eco_r24_lane3_flywheel_19",
    "eco_r24_lane3_flywheel_2",
    "eco_r24_lane3_flywheel_20",
    "eco_r24_lane3_flywheel_21",
    "eco_r24_lane3_flywheel_22",
    "eco_r24_lane3_flywheel_23",
    "eco_r24_lane3_flywheel_24",
    "eco_r24_lane3_flywheel_25",
    "eco_r24_lane3_flywheel_26",
    "eco_r24_lane3_flywheel_27",
    "eco_r24_lane3_flywheel_28",
    "eco_r24_lane3_flywheel_29",
    "eco_r24_lane3_flywheel_3",
    "eco_r24_lane3_flywheel_30",
    "eco_r24_lane3_flywheel_31",
    "eco_r24_lane3_flywheel_32",
    "eco_r24_lane3_flywheel_33",
    "eco_r24_lane3_flywheel_34",
    "eco_r24_lane3_flywheel_35",
    "eco_r24_lane3_flywheel_36",
    "eco_r24_lane3_flywheel_37",
    "eco_r24_lane3_flywheel_38",
    "eco_r24_lane3_flywheel_39",
    "eco_r24_lane3_flywheel_4",
    "eco_r24_lane3_flywheel_41",
    "eco_r24_lane3_flywheel_42",
    "eco_r24_lane3_flywheel_43",
    "eco_r24_lane3_flywheel_44",
    "eco_r24_lane3_flywheel_45",
    "eco_r24_lane3_flywheel_46",
    "eco_r24_lane3_flywheel_47",
    "eco_r24_lane3_flywheel_48",
    "eco_r24_lane3_flywheel_49",
    "eco_r24_lane3_flywheel_5",
    "eco_r24_lane3_flywheel_50",
    "eco_r24_lane3_flywheel_51",
    "eco_r24_lane3_flywheel_52",
    "eco_r24_lane3_flywheel_53",
    "eco_r24_lane3_flywheel_54",
    "eco_r24_lane3_flywheel_55",
    "eco_r24_lane3_flywheel_56",
    "eco_r24_lane3_flywheel_57",
    "eco_r24_lane3_flywheel_58",
    "eco_r24_lane3_flywheel_59",
    "eco_r24_lane3_flywheel_6",
    "eco_r24_lane3_flywheel_60",
    "eco_r24_lane3_flywheel_61",
    "eco_r24_lane3_flywheel_62",
    "eco_r24_lane3_flywheel_63",
    "eco_r24_lane3_flywheel_64",
    "eco_r24_lane3_flywheel_65",
    "eco_r24_lane3_flywheel_7",
    "eco_r24_lane3_flywheel_8",
    "eco_r24_lane3_flywheel_9",
    "fanout13454",
    "rebuffer4871",
    "remap11721",
    "remap11722",
    "remap11723",
    "remap11745",
    "remap11751",
    "u_aligner._08031_",
    "u_aligner._08040_",
    "u_aligner._08044_",
    "u_aligner._08045_",
    "u_aligner._08049_",
    "u_aligner._08366_",
    "u_aligner._09344_",
    # Start cells moved by the legalization of the routed repair, most of them resized
    "rebuffer3797",
    # Added and not listed, since no kept check sees them: 323 gates copied from the patched netlist, 111 cells of the timing and electrical repair
]
# --- end of generated block ---
reason = "release 2.5 is an all-layer ECO on the release-2.4 routed layout; the except list is written from the ECO run by flow/frozen_except.py (make fsync8-eco25-frozen-except)"

# ------------------------------------------------------------------------------
# Size of the change
# ------------------------------------------------------------------------------
# From the cone step, proved equal to the patched netlist before the layout
# run: 361 endpoints change, 337 of them behind 7 change points (the release
# logic) and 24 with their own cones (the 23 inputs of lane 3's
# flywheel that the patched synthesis maps on other registers of equal
# value, as in release 2.4, and one of the aligner), 334 gates are copied, 24
# flops are new (past_head_q, moving_q and dropped_q of each lane) and 78
# gates of the layout are left without loads. At most 334 gates, 24 flops,
# 10 leaves and 130 repair cells may be added, and 17 cells beyond the
# swept gates removed. The routed repair may resize 20 start cells and move
# 10. The patch hands 818 nets to the route, and with 1.7 times that for the
# neighbours that the router moves, at most 1,400 nets may be rerouted. Fill
# cells are not counted.
[[goal]]
figure = "cells_added"
max    = 498

[[goal]]
figure = "cells_removed"
min    = 78
max    = 95

[[goal]]
figure = "cells_resized"
max    = 20

[[goal]]
figure = "cells_moved"
max    = 10

[[goal]]
figure = "nets_rerouted"
min    = 818
max    = 1400
