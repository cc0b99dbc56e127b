# ------------------------------------------------------------------------------
# trofa_fsync_eco.toml  Sign-off configuration of release 1.1, the ECO layout
# ------------------------------------------------------------------------------
include = "signoff/trofa_fsync.limits.toml"
name    = "trofa_fsync-eco"
design  = "build/eco/src/design.json"

[vars]
layout = "build/eco/results/eco_final.def"

[files]
synth = "build/eco/synth/1_synth.v"
def   = "$layout"
gds   = "build/eco/results/eco_final.gds"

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
# Hand-off views of release 1.1, committed and rebuilt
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
# Frozen release-1.0 layout
# ------------------------------------------------------------------------------
[frozen]
start  = "build/flow/results/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# --- generated by flow/frozen_except.py (make eco-frozen-except), do not edit ---
except = [
    # New registers u_aligner.far_q, clock-tree sinks on clk_core leaves with room
    "u_aligner.far_q[0]$_DFFE_PN0P_",
    "u_aligner.far_q[1]$_DFFE_PN0P_",
    "u_aligner.far_q[2]$_DFFE_PN0P_",
    "u_aligner.far_q[3]$_DFFE_PN0P_",
    "u_aligner.far_q[4]$_DFFE_PN0P_",
    "u_aligner.far_q[5]$_DFFE_PN0P_",
    # Old drivers of the change points and gates left without loads, swept
    "fanout9539",
    "g_lane[0].u_writer._0959_",
    "g_lane[0].u_writer._0960_",
    "g_lane[0].u_writer._1477_",
    "g_lane[1].u_writer._0951_",
    "g_lane[1].u_writer._0952_",
    "g_lane[1].u_writer._1470_",
    "g_lane[2].u_writer._0959_",
    "g_lane[2].u_writer._0960_",
    "g_lane[2].u_writer._1217_",
    "g_lane[3].u_writer._0891_",
    "g_lane[3].u_writer._0892_",
    "g_lane[3].u_writer._0896_",
    "g_lane[3].u_writer._0897_",
    "g_lane[3].u_writer._0898_",
    "g_lane[3].u_writer._0945_",
    "g_lane[3].u_writer._0946_",
    "g_lane[3].u_writer._1035_",
    "g_lane[3].u_writer._1460_",
    "g_lane[3].u_writer._1694_",
    "g_lane[3].u_writer._1695_",
    "g_lane[4].u_writer._0964_",
    "g_lane[4].u_writer._0965_",
    "g_lane[4].u_writer._0967_",
    "g_lane[4].u_writer._1476_",
    "g_lane[4].u_writer._1477_",
    "g_lane[5].u_writer._0950_",
    "g_lane[5].u_writer._0951_",
    "g_lane[5].u_writer._1471_",
    "rebuffer109",
    "rebuffer3235",
    "rebuffer3254",
    "rebuffer3526",
    "rebuffer5149",
    "rebuffer5721",
    "rebuffer5746",
    "rebuffer5750",
    "rebuffer5755",
    "rebuffer8341",
    "rebuffer8362",
    "rebuffer8502",
    "rebuffer8505",
    "rebuffer8512",
    "u_aligner._05162_",
    "u_aligner._05204_",
    "u_aligner._05206_",
    "u_aligner._05209_",
    "u_aligner._05210_",
    "u_aligner._05211_",
    "u_aligner._05212_",
    "u_aligner._05229_",
    "u_aligner._05230_",
    "u_aligner._05231_",
    "u_aligner._05347_",
    "u_aligner._05348_",
    "u_aligner._05349_",
    "u_aligner._05350_",
    "u_aligner._05351_",
    "u_aligner._05352_",
    "u_aligner._05353_",
    "u_aligner._05354_",
    "u_aligner._05356_",
    "u_aligner._05357_",
    "u_aligner._05358_",
    "u_aligner._05359_",
    "u_aligner._05405_",
    "u_aligner._05406_",
    "u_aligner._05408_",
    "u_aligner._05411_",
    "u_aligner._05495_",
    "u_aligner._05507_",
    "u_aligner._05520_",
    "u_aligner._05545_",
    "u_aligner._05559_",
    "u_aligner._05560_",
    "u_aligner._05561_",
    "u_aligner._05585_",
    "u_aligner._05586_",
    "u_aligner._05587_",
    "u_aligner._05588_",
    "u_aligner._05589_",
    "u_aligner._05590_",
    "u_aligner._05592_",
    "u_aligner._05593_",
    "u_aligner._05594_",
    "u_aligner._05596_",
    "u_aligner._05597_",
    "u_aligner._05598_",
    "u_aligner._05600_",
    "u_aligner._05601_",
    "u_aligner._05602_",
    "u_aligner._05627_",
    "u_aligner._05643_",
    "u_aligner._05803_",
    "u_aligner._05858_",
    "u_aligner._05883_",
    "u_aligner._05884_",
    "u_aligner._05891_",
    "u_aligner._05893_",
    "u_aligner._05895_",
    "u_aligner._05896_",
    "u_aligner._05897_",
    "u_aligner._05898_",
    "u_aligner._05921_",
    "u_aligner._05922_",
    "u_aligner._05923_",
    "u_aligner._05924_",
    "u_aligner._05925_",
    "u_aligner._05926_",
    "u_aligner._05927_",
    "u_aligner._05928_",
    "u_aligner._05929_",
    "u_aligner._05930_",
    "u_aligner._05932_",
    "u_aligner._05933_",
    "u_aligner._05934_",
    "u_aligner._05935_",
    "u_aligner._05936_",
    "u_aligner._05938_",
    "u_aligner._05944_",
    "u_aligner._05948_",
    "u_aligner._05955_",
    "u_aligner._05972_",
    "u_aligner._05973_",
    "u_aligner._05977_",
    "u_aligner._05978_",
    "u_aligner._05980_",
    "u_aligner._05981_",
    "u_aligner._05985_",
    "u_aligner._05986_",
    "u_aligner._05987_",
    "u_aligner._05988_",
    "u_aligner._06012_",
    "u_aligner._06013_",
    "u_aligner._06014_",
    "u_aligner._06015_",
    "u_aligner._06016_",
    "u_aligner._06017_",
    "u_aligner._06018_",
    "u_aligner._06019_",
    "u_aligner._06020_",
    "u_aligner._06022_",
    "u_aligner._06023_",
    "u_aligner._06024_",
    "u_aligner._06025_",
    "u_aligner._06026_",
    "u_aligner._06027_",
    "u_aligner._06111_",
    "u_aligner._06123_",
    "u_aligner._06136_",
    "u_aligner._06161_",
    "u_aligner._06175_",
    "u_aligner._06176_",
    "u_aligner._06177_",
    "u_aligner._06200_",
    "u_aligner._06201_",
    "u_aligner._06203_",
    "u_aligner._06204_",
    "u_aligner._06205_",
    "u_aligner._06207_",
    "u_aligner._06208_",
    "u_aligner._06209_",
    "u_aligner._06211_",
    "u_aligner._06212_",
    "u_aligner._06213_",
    "u_aligner._06219_",
    "u_aligner._06220_",
    "u_aligner._06222_",
    "u_aligner._06223_",
    "u_aligner._06224_",
    "u_aligner._06225_",
    "u_aligner._06226_",
    "u_aligner._06227_",
    "u_aligner._06229_",
    "u_aligner._06230_",
    "u_aligner._06231_",
    "u_aligner._06233_",
    "u_aligner._06302_",
    "u_aligner._06304_",
    "u_aligner._06316_",
    "u_aligner._06326_",
    "u_aligner._06410_",
    "u_aligner._06411_",
    "u_aligner._06412_",
    "u_aligner._06414_",
    "u_aligner._06415_",
    "u_aligner._06419_",
    "u_aligner._06420_",
    "u_aligner._06422_",
    "u_aligner._06426_",
    "u_aligner._06427_",
    "u_aligner._06428_",
    "u_aligner._06429_",
    "u_aligner._06453_",
    "u_aligner._06454_",
    "u_aligner._06455_",
    "u_aligner._06456_",
    "u_aligner._06457_",
    "u_aligner._06459_",
    "u_aligner._06460_",
    "u_aligner._06461_",
    "u_aligner._06463_",
    "u_aligner._06464_",
    "u_aligner._06465_",
    "u_aligner._06466_",
    "u_aligner._06479_",
    "u_aligner._06507_",
    "u_aligner._06508_",
    "u_aligner._06509_",
    "u_aligner._06510_",
    "u_aligner._06511_",
    "u_aligner._06512_",
    "u_aligner._06513_",
    "u_aligner._06514_",
    "u_aligner._06515_",
    "u_aligner._06517_",
    "u_aligner._06518_",
    "u_aligner._06519_",
    "u_aligner._06811_",
    "u_aligner._06812_",
    "u_aligner._06813_",
    "u_aligner._06815_",
    "u_aligner._06816_",
    "u_aligner._06817_",
    "u_aligner._06818_",
    "u_aligner._06819_",
    "u_aligner._06823_",
    "u_aligner._06824_",
    "u_aligner._06825_",
    "u_aligner._06826_",
    "u_aligner._06829_",
    "u_aligner._06830_",
    "u_aligner._06831_",
    "u_aligner._06832_",
    "u_aligner._06833_",
    "u_aligner._06836_",
    "u_aligner._06837_",
    "u_aligner._06838_",
    "u_aligner._06839_",
    "u_aligner._06842_",
    "u_aligner._06843_",
    "u_aligner._06844_",
    "u_aligner._06845_",
    "u_aligner._06847_",
    "u_aligner._06848_",
    "u_aligner._06849_",
    "u_aligner._06850_",
    "u_aligner._06853_",
    "u_aligner._06854_",
    "u_aligner._06855_",
    "u_aligner._06856_",
    "u_aligner._06857_",
    "u_aligner._06859_",
    "u_aligner._06860_",
    "u_aligner._06861_",
    "u_aligner._06864_",
    "u_aligner._06865_",
    "u_aligner._06866_",
    "u_aligner._06867_",
    "u_aligner._06868_",
    "u_aligner._06869_",
    "u_aligner._06870_",
    "u_aligner._06871_",
    "u_aligner._06873_",
    "u_aligner._06874_",
    "u_aligner._06875_",
    "u_aligner._06876_",
    "u_aligner._06877_",
    "u_aligner._06879_",
    "u_aligner._06880_",
    "u_aligner._06881_",
    "u_aligner._06883_",
    "u_aligner._06884_",
    "u_aligner._06887_",
    "u_aligner._06888_",
    "u_aligner._06889_",
    "u_aligner._06890_",
    "u_aligner._06891_",
    "u_aligner._06892_",
    "u_aligner._06894_",
    "u_aligner._06895_",
    "u_aligner._06896_",
    "u_aligner._06897_",
    "u_aligner._06900_",
    "u_aligner._06901_",
    "u_aligner._06902_",
    "u_aligner._06903_",
    "u_aligner._06904_",
    "u_aligner._06906_",
    "u_aligner._06907_",
    "u_aligner._06908_",
    "u_aligner._06909_",
    "u_aligner._06911_",
    "u_aligner._06912_",
    "u_aligner._06913_",
    "u_aligner._06914_",
    "u_aligner._06917_",
    "u_aligner._06919_",
    "u_aligner._06920_",
    "u_aligner._06921_",
    "u_aligner._06922_",
    "u_aligner._06923_",
    "u_aligner._06925_",
    "u_aligner._06926_",
    "u_aligner._06927_",
    "u_aligner._06928_",
    "u_aligner._06929_",
    "u_aligner._06931_",
    "u_aligner._06932_",
    "u_aligner._06933_",
    "u_aligner._06934_",
    "u_aligner._06935_",
    "u_aligner._06936_",
    "u_aligner._06937_",
    "u_aligner._06941_",
    "u_aligner._06942_",
    "u_aligner._06943_",
    "u_aligner._06946_",
    "u_aligner._06947_",
    "u_aligner._06948_",
    "u_aligner._06949_",
    "u_aligner._06951_",
    "u_aligner._06952_",
    "u_aligner._06953_",
    "u_aligner._06954_",
    "u_aligner._06956_",
    "u_aligner._06957_",
    "u_aligner._06958_",
    "u_aligner._06959_",
    "u_aligner._06960_",
    "u_aligner._06961_",
    "u_aligner._06962_",
    "u_aligner._06963_",
    "u_aligner._06964_",
    "u_aligner._06968_",
    "u_aligner._06969_",
    "u_aligner._06970_",
    "u_aligner._06972_",
    "u_aligner._06974_",
    "u_aligner._06975_",
    "u_aligner._06976_",
    "u_aligner._06977_",
    "u_aligner._06978_",
    "u_aligner._06980_",
    "u_aligner._06981_",
    "u_aligner._06982_",
    "u_aligner._06983_",
    "u_aligner._06985_",
    "u_aligner._06986_",
    "u_aligner._06987_",
    "u_aligner._06989_",
    "u_aligner._06990_",
    "u_aligner._06991_",
    "u_aligner._06992_",
    "u_aligner._06996_",
    "u_aligner._06997_",
    "u_aligner._06998_",
    "u_aligner._07001_",
    "u_aligner._07002_",
    "u_aligner._07003_",
    "u_aligner._07004_",
    "u_aligner._07006_",
    "u_aligner._07007_",
    "u_aligner._07008_",
    "u_aligner._07009_",
    "u_aligner._07010_",
    "u_aligner._07011_",
    "u_aligner._07012_",
    "u_aligner._07013_",
    "u_aligner._07015_",
    "u_aligner._07016_",
    "u_aligner._07017_",
    "u_aligner._07018_",
    "u_aligner._07020_",
    "u_aligner._07021_",
    "u_aligner._07022_",
    "u_aligner._07023_",
    "u_aligner._07025_",
    "u_aligner._07026_",
    "u_aligner._07030_",
    "u_aligner._07031_",
    "u_aligner._07032_",
    "u_aligner._07033_",
    "u_aligner._07035_",
    "u_aligner._07036_",
    "u_aligner._07037_",
    "u_aligner._07038_",
    "u_aligner._07041_",
    "u_aligner._07042_",
    "u_aligner._07043_",
    "u_aligner._07044_",
    "u_aligner._07046_",
    "u_aligner._07047_",
    "u_aligner._07048_",
    "u_aligner._07049_",
    "u_aligner._07051_",
    "u_aligner._07052_",
    "u_aligner._07053_",
    "u_aligner._07054_",
    "u_aligner._07055_",
    "u_aligner._07056_",
    "u_aligner._07057_",
    "u_aligner._07058_",
    "u_aligner._07059_",
    "u_aligner._07065_",
    "u_aligner._07066_",
    "u_aligner._07067_",
    "u_aligner._07068_",
    "u_aligner._07069_",
    "u_aligner._07070_",
    "u_aligner._07071_",
    "u_aligner._07073_",
    "u_aligner._07074_",
    "u_aligner._07075_",
    "u_aligner._07076_",
    "u_aligner._07078_",
    "u_aligner._07079_",
    "u_aligner._07080_",
    "u_aligner._07081_",
    "u_aligner._07084_",
    "u_aligner._07085_",
    "u_aligner._07086_",
    "u_aligner._07087_",
    "u_aligner._07089_",
    "u_aligner._07090_",
    "u_aligner._07091_",
    "u_aligner._07092_",
    "u_aligner._07093_",
    "u_aligner._07094_",
    "u_aligner._07095_",
    "u_aligner._07097_",
    "u_aligner._07098_",
    "u_aligner._07099_",
    "u_aligner._07100_",
    "u_aligner._07102_",
    "u_aligner._07103_",
    "u_aligner._07104_",
    "u_aligner._07105_",
    "u_aligner._07107_",
    "u_aligner._07108_",
    "u_aligner._07109_",
    "u_aligner._07110_",
    "u_aligner._07111_",
    "u_aligner._07317_",
    "u_aligner._07318_",
    "u_aligner._07319_",
    "u_aligner._07320_",
    "u_aligner._07321_",
    "u_aligner._07323_",
    "u_aligner._07324_",
    "u_aligner._07325_",
    "u_aligner._07326_",
    "u_aligner._07327_",
    "u_aligner._07328_",
    "u_aligner._07329_",
    "u_aligner._07330_",
    "u_aligner._07331_",
    "u_aligner._07332_",
    "u_aligner._07333_",
    "u_aligner._07335_",
    "u_aligner._07336_",
    "u_aligner._07337_",
    "u_aligner._07338_",
    "u_aligner._07340_",
    "u_aligner._07341_",
    "u_aligner._07342_",
    "u_aligner._07828_",
    "u_aligner._07829_",
    "u_aligner._07830_",
    "u_aligner._07934_",
    "u_aligner._07935_",
    "u_aligner._07936_",
    "u_aligner._07937_",
    "u_aligner._07938_",
    "u_aligner._07939_",
    "u_aligner._07940_",
    "u_aligner._07941_",
    "u_aligner._07942_",
    "u_aligner._07943_",
    "u_aligner._07944_",
    "u_aligner._07945_",
    "u_aligner._09378_",
    "u_aligner._09379_",
    "u_aligner._09383_",
    "u_aligner._09384_",
    "u_aligner._09385_",
    "u_aligner._09386_",
    "u_aligner._09387_",
    "u_aligner._09388_",
    "u_aligner._09389_",
    "u_aligner._09390_",
    "u_aligner._09391_",
    "u_aligner._09392_",
    "u_aligner._09393_",
    "u_aligner._09394_",
    "u_aligner._09397_",
    "u_aligner._09398_",
    "u_aligner._09399_",
    "u_aligner._09400_",
    "u_aligner._09402_",
    "u_aligner._09403_",
    "u_aligner._09404_",
    "u_aligner._09408_",
    "u_aligner._09409_",
    "u_aligner._09411_",
    "u_aligner._09412_",
    "u_aligner._09413_",
    "u_aligner._09414_",
    "u_aligner._09418_",
    "u_aligner._09419_",
    "u_aligner._09420_",
    "u_aligner._09421_",
    "u_aligner._09423_",
    "u_aligner._09424_",
    "u_aligner._09428_",
    "u_aligner._09429_",
    "u_aligner._09430_",
    "u_aligner._09432_",
    "u_aligner._09433_",
    "u_aligner._09434_",
    "u_aligner._09435_",
    "u_aligner._09438_",
    "u_aligner._09439_",
    "u_aligner._09440_",
    "u_aligner._09441_",
    "u_aligner._09442_",
    "u_aligner._09443_",
    "u_aligner._09444_",
    "u_aligner._09445_",
    "u_aligner._09446_",
    "u_aligner._09447_",
    "u_aligner._09449_",
    "u_aligner._09450_",
    "u_aligner._09451_",
    "u_aligner._09452_",
    "u_aligner._09455_",
    "u_aligner._09456_",
    "u_aligner._09457_",
    "u_aligner._09461_",
    "u_aligner._09462_",
    "u_aligner._09463_",
    "u_aligner._09465_",
    "u_aligner._09466_",
    "u_aligner._09467_",
    "u_aligner._09471_",
    "u_aligner._09472_",
    "u_aligner._09473_",
    "u_aligner._09475_",
    "u_aligner._09476_",
    "u_aligner._09477_",
    "u_aligner._09481_",
    "u_aligner._09482_",
    "u_aligner._09483_",
    "u_aligner._09485_",
    "u_aligner._09486_",
    "u_aligner._09487_",
    "u_aligner._09490_",
    "u_aligner._09491_",
    "u_aligner._09492_",
    "u_aligner._09493_",
    "u_aligner._09495_",
    "u_aligner._09496_",
    "u_aligner._09497_",
    "u_aligner._09498_",
    "u_aligner._09499_",
    "u_aligner._09500_",
    "u_aligner._09501_",
    "u_aligner._09502_",
    "u_aligner._09503_",
    "u_aligner._09504_",
    "u_aligner._09505_",
    "u_aligner._09506_",
    "u_aligner._09507_",
    "u_aligner._09508_",
    "u_aligner._09510_",
    "u_aligner._09511_",
    "u_aligner._09512_",
    "u_aligner._09513_",
    "u_aligner._09516_",
    "u_aligner._09517_",
    "u_aligner._09518_",
    "u_aligner._09519_",
    "u_aligner._09523_",
    "u_aligner._09524_",
    "u_aligner._09526_",
    "u_aligner._09527_",
    "u_aligner._09528_",
    "u_aligner._09529_",
    "u_aligner._09533_",
    "u_aligner._09534_",
    "u_aligner._09536_",
    "u_aligner._09537_",
    "u_aligner._09538_",
    "u_aligner._09542_",
    "u_aligner._09543_",
    "u_aligner._09544_",
    "u_aligner._09546_",
    "u_aligner._09547_",
    "u_aligner._09548_",
    "u_aligner._09549_",
    "u_aligner._09552_",
    "u_aligner._09553_",
    "u_aligner._09555_",
    "u_aligner._09556_",
    "u_aligner._09557_",
    "u_aligner._09558_",
    "u_aligner._09559_",
    "u_aligner._09560_",
    "u_aligner._09561_",
    "u_aligner._09562_",
    "u_aligner._09563_",
    "u_aligner._09564_",
    "u_aligner._09565_",
    "u_aligner._09566_",
    "u_aligner._09567_",
    "u_aligner._09568_",
    "u_aligner._09571_",
    "u_aligner._09572_",
    "u_aligner._09573_",
    "u_aligner._09575_",
    "u_aligner._09576_",
    "u_aligner._09577_",
    "u_aligner._09581_",
    "u_aligner._09582_",
    "u_aligner._09583_",
    "u_aligner._09585_",
    "u_aligner._09586_",
    "u_aligner._09587_",
    "u_aligner._09588_",
    "u_aligner._09589_",
    "u_aligner._09590_",
    "u_aligner._09591_",
    "u_aligner._09595_",
    "u_aligner._09596_",
    "u_aligner._09597_",
    "u_aligner._09598_",
    "u_aligner._09600_",
    "u_aligner._09601_",
    "u_aligner._09602_",
    "u_aligner._09606_",
    "u_aligner._09607_",
    "u_aligner._09609_",
    "u_aligner._09610_",
    "u_aligner._09611_",
    "u_aligner._09614_",
    "u_aligner._09615_",
    "u_aligner._09616_",
    "u_aligner._09620_",
    "u_aligner._09621_",
    "u_aligner._09622_",
    "u_aligner._09623_",
    "u_aligner._09624_",
    "u_aligner._09625_",
    "u_aligner._09626_",
    "u_aligner._09627_",
    "u_aligner._09628_",
    "u_aligner._09629_",
    "u_aligner._09630_",
    "u_aligner._09631_",
    "u_aligner._09635_",
    "u_aligner._09636_",
    "u_aligner._09637_",
    "u_aligner._09639_",
    "u_aligner._09640_",
    "u_aligner._09641_",
    "u_aligner._09642_",
    "u_aligner._09643_",
    "u_aligner._09647_",
    "u_aligner._09648_",
    "u_aligner._09649_",
    "u_aligner._09650_",
    "u_aligner._09652_",
    "u_aligner._09653_",
    "u_aligner._09654_",
    "u_aligner._09658_",
    "u_aligner._09659_",
    "u_aligner._09660_",
    "u_aligner._09662_",
    "u_aligner._09663_",
    "u_aligner._09664_",
    "u_aligner._09668_",
    "u_aligner._09669_",
    "u_aligner._09670_",
    "u_aligner._09672_",
    "u_aligner._09673_",
    "u_aligner._09674_",
    "u_aligner._09677_",
    "u_aligner._09678_",
    "u_aligner._09679_",
    "u_aligner._09680_",
    "u_aligner._09681_",
    "u_aligner._09682_",
    "u_aligner._09683_",
    "u_aligner._09684_",
    "u_aligner._09685_",
    "u_aligner._09686_",
    "u_aligner._09687_",
    "u_aligner._09688_",
    "u_aligner._09689_",
    "u_aligner._09690_",
    "u_aligner._09691_",
    "u_aligner._09692_",
    "u_aligner._09694_",
    "u_aligner._09695_",
    "u_aligner._09696_",
    "u_aligner._09699_",
    "u_aligner._09700_",
    "u_aligner._09701_",
    "u_aligner._09702_",
    "u_aligner._09706_",
    "u_aligner._09707_",
    "u_aligner._09708_",
    "u_aligner._09710_",
    "u_aligner._09711_",
    "u_aligner._09712_",
    "u_aligner._09713_",
    "u_aligner._09717_",
    "u_aligner._09718_",
    "u_aligner._09719_",
    "u_aligner._09721_",
    "u_aligner._09722_",
    "u_aligner._09723_",
    "u_aligner._09727_",
    "u_aligner._09728_",
    "u_aligner._09729_",
    "u_aligner._09731_",
    "u_aligner._09732_",
    "u_aligner._09733_",
    "u_aligner._09736_",
    "u_aligner._09737_",
    "u_aligner._09738_",
    "u_aligner._09791_",
    "u_aligner._09792_",
    "u_aligner._09793_",
    "u_aligner._09794_",
    "u_aligner._09795_",
    "u_aligner._09796_",
    "u_aligner._09797_",
    "u_aligner._09798_",
    "u_aligner._09799_",
    "u_aligner._09800_",
    "u_aligner._09801_",
    "u_aligner._09802_",
    "u_aligner._09803_",
    "u_aligner._09804_",
    "u_aligner._09805_",
    "u_aligner._09806_",
    "u_aligner._09807_",
    "u_aligner._09808_",
    "u_aligner._09809_",
    "u_aligner._09810_",
    "u_aligner._09811_",
    "u_aligner._09812_",
    "u_aligner._09813_",
    "u_aligner._09814_",
    "u_aligner._09815_",
    "u_aligner._09816_",
    "u_aligner._09817_",
    "u_aligner._09818_",
    "u_aligner._09819_",
    "u_aligner._09820_",
    "u_aligner._09821_",
    "u_aligner._09822_",
    "u_aligner._09823_",
    "u_aligner._09824_",
    "u_aligner._09825_",
    "u_aligner._09826_",
    "u_aligner._09828_",
    "u_aligner._09829_",
    "u_aligner._09830_",
    "u_aligner._09831_",
    "u_aligner._09832_",
    "u_aligner._09833_",
    "u_aligner._09834_",
    "u_aligner._09835_",
    "u_aligner._09836_",
    "u_aligner._09837_",
    "u_aligner._09838_",
    "u_aligner._09839_",
    "u_aligner._09840_",
    "u_aligner._09841_",
    "u_aligner._09843_",
    "u_aligner._09844_",
    "u_aligner._09845_",
    "u_aligner._09847_",
    "u_aligner._09848_",
    "u_aligner._09849_",
    "u_aligner._09850_",
    "u_aligner._09851_",
    "u_aligner._09852_",
    "u_aligner._09853_",
    "u_aligner._09854_",
    "u_aligner._09855_",
    "u_aligner._09856_",
    "u_aligner._09857_",
    "u_aligner._09858_",
    "u_aligner._09859_",
    "u_aligner._09860_",
    "u_aligner._09861_",
    "u_aligner._09862_",
    "u_aligner._09863_",
    "u_aligner._09864_",
    "u_aligner._09865_",
    "u_aligner._09866_",
    "u_aligner._09867_",
    "u_aligner._09868_",
    "u_aligner._09869_",
    "u_aligner._09870_",
    "u_aligner._09871_",
    "u_aligner._09872_",
    "u_aligner._09873_",
    "u_aligner._09874_",
    "u_aligner._09875_",
    "u_aligner._09876_",
    "u_aligner._09877_",
    "u_aligner._09878_",
    "u_aligner._09879_",
    "u_aligner._09880_",
    "u_aligner._09881_",
    "u_aligner._09882_",
    "u_aligner._09883_",
    "u_aligner._09884_",
    "u_aligner._09885_",
    "u_aligner._09886_",
    "u_aligner._09887_",
    "u_aligner._09888_",
    "u_aligner._09889_",
    "u_aligner._09890_",
    "u_aligner._09891_",
    "u_aligner._09892_",
    "u_aligner._09893_",
    "u_aligner._09894_",
    "u_aligner._09895_",
    "u_aligner._09896_",
    "u_aligner._09897_",
    "u_aligner._09898_",
    "u_aligner._09899_",
    "u_aligner._09900_",
    "u_aligner._09901_",
    "u_aligner._09902_",
    "u_aligner._09903_",
    "u_aligner._09904_",
    "u_aligner._09905_",
    "u_aligner._09906_",
    "u_aligner._09907_",
    "u_aligner._09908_",
    "u_aligner._09909_",
    "u_aligner._09910_",
    "u_aligner._09911_",
    "u_aligner._09912_",
    "u_aligner._09913_",
    "u_aligner._09914_",
    "u_aligner._09915_",
    "u_aligner._09916_",
    "u_aligner._09917_",
    "u_aligner._09918_",
    "u_aligner._09919_",
    "u_aligner._09920_",
    "u_aligner._09921_",
    "u_aligner._09922_",
    "u_aligner._09923_",
    "u_aligner._09924_",
    "u_aligner._09925_",
    "u_aligner._09926_",
    "u_aligner._09927_",
    "u_aligner._09928_",
    "u_aligner._09929_",
    "u_aligner._09930_",
    "u_aligner._09931_",
    "u_aligner._09932_",
    "u_aligner._09933_",
    "u_aligner._09934_",
    "u_aligner._09937_",
    "u_aligner._09949_",
    "u_aligner._09950_",
    "u_aligner._09951_",
    "u_aligner._09952_",
    "u_aligner._09953_",
]
# --- end of generated block ---
reason = "release 1.1 is an all-layer ECO on the signed-off release-1.0 routed layout; the except list is written from the ECO run by flow/frozen_except.py (make eco-frozen-except)"

