# ------------------------------------------------------------------------------
# lane_properties.sby  Lane properties behind the lock count mutants
# ------------------------------------------------------------------------------

[tasks]
timeout_hit
short_frames
pending

[options]
mode prove
multiclock on
timeout 1200
short_frames: expect fail

[engines]
abc pdr

[script]
read_slang --top fsync_lane fsync_packer.sv fsync_correlator.sv fsync_flywheel.sv fsync_writer.sv lane.sv
proc
flatten
cd fsync_lane
rename u_flywheel.idle_expired probe_idle_expired
rename u_correlator.hit_new probe_hit_new
rename u_flywheel.lock_count probe_lock_count
rename u_writer.lock_seen probe_lock_seen
expose w:probe_*
cd
timeout_hit: read_verilog -sv -formal -D TIMEOUT_HIT lane_check.sv
short_frames: read_verilog -sv -formal -D TIMEOUT_HIT -D SHORT_FRAMES lane_check.sv
pending: read_verilog -sv -formal -D PENDING lane_check.sv
hierarchy -top lane_check
proc
flatten
opt_clean

[files]
build/fsync8/src/rtl/fsync_packer.sv
build/fsync8/src/rtl/fsync_correlator.sv
build/fsync8/src/rtl/fsync_flywheel.sv
build/fsync8/src/rtl/fsync_writer.sv
fsync8/proofs/lane.sv
fsync8/proofs/lane_check.sv
