# ------------------------------------------------------------------------------
# trofa_fsync_eco13.toml  Sign-off configuration of release 1.3, all-layer ECO
# ------------------------------------------------------------------------------
include = "signoff/trofa_fsync.limits.toml"
name    = "trofa_fsync-eco13"
design  = "build/eco13/src/design.json"

[vars]
layout = "build/eco13/results/eco_final.def"

[files]
synth = "build/eco13/synth/1_synth.v"
def   = "$layout"
gds   = "build/eco13/results/eco_final.gds"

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
# Frozen release-1.2 layout
# ------------------------------------------------------------------------------
# Release 1.3 adds aligner registers, which no spare can supply, so cones are
# copied into release 1.2's routed layout, new registers join the clock tree
# and the scan chains, and the routed repair resizes and moves start cells.
# Outline, ports, placement and clock tree are frozen, with the removed and
# moved cells and the new clock-tree cells excepted. The wiring of release
# 1.2's metal-only change, the spare clusters and the clock root are held by
# the ECO flow and compared with release 1.2's DEF by the project's own check.
[frozen]
start  = "build/eco12/results/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# --- generated by flow/frozen_except.py (make eco13-frozen-except), do not edit ---
except = [
    # New registers, clock-tree sinks on clk_core leaves with room or on new leaves
    "u_aligner.end_ptr_q[0][0]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[0][1]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[0][2]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[0][3]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[0][4]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[0][5]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[0][6]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[0][7]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[0][8]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[1][0]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[1][1]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[1][2]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[1][3]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[1][4]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[1][5]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[1][6]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[1][7]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[1][8]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[2][0]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[2][1]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[2][2]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[2][3]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[2][4]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[2][5]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[2][6]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[2][7]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[2][8]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[3][0]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[3][1]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[3][2]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[3][3]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[3][4]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[3][5]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[3][6]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[3][7]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[3][8]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[4][0]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[4][1]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[4][2]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[4][3]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[4][4]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[4][5]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[4][6]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[4][7]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[4][8]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[5][0]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[5][1]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[5][2]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[5][3]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[5][4]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[5][5]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[5][6]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[5][7]$_DFFE_PN0P_",
    "u_aligner.end_ptr_q[5][8]$_DFFE_PN0P_",
    "u_aligner.next_ptr_q[0][0]$_DFF_PN0_",
    "u_aligner.next_ptr_q[0][1]$_DFF_PN0_",
    "u_aligner.next_ptr_q[0][2]$_DFF_PN0_",
    "u_aligner.next_ptr_q[1][0]$_DFF_PN0_",
    "u_aligner.next_ptr_q[1][1]$_DFF_PN0_",
    "u_aligner.next_ptr_q[1][2]$_DFF_PN0_",
    "u_aligner.next_ptr_q[2][0]$_DFF_PN0_",
    "u_aligner.next_ptr_q[2][1]$_DFF_PN0_",
    "u_aligner.next_ptr_q[2][2]$_DFF_PN0_",
    "u_aligner.next_ptr_q[3][0]$_DFF_PN0_",
    "u_aligner.next_ptr_q[3][1]$_DFF_PN0_",
    "u_aligner.next_ptr_q[3][2]$_DFF_PN0_",
    "u_aligner.next_ptr_q[4][0]$_DFF_PN0_",
    "u_aligner.next_ptr_q[4][1]$_DFF_PN0_",
    "u_aligner.next_ptr_q[4][2]$_DFF_PN0_",
    "u_aligner.next_ptr_q[5][0]$_DFF_PN0_",
    "u_aligner.next_ptr_q[5][1]$_DFF_PN0_",
    "u_aligner.next_ptr_q[5][2]$_DFF_PN0_",
    "u_aligner.next_valid_q[0]$_DFF_PN0_",
    "u_aligner.next_valid_q[1]$_DFF_PN0_",
    "u_aligner.next_valid_q[2]$_DFF_PN0_",
    "u_aligner.next_valid_q[3]$_DFF_PN0_",
    "u_aligner.next_valid_q[4]$_DFF_PN0_",
    "u_aligner.next_valid_q[5]$_DFF_PN0_",
    "u_aligner.set_new_q$_DFF_PN0_",
    # New clk_core leaves, each on the parent net of the nearest leaf with room
    "clkbuf_eco_leaf_1",
    "clkbuf_eco_leaf_10",
    "clkbuf_eco_leaf_2",
    "clkbuf_eco_leaf_3",
    "clkbuf_eco_leaf_4",
    "clkbuf_eco_leaf_5",
    "clkbuf_eco_leaf_6",
    "clkbuf_eco_leaf_7",
    "clkbuf_eco_leaf_8",
    "clkbuf_eco_leaf_9",
    # Old drivers of the change points and gates left without loads, swept
    "eco_aligner_1000",
    "eco_aligner_1001",
    "eco_aligner_1002",
    "eco_aligner_1003",
    "eco_aligner_1004",
    "eco_aligner_1005",
    "eco_aligner_1006",
    "eco_aligner_1007",
    "eco_aligner_1008",
    "eco_aligner_1009",
    "eco_aligner_1010",
    "eco_aligner_1011",
    "eco_aligner_1012",
    "eco_aligner_1013",
    "eco_aligner_1014",
    "eco_aligner_1015",
    "eco_aligner_1016",
    "eco_aligner_1017",
    "eco_aligner_1018",
    "eco_aligner_1019",
    "eco_aligner_1020",
    "eco_aligner_1021",
    "eco_aligner_1022",
    "eco_aligner_1023",
    "eco_aligner_1024",
    "eco_aligner_1025",
    "eco_aligner_1026",
    "eco_aligner_1027",
    "eco_aligner_1028",
    "eco_aligner_1029",
    "eco_aligner_1030",
    "eco_aligner_1031",
    "eco_aligner_1032",
    "eco_aligner_1033",
    "eco_aligner_1034",
    "eco_aligner_1035",
    "eco_aligner_1036",
    "eco_aligner_1037",
    "eco_aligner_1038",
    "eco_aligner_1039",
    "eco_aligner_1040",
    "eco_aligner_1041",
    "eco_aligner_1042",
    "eco_aligner_1043",
    "eco_aligner_1044",
    "eco_aligner_1046",
    "eco_aligner_1047",
    "eco_aligner_1049",
    "eco_aligner_1050",
    "eco_aligner_1051",
    "eco_aligner_1052",
    "eco_aligner_1053",
    "eco_aligner_1054",
    "eco_aligner_1055",
    "eco_aligner_1056",
    "eco_aligner_1057",
    "eco_aligner_1058",
    "eco_aligner_1059",
    "eco_aligner_1060",
    "eco_aligner_1062",
    "eco_aligner_1063",
    "eco_aligner_1065",
    "eco_aligner_1066",
    "eco_aligner_1067",
    "eco_aligner_1068",
    "eco_aligner_1069",
    "eco_aligner_1070",
    "eco_aligner_1071",
    "eco_aligner_1072",
    "eco_aligner_1073",
    "eco_aligner_1074",
    "eco_aligner_1075",
    "eco_aligner_1076",
    "eco_aligner_1077",
    "eco_aligner_1078",
    "eco_aligner_1079",
    "eco_aligner_1080",
    "eco_aligner_1081",
    "eco_aligner_1082",
    "eco_aligner_1083",
    "eco_aligner_1084",
    "eco_aligner_1086",
    "eco_aligner_1087",
    "eco_aligner_1088",
    "eco_aligner_1089",
    "eco_aligner_1090",
    "eco_aligner_1091",
    "eco_aligner_1092",
    "eco_aligner_1093",
    "eco_aligner_1094",
    "eco_aligner_1095",
    "eco_aligner_1096",
    "eco_aligner_1097",
    "eco_aligner_1098",
    "eco_aligner_1099",
    "eco_aligner_1100",
    "eco_aligner_1101",
    "eco_aligner_1102",
    "eco_aligner_1103",
    "eco_aligner_1104",
    "eco_aligner_1105",
    "eco_aligner_1106",
    "eco_aligner_1107",
    "eco_aligner_1109",
    "eco_aligner_1110",
    "eco_aligner_1111",
    "eco_aligner_1112",
    "eco_aligner_1113",
    "eco_aligner_1114",
    "eco_aligner_1115",
    "eco_aligner_1116",
    "eco_aligner_1117",
    "eco_aligner_1119",
    "eco_aligner_1120",
    "eco_aligner_1121",
    "eco_aligner_1122",
    "eco_aligner_1123",
    "eco_aligner_1124",
    "eco_aligner_1125",
    "eco_aligner_1126",
    "eco_aligner_1127",
    "eco_aligner_1128",
    "eco_aligner_1129",
    "eco_aligner_1130",
    "eco_aligner_1131",
    "eco_aligner_1133",
    "eco_aligner_1134",
    "eco_aligner_1135",
    "eco_aligner_1136",
    "eco_aligner_1137",
    "eco_aligner_1138",
    "eco_aligner_1139",
    "eco_aligner_1140",
    "eco_aligner_1141",
    "eco_aligner_1142",
    "eco_aligner_1143",
    "eco_aligner_1145",
    "eco_aligner_1146",
    "eco_aligner_1147",
    "eco_aligner_1148",
    "eco_aligner_1149",
    "eco_aligner_1150",
    "eco_aligner_1151",
    "eco_aligner_1152",
    "eco_aligner_1153",
    "eco_aligner_1154",
    "eco_aligner_1155",
    "eco_aligner_1157",
    "eco_aligner_1158",
    "eco_aligner_1159",
    "eco_aligner_1160",
    "eco_aligner_1161",
    "eco_aligner_1162",
    "eco_aligner_1163",
    "eco_aligner_1164",
    "eco_aligner_1165",
    "eco_aligner_1166",
    "eco_aligner_1167",
    "eco_aligner_1168",
    "eco_aligner_1171",
    "eco_aligner_1172",
    "eco_aligner_1173",
    "eco_aligner_1174",
    "eco_aligner_1175",
    "eco_aligner_1176",
    "eco_aligner_1177",
    "eco_aligner_1178",
    "eco_aligner_1179",
    "eco_aligner_1181",
    "eco_aligner_1183",
    "eco_aligner_1184",
    "eco_aligner_1190",
    "eco_aligner_1191",
    "eco_aligner_1192",
    "eco_aligner_1193",
    "eco_aligner_1194",
    "eco_aligner_1195",
    "eco_aligner_1196",
    "eco_aligner_1197",
    "eco_aligner_1198",
    "eco_aligner_1199",
    "eco_aligner_1200",
    "eco_aligner_1201",
    "eco_aligner_1202",
    "eco_aligner_1204",
    "eco_aligner_1205",
    "eco_aligner_1206",
    "eco_aligner_1207",
    "eco_aligner_1208",
    "eco_aligner_1209",
    "eco_aligner_1210",
    "eco_aligner_1211",
    "eco_aligner_1212",
    "eco_aligner_1213",
    "eco_aligner_1214",
    "eco_aligner_1215",
    "eco_aligner_1216",
    "eco_aligner_1217",
    "eco_aligner_1218",
    "eco_aligner_1219",
    "eco_aligner_1220",
    "eco_aligner_1221",
    "eco_aligner_1222",
    "eco_aligner_1223",
    "eco_aligner_1224",
    "eco_aligner_1225",
    "eco_aligner_1226",
    "eco_aligner_1227",
    "eco_aligner_1228",
    "eco_aligner_1229",
    "eco_aligner_1239",
    "eco_aligner_1240",
    "eco_aligner_1241",
    "eco_aligner_1242",
    "eco_aligner_1244",
    "eco_aligner_1245",
    "eco_aligner_142",
    "eco_aligner_143",
    "eco_aligner_144",
    "eco_aligner_145",
    "eco_aligner_146",
    "eco_aligner_147",
    "eco_aligner_148",
    "eco_aligner_149",
    "eco_aligner_150",
    "eco_aligner_151",
    "eco_aligner_152",
    "eco_aligner_158",
    "eco_aligner_159",
    "eco_aligner_178",
    "eco_aligner_180",
    "eco_aligner_181",
    "eco_aligner_182",
    "eco_aligner_183",
    "eco_aligner_184",
    "eco_aligner_185",
    "eco_aligner_186",
    "eco_aligner_187",
    "eco_aligner_188",
    "eco_aligner_189",
    "eco_aligner_190",
    "eco_aligner_207",
    "eco_aligner_208",
    "eco_aligner_209",
    "eco_aligner_210",
    "eco_aligner_211",
    "eco_aligner_212",
    "eco_aligner_213",
    "eco_aligner_214",
    "eco_aligner_215",
    "eco_aligner_216",
    "eco_aligner_224",
    "eco_aligner_243",
    "eco_aligner_244",
    "eco_aligner_246",
    "eco_aligner_247",
    "eco_aligner_248",
    "eco_aligner_249",
    "eco_aligner_250",
    "eco_aligner_251",
    "eco_aligner_252",
    "eco_aligner_269",
    "eco_aligner_270",
    "eco_aligner_271",
    "eco_aligner_272",
    "eco_aligner_273",
    "eco_aligner_274",
    "eco_aligner_275",
    "eco_aligner_276",
    "eco_aligner_277",
    "eco_aligner_278",
    "eco_aligner_284",
    "eco_aligner_285",
    "eco_aligner_287",
    "eco_aligner_288",
    "eco_aligner_289",
    "eco_aligner_308",
    "eco_aligner_309",
    "eco_aligner_310",
    "eco_aligner_311",
    "eco_aligner_312",
    "eco_aligner_313",
    "eco_aligner_314",
    "eco_aligner_315",
    "eco_aligner_316",
    "eco_aligner_317",
    "eco_aligner_318",
    "eco_aligner_319",
    "eco_aligner_320",
    "eco_aligner_333",
    "eco_aligner_334",
    "eco_aligner_335",
    "eco_aligner_336",
    "eco_aligner_337",
    "eco_aligner_338",
    "eco_aligner_340",
    "eco_aligner_341",
    "eco_aligner_348",
    "eco_aligner_349",
    "eco_aligner_368",
    "eco_aligner_369",
    "eco_aligner_370",
    "eco_aligner_371",
    "eco_aligner_372",
    "eco_aligner_373",
    "eco_aligner_374",
    "eco_aligner_375",
    "eco_aligner_376",
    "eco_aligner_377",
    "eco_aligner_382",
    "eco_aligner_383",
    "eco_aligner_384",
    "eco_aligner_385",
    "eco_aligner_386",
    "eco_aligner_398",
    "eco_aligner_400",
    "eco_aligner_401",
    "eco_aligner_402",
    "eco_aligner_434",
    "eco_aligner_435",
    "eco_aligner_436",
    "eco_aligner_437",
    "eco_aligner_438",
    "eco_aligner_461",
    "eco_aligner_462",
    "eco_aligner_463",
    "eco_aligner_497",
    "eco_aligner_498",
    "eco_aligner_499",
    "eco_aligner_500",
    "eco_aligner_501",
    "eco_aligner_522",
    "eco_aligner_523",
    "eco_aligner_524",
    "eco_aligner_525",
    "eco_aligner_526",
    "eco_aligner_527",
    "eco_aligner_528",
    "eco_aligner_529",
    "eco_aligner_530",
    "eco_aligner_531",
    "eco_aligner_532",
    "eco_aligner_533",
    "eco_aligner_534",
    "eco_aligner_535",
    "eco_aligner_536",
    "eco_aligner_537",
    "eco_aligner_538",
    "eco_aligner_539",
    "eco_aligner_540",
    "eco_aligner_541",
    "eco_aligner_542",
    "eco_aligner_543",
    "eco_aligner_545",
    "eco_aligner_546",
    "eco_aligner_547",
    "eco_aligner_548",
    "eco_aligner_550",
    "eco_aligner_551",
    "eco_aligner_552",
    "eco_aligner_553",
    "eco_aligner_554",
    "eco_aligner_555",
    "eco_aligner_556",
    "eco_aligner_559",
    "eco_aligner_560",
    "eco_aligner_561",
    "eco_aligner_562",
    "eco_aligner_563",
    "eco_aligner_564",
    "eco_aligner_565",
    "eco_aligner_566",
    "eco_aligner_570",
    "eco_aligner_571",
    "eco_aligner_572",
    "eco_aligner_573",
    "eco_aligner_574",
    "eco_aligner_575",
    "eco_aligner_576",
    "eco_aligner_580",
    "eco_aligner_581",
    "eco_aligner_582",
    "eco_aligner_583",
    "eco_aligner_584",
    "eco_aligner_586",
    "eco_aligner_587",
    "eco_aligner_588",
    "eco_aligner_589",
    "eco_aligner_590",
    "eco_aligner_591",
    "eco_aligner_592",
    "eco_aligner_593",
    "eco_aligner_594",
    "eco_aligner_595",
    "eco_aligner_596",
    "eco_aligner_597",
    "eco_aligner_598",
    "eco_aligner_599",
    "eco_aligner_600",
    "eco_aligner_601",
    "eco_aligner_602",
    "eco_aligner_603",
    "eco_aligner_604",
    "eco_aligner_605",
    "eco_aligner_606",
    "eco_aligner_607",
    "eco_aligner_608",
    "eco_aligner_609",
    "eco_aligner_610",
    "eco_aligner_612",
    "eco_aligner_613",
    "eco_aligner_614",
    "eco_aligner_615",
    "eco_aligner_616",
    "eco_aligner_617",
    "eco_aligner_618",
    "eco_aligner_619",
    "eco_aligner_621",
    "eco_aligner_622",
    "eco_aligner_623",
    "eco_aligner_624",
    "eco_aligner_625",
    "eco_aligner_626",
    "eco_aligner_627",
    "eco_aligner_629",
    "eco_aligner_630",
    "eco_aligner_631",
    "eco_aligner_632",
    "eco_aligner_633",
    "eco_aligner_634",
    "eco_aligner_635",
    "eco_aligner_636",
    "eco_aligner_637",
    "eco_aligner_639",
    "eco_aligner_640",
    "eco_aligner_641",
    "eco_aligner_642",
    "eco_aligner_645",
    "eco_aligner_646",
    "eco_aligner_648",
    "eco_aligner_649",
    "eco_aligner_650",
    "eco_aligner_651",
    "eco_aligner_652",
    "eco_aligner_653",
    "eco_aligner_654",
    "eco_aligner_658",
    "eco_aligner_659",
    "eco_aligner_660",
    "eco_aligner_661",
    "eco_aligner_662",
    "eco_aligner_663",
    "eco_aligner_664",
    "eco_aligner_665",
    "eco_aligner_667",
    "eco_aligner_668",
    "eco_aligner_669",
    "eco_aligner_670",
    "eco_aligner_671",
    "eco_aligner_672",
    "eco_aligner_673",
    "eco_aligner_674",
    "eco_aligner_675",
    "eco_aligner_676",
    "eco_aligner_677",
    "eco_aligner_678",
    "eco_aligner_679",
    "eco_aligner_680",
    "eco_aligner_681",
    "eco_aligner_682",
    "eco_aligner_683",
    "eco_aligner_684",
    "eco_aligner_685",
    "eco_aligner_686",
    "eco_aligner_688",
    "eco_aligner_689",
    "eco_aligner_690",
    "eco_aligner_691",
    "eco_aligner_692",
    "eco_aligner_693",
    "eco_aligner_694",
    "eco_aligner_696",
    "eco_aligner_697",
    "eco_aligner_698",
    "eco_aligner_699",
    "eco_aligner_700",
    "eco_aligner_701",
    "eco_aligner_702",
    "eco_aligner_703",
    "eco_aligner_704",
    "eco_aligner_705",
    "eco_aligner_706",
    "eco_aligner_707",
    "eco_aligner_709",
    "eco_aligner_710",
    "eco_aligner_711",
    "eco_aligner_712",
    "eco_aligner_714",
    "eco_aligner_715",
    "eco_aligner_716",
    "eco_aligner_717",
    "eco_aligner_718",
    "eco_aligner_719",
    "eco_aligner_720",
    "eco_aligner_721",
    "eco_aligner_722",
    "eco_aligner_723",
    "eco_aligner_724",
    "eco_aligner_725",
    "eco_aligner_726",
    "eco_aligner_727",
    "eco_aligner_728",
    "eco_aligner_729",
    "eco_aligner_730",
    "eco_aligner_731",
    "eco_aligner_732",
    "eco_aligner_733",
    "eco_aligner_734",
    "eco_aligner_735",
    "eco_aligner_736",
    "eco_aligner_737",
    "eco_aligner_738",
    "eco_aligner_739",
    "eco_aligner_740",
    "eco_aligner_745",
    "eco_aligner_746",
    "eco_aligner_747",
    "eco_aligner_748",
    "eco_aligner_749",
    "eco_aligner_750",
    "eco_aligner_751",
    "eco_aligner_752",
    "eco_aligner_753",
    "eco_aligner_754",
    "eco_aligner_755",
    "eco_aligner_756",
    "eco_aligner_757",
    "eco_aligner_758",
    "eco_aligner_759",
    "eco_aligner_760",
    "eco_aligner_761",
    "eco_aligner_762",
    "eco_aligner_763",
    "eco_aligner_764",
    "eco_aligner_765",
    "eco_aligner_766",
    "eco_aligner_767",
    "eco_aligner_768",
    "eco_aligner_769",
    "eco_aligner_770",
    "eco_aligner_771",
    "eco_aligner_772",
    "eco_aligner_773",
    "eco_aligner_774",
    "eco_aligner_775",
    "eco_aligner_776",
    "eco_aligner_777",
    "eco_aligner_778",
    "eco_aligner_779",
    "eco_aligner_780",
    "eco_aligner_781",
    "eco_aligner_782",
    "eco_aligner_783",
    "eco_aligner_784",
    "eco_aligner_785",
    "eco_aligner_786",
    "eco_aligner_787",
    "eco_aligner_788",
    "eco_aligner_789",
    "eco_aligner_790",
    "eco_aligner_791",
    "eco_aligner_793",
    "eco_aligner_794",
    "eco_aligner_795",
    "eco_aligner_796",
    "eco_aligner_797",
    "eco_aligner_798",
    "eco_aligner_800",
    "eco_aligner_801",
    "eco_aligner_802",
    "eco_aligner_803",
    "eco_aligner_804",
    "eco_aligner_805",
    "eco_aligner_806",
    "eco_aligner_807",
    "eco_aligner_808",
    "eco_aligner_809",
    "eco_aligner_810",
    "eco_aligner_811",
    "eco_aligner_812",
    "eco_aligner_813",
    "eco_aligner_814",
    "eco_aligner_815",
    "eco_aligner_816",
    "eco_aligner_817",
    "eco_aligner_818",
    "eco_aligner_819",
    "eco_aligner_820",
    "eco_aligner_821",
    "eco_aligner_822",
    "eco_aligner_823",
    "eco_aligner_824",
    "eco_aligner_825",
    "eco_aligner_826",
    "eco_aligner_827",
    "eco_aligner_828",
    "eco_aligner_829",
    "eco_aligner_830",
    "eco_aligner_831",
    "eco_aligner_832",
    "eco_aligner_833",
    "eco_aligner_834",
    "eco_aligner_835",
    "eco_aligner_836",
    "eco_aligner_837",
    "eco_aligner_838",
    "eco_aligner_839",
    "eco_aligner_840",
    "eco_aligner_841",
    "eco_aligner_842",
    "eco_aligner_843",
    "eco_aligner_844",
    "eco_aligner_845",
    "eco_aligner_846",
    "eco_aligner_847",
    "eco_aligner_848",
    "eco_aligner_849",
    "eco_aligner_850",
    "eco_aligner_851",
    "eco_aligner_852",
    "eco_aligner_853",
    "eco_aligner_854",
    "eco_aligner_855",
    "eco_aligner_856",
    "eco_aligner_857",
    "eco_aligner_858",
    "eco_aligner_859",
    "eco_aligner_860",
    "eco_aligner_861",
    "eco_aligner_862",
    "eco_aligner_863",
    "eco_aligner_864",
    "eco_aligner_865",
    "eco_aligner_866",
    "eco_aligner_867",
    "eco_aligner_868",
    "eco_aligner_869",
    "eco_aligner_870",
    "eco_aligner_871",
    "eco_aligner_872",
    "eco_aligner_873",
    "eco_aligner_874",
    "eco_aligner_875",
    "eco_aligner_877",
    "eco_aligner_878",
    "eco_aligner_879",
    "eco_aligner_880",
    "eco_aligner_881",
    "eco_aligner_882",
    "eco_aligner_883",
    "eco_aligner_884",
    "eco_aligner_885",
    "eco_aligner_886",
    "eco_aligner_887",
    "eco_aligner_888",
    "eco_aligner_889",
    "eco_aligner_890",
    "eco_aligner_891",
    "eco_aligner_892",
    "eco_aligner_963",
    "eco_aligner_964",
    "eco_aligner_965",
    "eco_aligner_966",
    "eco_aligner_967",
    "eco_aligner_968",
    "eco_aligner_969",
    "eco_aligner_970",
    "eco_aligner_971",
    "eco_aligner_972",
    "eco_aligner_973",
    "eco_aligner_974",
    "eco_aligner_975",
    "eco_aligner_976",
    "eco_aligner_977",
    "eco_aligner_978",
    "eco_aligner_979",
    "eco_aligner_980",
    "eco_aligner_981",
    "eco_aligner_982",
    "eco_aligner_983",
    "eco_aligner_984",
    "eco_aligner_985",
    "eco_aligner_986",
    "eco_aligner_987",
    "eco_aligner_988",
    "eco_aligner_989",
    "eco_aligner_990",
    "eco_aligner_991",
    "eco_aligner_992",
    "eco_aligner_993",
    "eco_aligner_994",
    "eco_aligner_995",
    "eco_aligner_996",
    "eco_aligner_997",
    "eco_aligner_998",
    "eco_aligner_999",
    "fanout10064",
    "fanout10073",
    "fanout10089",
    "fanout10098",
    "fanout10106",
    "fanout10117",
    "fanout10118",
    "fanout10119",
    "fanout10120",
    "fanout10123",
    "fanout10125",
    "fanout10127",
    "fanout10128",
    "fanout10129",
    "fanout10135",
    "fanout10136",
    "fanout10138",
    "fanout10141",
    "fanout10142",
    "fanout10145",
    "fanout10147",
    "fanout10148",
    "fanout10151",
    "fanout10152",
    "fanout10155",
    "fanout10156",
    "fanout10157",
    "fanout10158",
    "fanout10162",
    "fanout10164",
    "fanout10169",
    "fanout10170",
    "fanout6189",
    "fanout6216",
    "fanout6219",
    "fanout6283",
    "fanout6292",
    "fanout6304",
    "fanout6664",
    "fanout9687",
    "rebuffer10200",
    "rebuffer10209",
    "rebuffer10212",
    "rebuffer10213",
    "rebuffer10215",
    "rebuffer10218",
    "rebuffer10219",
    "rebuffer10222",
    "rebuffer10227",
    "rebuffer10228",
    "rebuffer10232",
    "rebuffer10237",
    "rebuffer10238",
    "rebuffer10239",
    "rebuffer10240",
    "rebuffer10241",
    "rebuffer2878",
    "rebuffer2943",
    "rebuffer2945",
    "rebuffer2947",
    "rebuffer2949",
    "rebuffer2951",
    "rebuffer2952",
    "rebuffer2953",
    "rebuffer2954",
    "rebuffer2956",
    "rebuffer2962",
    "rebuffer2966",
    "rebuffer2967",
    "rebuffer2968",
    "rebuffer2969",
    "rebuffer2970",
    "rebuffer2971",
    "rebuffer2972",
    "rebuffer2976",
    "rebuffer2977",
    "rebuffer2980",
    "rebuffer2983",
    "rebuffer2984",
    "rebuffer2985",
    "rebuffer2987",
    "rebuffer2988",
    "rebuffer2989",
    "rebuffer2990",
    "rebuffer2991",
    "rebuffer2992",
    "rebuffer2993",
    "rebuffer2994",
    "rebuffer2995",
    "rebuffer2996",
    "rebuffer2997",
    "rebuffer3004",
    "rebuffer3006",
    "rebuffer3008",
    "rebuffer3009",
    "rebuffer3011",
    "rebuffer3012",
    "rebuffer3013",
    "rebuffer3014",
    "rebuffer3017",
    "rebuffer3054",
    "rebuffer3055",
    "rebuffer3056",
    "rebuffer3058",
    "rebuffer3059",
    "rebuffer3060",
    "rebuffer3062",
    "rebuffer347",
    "rebuffer348",
    "rebuffer349",
    "rebuffer350",
    "rebuffer5116",
    "rebuffer5555",
    "rebuffer5574",
    "rebuffer5575",
    "rebuffer5580",
    "rebuffer5595",
    "rebuffer5613",
    "rebuffer8354",
    "rebuffer8356",
    "rebuffer8439",
    "rebuffer8447",
    "rebuffer8448",
    "rebuffer8454",
    "rebuffer8490",
    "u_aligner._05036_",
    "u_aligner._05037_",
    "u_aligner._05045_",
    "u_aligner._05133_",
    "u_aligner._05134_",
    "u_aligner._05191_",
    "u_aligner._05197_",
    "u_aligner._05202_",
    "u_aligner._05361_",
    "u_aligner._05413_",
    "u_aligner._05475_",
    "u_aligner._05482_",
    "u_aligner._05483_",
    "u_aligner._05564_",
    "u_aligner._05584_",
    "u_aligner._05591_",
    "u_aligner._05605_",
    "u_aligner._05792_",
    "u_aligner._05793_",
    "u_aligner._05794_",
    "u_aligner._05832_",
    "u_aligner._05835_",
    "u_aligner._05857_",
    "u_aligner._05901_",
    "u_aligner._05920_",
    "u_aligner._05941_",
    "u_aligner._05964_",
    "u_aligner._05966_",
    "u_aligner._05967_",
    "u_aligner._05991_",
    "u_aligner._06011_",
    "u_aligner._06030_",
    "u_aligner._06066_",
    "u_aligner._06076_",
    "u_aligner._06082_",
    "u_aligner._06092_",
    "u_aligner._06099_",
    "u_aligner._06178_",
    "u_aligner._06198_",
    "u_aligner._06206_",
    "u_aligner._06234_",
    "u_aligner._06301_",
    "u_aligner._06315_",
    "u_aligner._06354_",
    "u_aligner._06364_",
    "u_aligner._06375_",
    "u_aligner._06380_",
    "u_aligner._06413_",
    "u_aligner._06432_",
    "u_aligner._06451_",
    "u_aligner._06452_",
    "u_aligner._06458_",
    "u_aligner._06475_",
    "u_aligner._06476_",
    "u_aligner._06477_",
    "u_aligner._06483_",
    "u_aligner._06488_",
    "u_aligner._06490_",
    "u_aligner._06494_",
    "u_aligner._06495_",
    "u_aligner._06496_",
    "u_aligner._06501_",
    "u_aligner._06502_",
    "u_aligner._06503_",
    "u_aligner._06504_",
    "u_aligner._06505_",
    "u_aligner._06506_",
    "u_aligner._06608_",
    "u_aligner._06663_",
    "u_aligner._06665_",
    "u_aligner._06666_",
    "u_aligner._06667_",
    "u_aligner._06683_",
    "u_aligner._06684_",
    "u_aligner._06685_",
    "u_aligner._06699_",
    "u_aligner._06700_",
    "u_aligner._06713_",
    "u_aligner._06714_",
    "u_aligner._06726_",
    "u_aligner._06727_",
    "u_aligner._06740_",
    "u_aligner._06741_",
    "u_aligner._06747_",
    "u_aligner._06748_",
    "u_aligner._06749_",
    "u_aligner._06760_",
    "u_aligner._06761_",
    "u_aligner._06767_",
    "u_aligner._06768_",
    "u_aligner._06821_",
    "u_aligner._06840_",
    "u_aligner._06852_",
    "u_aligner._06930_",
    "u_aligner._06967_",
    "u_aligner._06973_",
    "u_aligner._06979_",
    "u_aligner._06999_",
    "u_aligner._07077_",
    "u_aligner._07083_",
    "u_aligner._07088_",
    "u_aligner._07112_",
    "u_aligner._07115_",
    "u_aligner._07116_",
    "u_aligner._07117_",
    "u_aligner._07118_",
    "u_aligner._07119_",
    "u_aligner._07120_",
    "u_aligner._07121_",
    "u_aligner._07122_",
    "u_aligner._07123_",
    "u_aligner._07125_",
    "u_aligner._07127_",
    "u_aligner._07128_",
    "u_aligner._07129_",
    "u_aligner._07130_",
    "u_aligner._07131_",
    "u_aligner._07132_",
    "u_aligner._07133_",
    "u_aligner._07134_",
    "u_aligner._07135_",
    "u_aligner._07136_",
    "u_aligner._07137_",
    "u_aligner._07140_",
    "u_aligner._07141_",
    "u_aligner._07142_",
    "u_aligner._07143_",
    "u_aligner._07144_",
    "u_aligner._07145_",
    "u_aligner._07146_",
    "u_aligner._07147_",
    "u_aligner._07148_",
    "u_aligner._07149_",
    "u_aligner._07150_",
    "u_aligner._07151_",
    "u_aligner._07152_",
    "u_aligner._07153_",
    "u_aligner._07154_",
    "u_aligner._07155_",
    "u_aligner._07156_",
    "u_aligner._07157_",
    "u_aligner._07158_",
    "u_aligner._07159_",
    "u_aligner._07160_",
    "u_aligner._07161_",
    "u_aligner._07162_",
    "u_aligner._07163_",
    "u_aligner._07164_",
    "u_aligner._07165_",
    "u_aligner._07166_",
    "u_aligner._07167_",
    "u_aligner._07168_",
    "u_aligner._07169_",
    "u_aligner._07170_",
    "u_aligner._07171_",
    "u_aligner._07172_",
    "u_aligner._07174_",
    "u_aligner._07175_",
    "u_aligner._07176_",
    "u_aligner._07177_",
    "u_aligner._07178_",
    "u_aligner._07179_",
    "u_aligner._07180_",
    "u_aligner._07181_",
    "u_aligner._07182_",
    "u_aligner._07183_",
    "u_aligner._07184_",
    "u_aligner._07185_",
    "u_aligner._07186_",
    "u_aligner._07187_",
    "u_aligner._07188_",
    "u_aligner._07189_",
    "u_aligner._07190_",
    "u_aligner._07191_",
    "u_aligner._07192_",
    "u_aligner._07193_",
    "u_aligner._07194_",
    "u_aligner._07196_",
    "u_aligner._07197_",
    "u_aligner._07198_",
    "u_aligner._07199_",
    "u_aligner._07200_",
    "u_aligner._07201_",
    "u_aligner._07202_",
    "u_aligner._07203_",
    "u_aligner._07204_",
    "u_aligner._07205_",
    "u_aligner._07206_",
    "u_aligner._07208_",
    "u_aligner._07209_",
    "u_aligner._07210_",
    "u_aligner._07211_",
    "u_aligner._07212_",
    "u_aligner._07213_",
    "u_aligner._07214_",
    "u_aligner._07215_",
    "u_aligner._07216_",
    "u_aligner._07217_",
    "u_aligner._07218_",
    "u_aligner._07219_",
    "u_aligner._07220_",
    "u_aligner._07221_",
    "u_aligner._07222_",
    "u_aligner._07223_",
    "u_aligner._07224_",
    "u_aligner._07225_",
    "u_aligner._07226_",
    "u_aligner._07227_",
    "u_aligner._07228_",
    "u_aligner._07229_",
    "u_aligner._07230_",
    "u_aligner._07231_",
    "u_aligner._07232_",
    "u_aligner._07233_",
    "u_aligner._07234_",
    "u_aligner._07235_",
    "u_aligner._07236_",
    "u_aligner._07237_",
    "u_aligner._07238_",
    "u_aligner._07239_",
    "u_aligner._07240_",
    "u_aligner._07241_",
    "u_aligner._07242_",
    "u_aligner._07243_",
    "u_aligner._07244_",
    "u_aligner._07245_",
    "u_aligner._07246_",
    "u_aligner._07247_",
    "u_aligner._07248_",
    "u_aligner._07249_",
    "u_aligner._07250_",
    "u_aligner._07251_",
    "u_aligner._07252_",
    "u_aligner._07253_",
    "u_aligner._07254_",
    "u_aligner._07255_",
    "u_aligner._07256_",
    "u_aligner._07257_",
    "u_aligner._07258_",
    "u_aligner._07259_",
    "u_aligner._07260_",
    "u_aligner._07261_",
    "u_aligner._07262_",
    "u_aligner._07263_",
    "u_aligner._07264_",
    "u_aligner._07265_",
    "u_aligner._07266_",
    "u_aligner._07267_",
    "u_aligner._07268_",
    "u_aligner._07269_",
    "u_aligner._07270_",
    "u_aligner._07271_",
    "u_aligner._07272_",
    "u_aligner._07273_",
    "u_aligner._07274_",
    "u_aligner._07275_",
    "u_aligner._07276_",
    "u_aligner._07277_",
    "u_aligner._07278_",
    "u_aligner._07279_",
    "u_aligner._07280_",
    "u_aligner._07281_",
    "u_aligner._07282_",
    "u_aligner._07283_",
    "u_aligner._07304_",
    "u_aligner._07305_",
    "u_aligner._07306_",
    "u_aligner._07307_",
    "u_aligner._07308_",
    "u_aligner._07309_",
    "u_aligner._07310_",
    "u_aligner._07311_",
    "u_aligner._07312_",
    "u_aligner._07313_",
    "u_aligner._07314_",
    "u_aligner._07315_",
    "u_aligner._07316_",
    "u_aligner._07322_",
    "u_aligner._07334_",
    "u_aligner._07339_",
    "u_aligner._07452_",
    "u_aligner._07453_",
    "u_aligner._07454_",
    "u_aligner._07455_",
    "u_aligner._07456_",
    "u_aligner._07457_",
    "u_aligner._07458_",
    "u_aligner._07459_",
    "u_aligner._07460_",
    "u_aligner._07461_",
    "u_aligner._07462_",
    "u_aligner._07463_",
    "u_aligner._07464_",
    "u_aligner._07465_",
    "u_aligner._07466_",
    "u_aligner._07467_",
    "u_aligner._07468_",
    "u_aligner._07469_",
    "u_aligner._07470_",
    "u_aligner._07472_",
    "u_aligner._07473_",
    "u_aligner._07474_",
    "u_aligner._07475_",
    "u_aligner._07476_",
    "u_aligner._07477_",
    "u_aligner._07478_",
    "u_aligner._07479_",
    "u_aligner._07480_",
    "u_aligner._07481_",
    "u_aligner._07482_",
    "u_aligner._07483_",
    "u_aligner._07484_",
    "u_aligner._07485_",
    "u_aligner._07486_",
    "u_aligner._07487_",
    "u_aligner._07488_",
    "u_aligner._07489_",
    "u_aligner._07490_",
    "u_aligner._07491_",
    "u_aligner._07492_",
    "u_aligner._07493_",
    "u_aligner._07494_",
    "u_aligner._07495_",
    "u_aligner._07496_",
    "u_aligner._07497_",
    "u_aligner._07498_",
    "u_aligner._07499_",
    "u_aligner._07500_",
    "u_aligner._07501_",
    "u_aligner._07502_",
    "u_aligner._07503_",
    "u_aligner._07504_",
    "u_aligner._07505_",
    "u_aligner._07506_",
    "u_aligner._07507_",
    "u_aligner._07508_",
    "u_aligner._07509_",
    "u_aligner._07510_",
    "u_aligner._07511_",
    "u_aligner._07512_",
    "u_aligner._07513_",
    "u_aligner._07514_",
    "u_aligner._07515_",
    "u_aligner._07516_",
    "u_aligner._07517_",
    "u_aligner._07518_",
    "u_aligner._07519_",
    "u_aligner._07520_",
    "u_aligner._07521_",
    "u_aligner._07522_",
    "u_aligner._07523_",
    "u_aligner._07524_",
    "u_aligner._07525_",
    "u_aligner._07526_",
    "u_aligner._07527_",
    "u_aligner._07528_",
    "u_aligner._07529_",
    "u_aligner._07530_",
    "u_aligner._07531_",
    "u_aligner._07532_",
    "u_aligner._07540_",
    "u_aligner._07542_",
    "u_aligner._07551_",
    "u_aligner._07552_",
    "u_aligner._07553_",
    "u_aligner._07559_",
    "u_aligner._07560_",
    "u_aligner._07565_",
    "u_aligner._07566_",
    "u_aligner._07567_",
    "u_aligner._07568_",
    "u_aligner._07569_",
    "u_aligner._07571_",
    "u_aligner._07576_",
    "u_aligner._07577_",
    "u_aligner._07578_",
    "u_aligner._07579_",
    "u_aligner._07584_",
    "u_aligner._07585_",
    "u_aligner._07590_",
    "u_aligner._07591_",
    "u_aligner._07592_",
    "u_aligner._07593_",
    "u_aligner._07594_",
    "u_aligner._07595_",
    "u_aligner._07596_",
    "u_aligner._07597_",
    "u_aligner._07598_",
    "u_aligner._07599_",
    "u_aligner._07600_",
    "u_aligner._07601_",
    "u_aligner._07602_",
    "u_aligner._07603_",
    "u_aligner._07604_",
    "u_aligner._07605_",
    "u_aligner._07606_",
    "u_aligner._07607_",
    "u_aligner._07608_",
    "u_aligner._07609_",
    "u_aligner._07610_",
    "u_aligner._07611_",
    "u_aligner._07612_",
    "u_aligner._07613_",
    "u_aligner._07614_",
    "u_aligner._07615_",
    "u_aligner._07616_",
    "u_aligner._07617_",
    "u_aligner._07618_",
    "u_aligner._07619_",
    "u_aligner._07620_",
    "u_aligner._07621_",
    "u_aligner._07622_",
    "u_aligner._07623_",
    "u_aligner._07624_",
    "u_aligner._07625_",
    "u_aligner._07626_",
    "u_aligner._07627_",
    "u_aligner._07628_",
    "u_aligner._07629_",
    "u_aligner._07630_",
    "u_aligner._07631_",
    "u_aligner._07632_",
    "u_aligner._07633_",
    "u_aligner._07634_",
    "u_aligner._07635_",
    "u_aligner._07636_",
    "u_aligner._07637_",
    "u_aligner._07638_",
    "u_aligner._07639_",
    "u_aligner._07640_",
    "u_aligner._07641_",
    "u_aligner._07642_",
    "u_aligner._07643_",
    "u_aligner._07644_",
    "u_aligner._07645_",
    "u_aligner._07646_",
    "u_aligner._07647_",
    "u_aligner._07648_",
    "u_aligner._07649_",
    "u_aligner._07650_",
    "u_aligner._07651_",
    "u_aligner._07652_",
    "u_aligner._07653_",
    "u_aligner._07654_",
    "u_aligner._07655_",
    "u_aligner._07656_",
    "u_aligner._07657_",
    "u_aligner._07658_",
    "u_aligner._07659_",
    "u_aligner._07660_",
    "u_aligner._07661_",
    "u_aligner._07662_",
    "u_aligner._07663_",
    "u_aligner._07664_",
    "u_aligner._07665_",
    "u_aligner._07666_",
    "u_aligner._07667_",
    "u_aligner._07668_",
    "u_aligner._07669_",
    "u_aligner._07670_",
    "u_aligner._07671_",
    "u_aligner._07672_",
    "u_aligner._07673_",
    "u_aligner._07674_",
    "u_aligner._07675_",
    "u_aligner._07676_",
    "u_aligner._07677_",
    "u_aligner._07678_",
    "u_aligner._07679_",
    "u_aligner._07680_",
    "u_aligner._07681_",
    "u_aligner._07682_",
    "u_aligner._07683_",
    "u_aligner._07684_",
    "u_aligner._07685_",
    "u_aligner._07686_",
    "u_aligner._07687_",
    "u_aligner._07688_",
    "u_aligner._07689_",
    "u_aligner._07690_",
    "u_aligner._07691_",
    "u_aligner._07692_",
    "u_aligner._07693_",
    "u_aligner._07694_",
    "u_aligner._07695_",
    "u_aligner._07696_",
    "u_aligner._07697_",
    "u_aligner._07698_",
    "u_aligner._07699_",
    "u_aligner._07700_",
    "u_aligner._07701_",
    "u_aligner._07702_",
    "u_aligner._07703_",
    "u_aligner._07704_",
    "u_aligner._07744_",
    "u_aligner._07754_",
    "u_aligner._07755_",
    "u_aligner._07756_",
    "u_aligner._07794_",
    "u_aligner._07805_",
    "u_aligner._07806_",
    "u_aligner._07807_",
    "u_aligner._07818_",
    "u_aligner._07862_",
    "u_aligner._07863_",
    "u_aligner._07864_",
    "u_aligner._07865_",
    "u_aligner._07866_",
    "u_aligner._07876_",
    "u_aligner._07877_",
    "u_aligner._07926_",
    "u_aligner._07927_",
    "u_aligner._07928_",
    "u_aligner._08000_",
    "u_aligner._09618_",
    "u_aligner._09619_",
    "u_aligner._09739_",
    "u_aligner._09740_",
    "u_aligner._09742_",
    "u_aligner._09744_",
    "u_aligner._09745_",
    "u_aligner._09746_",
    "u_aligner._09747_",
    "u_aligner._09748_",
    "u_aligner._09749_",
    "u_aligner._09755_",
    "u_aligner._09756_",
    "u_aligner._09757_",
    "u_aligner._09758_",
    "u_aligner._09761_",
    "u_aligner._09762_",
    "u_aligner._09766_",
    "u_aligner._09767_",
    "u_aligner._09770_",
    "u_aligner._09771_",
    "u_aligner._09773_",
    "u_aligner._09774_",
    "u_aligner._09779_",
    "u_aligner._09782_",
    "u_aligner._09783_",
    "u_aligner._09786_",
    "u_aligner._09787_",
    "u_aligner._09789_",
    "u_aligner._09790_",
    "u_aligner._09938_",
    "u_aligner._09939_",
    "u_aligner._09940_",
    "u_aligner._09941_",
    "u_aligner._09942_",
    "u_aligner._09943_",
    "u_aligner._09944_",
    "u_aligner._09945_",
    "u_aligner._09946_",
    "u_aligner._09947_",
    "u_aligner._09948_",
    "u_aligner._09954_",
    "u_aligner._09975_",
    "u_aligner._09976_",
    "u_aligner._09977_",
    "u_aligner._09978_",
    "u_aligner._09979_",
    "u_aligner._09980_",
    "u_aligner._09981_",
    "u_aligner._09982_",
    "u_aligner._09983_",
    "u_aligner._09984_",
    "u_aligner._09985_",
    # Start cells moved by the legalization of the routed repair, most of them resized
    "eco_aligner_940",
    "fanout9487",
    "rebuffer10173",
    "rebuffer10224",
    "rebuffer246",
    "rebuffer267",
    "rebuffer5074",
    "u_aligner._05041_",
    "u_aligner._05046_",
    "u_aligner._05051_",
    "u_aligner._05098_",
    "u_aligner._05122_",
    "u_aligner._05158_",
    "u_aligner._05170_",
    "u_aligner._05185_",
    "u_aligner._05403_",
    "u_aligner._05612_",
    "u_aligner._05650_",
    "u_aligner._05845_",
    "u_aligner._06039_",
    "u_aligner._06240_",
    "u_aligner.rec_rd_ptr_q[1][1]$_DFFE_PN0P_",
    # Added and not listed, since no kept check sees them: 2777 gates copied from the patched netlist, 578 cells of the timing and electrical repair
]
# --- end of generated block ---
reason = "release 1.3 is an all-layer ECO on the release-1.2 routed layout; the except list is written from the ECO run by flow/frozen_except.py (make eco13-frozen-except)"