# ------------------------------------------------------------------------------
# Size of the change
# ------------------------------------------------------------------------------
# From the cone step alone (functional_patch.py), proved equal to the patched
# netlist, before the layout run: 13 layout nets of the write stages take a new
# driver, the aligner's 217 changed endpoints get their own cones, 1,248 gates
# are copied, 6 flops are new and 878 gates of the layout are left without
# loads. The spares add 320 gates and 80 tie cells, so 1,654 cells are added
# before repair, which is allowed 700 more (repeaters on the 54 rd_fn and
# rd_known wires to the write stages, hold cells, antenna diodes). The sweep
# may also take antenna diodes off the swept nets, and repair may take out
# buffers: 60 cells beyond the swept gates. Only repair resizes a start cell,
# and the release-1.0 repair changed none, so 50 are allowed. The patch
# touches 2,423 nets, the spares' ties and the new flops' clock and scan links
# 104 more. The whole-cone run rerouted 1.64 times the nets that it touched,
# as the router moves neighbouring wires, so 1.7 times 2,527 plus 700 repair
# nets is the bound. Fill cells are not counted.
[[goal]]
figure = "cells_added"
min    = 1654
max    = 2354

[[goal]]
figure = "cells_removed"
min    = 878
max    = 938

[[goal]]
figure = "cells_resized"
max    = 50

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
min    = 2423
max    = 5000
