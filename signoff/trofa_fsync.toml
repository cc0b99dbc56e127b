# ------------------------------------------------------------------------------
# trofa_fsync.toml  Sign-off configuration of the block
# ------------------------------------------------------------------------------
include = "signoff/trofa_fsync.limits.toml"
design  = "design.json"

[vars]
layout = "build/flow/results/6_final.def"

[files]
synth = "build/flow/results/1_synth.v"
def   = "$layout"
gds   = "build/flow/results/6_final.gds"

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
