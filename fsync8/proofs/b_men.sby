# ------------------------------------------------------------------------------
# b_men.sby  Lane 0 buffer with its read enable pin tied high
# ------------------------------------------------------------------------------

[tasks]
func
reads
shift

[options]
func: mode prove
func: depth 4
reads: mode bmc
reads: depth 8
shift: mode bmc
shift: depth 8
multiclock on
func: expect pass
reads: expect fail
shift: expect fail
timeout 600

[engines]
smtbmc z3

[script]
read_slang -D FUNCTIONAL --ignore-timing --top fsync_sram macro.v core.v fsync_sram.sv
func: read_verilog -sv -formal sram_hold.sv
reads: read_verilog -sv -formal -D WITH_READS sram_hold.sv
~shift: hierarchy -top sram_hold
shift: read_verilog -sv -formal sram_miter.sv
shift: hierarchy -top sram_miter
proc
flatten
shift: opt
~shift: memory -nomap
shift: memory
opt_clean
shift: setundef -init -zero

[files]
build/fsync8/proofs/macro.v
build/fsync8/proofs/core.v
build/fsync8/src/rtl/fsync_sram.sv
fsync8/proofs/sram_miter.sv
fsync8/proofs/sram_hold.sv
