# ------------------------------------------------------------------------------
# lock_pending.sby  Lock count mutants by induction and lane miters
# ------------------------------------------------------------------------------

[tasks]
proof
short_frames
miter_24 miter
miter_4 miter
miter_stuck miter

[options]
proof: mode prove
proof: depth 24
short_frames: mode bmc
short_frames: depth 320
short_frames: expect fail
miter_24: mode prove
miter_4: mode prove
miter_stuck: mode bmc
miter_stuck: expect fail
miter: depth 4
multiclock on
timeout 1800

[engines]
proof: smtbmc yices
short_frames: abc bmc3
miter: smtbmc yices

[script]
# Mutant flywheel and a second writer
miter: read_slang --top fsync_flywheel fsync_flywheel.sv
miter: proc
miter: rename fsync_flywheel fsync_flywheel_mutant
# miter_stuck holds the same bit at 1 instead, which the miter must see
miter_stuck: mutate -mode const1 -module fsync_flywheel_mutant -cell $driver$lock_count -port Q -portbit 1
miter_24: mutate -mode const0 -module fsync_flywheel_mutant -cell $driver$lock_count -port Q -portbit 1
# Mutant 4 edits the restart mux of lock_count, which has no name of its own.
# Both selections stop the run if the front end numbers another cell 1010.
miter_4: select -assert-count 1 fsync_flywheel_mutant/c:$procmux$1010 %ci1:+[B] fsync_flywheel_mutant/w:lock_count %i
miter_4: select -assert-count 1 fsync_flywheel_mutant/c:$driver$lock_count %ci1:+[D] %ci1 %ci1:+[Y] fsync_flywheel_mutant/c:$procmux$1010 %i
miter_4: mutate -mode const0 -module fsync_flywheel_mutant -cell $procmux$1010 -port A -portbit 1
miter: cd fsync_flywheel_mutant
miter: rename checking probe_checking
miter: rename second_hit probe_second_hit
miter: rename miss_count probe_miss_count
miter: rename fn_pos probe_fn_pos
miter: rename expected_fn probe_expected_fn
miter: rename last_hit probe_last_hit
miter: rename seen_parity probe_seen_parity
miter: rename idle_count probe_idle_count
miter: expose w:probe_*
miter: cd
miter: read_slang --top fsync_writer fsync_writer.sv fsync_icg.sv icg_cell.v
miter: proc
miter: cd fsync_writer
miter: rename seen_parity probe_seen_parity
miter: rename lock_seen probe_lock_seen
miter: rename next_start probe_next_start
miter: rename next_fn probe_next_fn
miter: rename chained probe_chained
miter: rename payload_count probe_payload_count
miter: rename partial probe_partial
miter: rename idle_count probe_idle_count
miter: rename drop_run probe_drop_run
miter: expose w:probe_*
miter: cd

# Lane
read_slang --top lock_pending_lane fsync_packer.sv fsync_correlator.sv fsync_flywheel.sv fsync_writer.sv fsync_icg.sv icg_cell.v lock_pending_lane.sv
proc
# Each read marks its own top, and flatten would then drop the lane
setattr -mod -unset top
flatten
cd lock_pending_lane
rename u_packer.car_valid_q probe_car_valid_q
rename sym_seq probe_sym_seq
rename sym_data probe_sym_data
rename word_seq probe_word_seq
rename hit probe_hit
rename hit_word probe_hit_word
rename hit_seq probe_hit_seq
rename hit_new probe_hit_new
rename lock_count probe_lock_count
rename start_seq probe_start_seq
rename start_fn probe_start_fn
rename u_flywheel.checking probe_flywheel_checking
rename u_flywheel.second_hit probe_flywheel_second_hit
rename u_flywheel.miss_count probe_flywheel_miss_count
rename u_flywheel.fn_pos probe_flywheel_fn_pos
rename u_flywheel.expected_fn probe_flywheel_expected_fn
rename u_flywheel.last_hit probe_flywheel_last_hit
rename u_flywheel.seen_parity probe_flywheel_seen_parity
rename u_flywheel.idle_count probe_flywheel_idle_count
rename u_writer.seen_parity probe_writer_seen_parity
rename u_writer.lock_seen probe_writer_lock_seen
rename u_writer.next_start probe_writer_next_start
rename u_writer.next_fn probe_writer_next_fn
rename u_writer.chained probe_writer_chained
rename u_writer.payload_count probe_writer_payload_count
rename u_writer.partial probe_writer_partial
rename u_writer.idle_count probe_writer_idle_count
rename u_writer.drop_run probe_writer_drop_run
expose w:probe_*
cd

# Checks
proof: read_verilog -sv -formal lock_pending_check.sv
short_frames: read_verilog -sv -formal -D SHORT_FRAMES lock_pending_check.sv
miter: read_verilog -sv -formal -D MITER lock_pending_check.sv
hierarchy -top lock_pending_check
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
fsync8/proofs/lock_pending_check.sv
