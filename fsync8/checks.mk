# ------------------------------------------------------------------------------
# checks.mk  Function checks of the eight-carrier level
# ------------------------------------------------------------------------------

.PHONY: fsync8-bench-random

# RTL and bench of trofa_fsync8 from random start states
fsync8-bench-random: fsync8-sources
	$(MAKE) --no-print-directory BENCH_DESIGN=$(FSYNC8_DESIGN) bench-random
