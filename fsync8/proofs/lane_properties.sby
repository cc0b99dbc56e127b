# ------------------------------------------------------------------------------
# lane_properties.sby  Symbol timeout property behind the timeout mutant
# ------------------------------------------------------------------------------

# The former task pending (at most one lock ahead of the write stage) is
# replaced by task proof of lock_pending.sby, which proves it by induction.
[tasks]
timeout_hit
short_frames

[options]
mode prove
multiclock on
timeout 1200
short_frames: expect fail

[engines]
abc pdr

[script]
read_slang --top lock_pending_lane fsync_packer.sv fsync_correlator.sv fsync_flywheel.sv fsync_writer.sv fsync_icg.sv icg_cell.v lock_pending_lane.sv
proc
flatten
cd lock_pending_lane
rename u_flywheel.idle_expired probe_idle_expired
rename u_correlator.hit_new probe_hit_new
expose w:probe_*
cd
timeout_hit: read_verilog -sv -formal lane_check.sv
short_frames: read_verilog -sv -formal -D SHORT_FRAMES lane_check.sv
hierarchy -top lane_check
proc
flatten
opt_clean

[files]
build/fsync8/src/rtl/fsync_packer.sv
build/fsync8/src/rtl/fsync_correlator.sv
build/fsync8/src/rtl/fsync_flywheel.sv
build/fsync8/src/rtl/fsync_writer.sv
build/fsync8/src/rtl/fsync_icg.sv
fsync8/proofs/icg_cell.v
fsync8/proofs/lock_pending_lane.sv
fsync8/proofs/lane_check.sv
