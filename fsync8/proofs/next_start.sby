# ------------------------------------------------------------------------------
# next_start.sby  Write stage without the reset of next_start[12:6]
# ------------------------------------------------------------------------------

# Task proof compares every output and register of the two write stages,
# with resets at any time. stale_cover reaches a slice kept over a reset
# that meets the next lock. free_lock and seen_kept must fail.
[tasks]
proof
stale_cover
free_lock
seen_kept

[options]
proof: mode prove
proof: depth 12
stale_cover: mode cover
stale_cover: depth 100
free_lock: mode bmc
free_lock: depth 40
free_lock: expect fail
seen_kept: mode bmc
seen_kept: depth 80
seen_kept: expect fail
multiclock on
timeout 600

[engines]
smtbmc yices

[script]
# Write stage with its registers as ports, and a copy for the mutant
read_slang --top fsync_writer fsync_writer.sv fsync_icg.sv icg_cell.v
proc
cd fsync_writer
rename next_start probe_next_start
rename next_fn probe_next_fn
rename lock_seen probe_lock_seen
rename seen_parity probe_seen_parity
rename chained probe_chained
rename payload_count probe_payload_count
rename partial probe_partial
rename idle_count probe_idle_count
rename drop_run probe_drop_run
expose w:probe_*
cd
copy fsync_writer fsync_writer_mutant

# The sign-off's edit holds the slice's asynchronous load inactive
select -assert-count 1 fsync_writer_mutant/c:$driver$next_start[12:6]
select -assert-count 1 fsync_writer_mutant/c:$driver$next_start[12:6] %x:+[ALOAD] fsync_writer_mutant/w:rst_n %i
mutate -mode const1 -module fsync_writer_mutant -cell $driver$next_start[12:6] -port ALOAD -portbit 0

# seen_kept also keeps lock_seen over a reset, so that the copy can miss the
# first lock after it, which the ports show
seen_kept: select -assert-count 1 fsync_writer_mutant/c:$driver$lock_seen %x:+[ALOAD] fsync_writer_mutant/w:rst_n %i
seen_kept: mutate -mode const1 -module fsync_writer_mutant -cell $driver$lock_seen -port ALOAD -portbit 0

# Clock and reset unit, and flywheel
read_verilog -sv cells.v
read_slang --top fsync_clkrst fsync_sync.sv fsync_rstsync.sv fsync_icg.sv icg_cell.v fsync_clkmux.sv fsync_clkbuf.sv fsync_clkrst.sv
proc
cd fsync_clkrst
rename div_count probe_div_count
expose w:probe_*
cd
read_slang --top fsync_flywheel fsync_flywheel.sv
proc

# Check
proof: read_verilog -sv -formal next_start_check.sv
stale_cover: read_verilog -sv -formal -D STALE_COVER next_start_check.sv
free_lock: read_verilog -sv -formal -D FREE_LOCK -D OUTPUTS_ONLY next_start_check.sv
seen_kept: read_verilog -sv -formal -D OUTPUTS_ONLY next_start_check.sv
setattr -mod -unset top
hierarchy -top next_start_check
setattr -mod -unset keep_hierarchy sg13g2_dfrbp_1
proc
flatten
opt_clean

[files]
fsync8/proofs/cells.v
fsync8/proofs/icg_cell.v
build/fsync8/src/rtl/fsync_writer.sv
build/fsync8/src/rtl/fsync_icg.sv
build/fsync8/src/rtl/fsync_sync.sv
build/fsync8/src/rtl/fsync_rstsync.sv
build/fsync8/src/rtl/fsync_clkmux.sv
build/fsync8/src/rtl/fsync_clkbuf.sv
build/fsync8/src/rtl/fsync_clkrst.sv
build/fsync8/src/rtl/fsync_flywheel.sv
fsync8/proofs/next_start_check.sv