# ------------------------------------------------------------------------------
# Setup floor of the release
# ------------------------------------------------------------------------------
# The prepared release adds logic ahead of the read-steering loop's registers,
# so the loop must keep at least 0.3 ns of setup at the slow corner in func.
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.3

# ------------------------------------------------------------------------------
# Size of the change
# ------------------------------------------------------------------------------
# From the cone step, proved equal to the patched netlist before the layout
# run: the aligner's 347 changed endpoints get their own cones and 28 more
# are corrected at 4 change points, 2,842 gates are copied, 79 flops are new
# and 1,398 gates of the layout are left without loads. The spare clusters
# are already placed, so 2,921 cells are added before repair, and 700 more
# are allowed as in release 1.1 (clock leaves for the new flops, repeaters,
# hold cells and antenna diodes). Removed cells are allowed 60 beyond the
# swept gates. The routed repair now sizes start cells on the read-steering
# loop, whose registers drive the copied cones as well, and the legalization
# shifts some of their neighbours, so 100 may be resized and 40 moved. The
# patch touches 4,729 nets that stay in the layout, and the new flops' clock
# and scan links about 200 more. With release 1.1's factor of 1.7 for the
# neighbours that the router moves and 700 repair nets, at most 9,100 nets
# may be rerouted. Fill cells are not counted.
[[goal]]
figure = "cells_added"
min    = 2921
max    = 3621

[[goal]]
figure = "cells_removed"
min    = 1398
max    = 1458

[[goal]]
figure = "cells_resized"
max    = 100

[[goal]]
figure = "cells_moved"
max    = 40

[[goal]]
figure = "nets_rerouted"
min    = 4729
max    = 9100
