# ------------------------------------------------------------------------------
# cfg_req_reset.sby  Request synchronizer's second stage without its reset
# ------------------------------------------------------------------------------

[tasks]
proof
short_reset

[options]
mode prove
multiclock on
timeout 900
proof: expect pass
short_reset: expect fail

[engines]
abc pdr

[script]
read_verilog -sv cells.v
read_slang --top fsync_shadow fsync_sync.sv fsync_icg.sv icg_cell.v fsync_shadow.sv
proc
flatten
copy fsync_shadow fsync_shadow_mutant
cd fsync_shadow_mutant
connect -port u_sync_cfg_req.u_stage2 RESET_B 1'b1
cd
proof: read_verilog -sv -formal shadow_miter.sv
short_reset: read_verilog -sv -formal -D SHORT_RESET shadow_miter.sv
hierarchy -top shadow_miter
setattr -mod -unset keep_hierarchy sg13g2_dfrbp_1
proc
flatten
opt_clean

[files]
fsync8/proofs/cells.v
build/fsync8/src/rtl/fsync_sync.sv
build/fsync8/src/rtl/fsync_icg.sv
build/fsync8/src/rtl/fsync_shadow.sv
fsync8/proofs/icg_cell.v
fsync8/proofs/shadow_miter.sv
