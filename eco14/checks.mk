# ------------------------------------------------------------------------------
# checks.mk  Own checks of releases 1.4 and 2.4
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Reload after rst_n
# ------------------------------------------------------------------------------
.PHONY: eco14-reload-probe fsync8-eco24-reload-probe

# The reload test passes with reload_request or cfg_ack reaching the
# register file's synchronizer late
eco14-reload-probe: eco14-sources
	$(MAKE) --no-print-directory BENCH_DESIGN=$(ECO14_DESIGN) reload-probe

fsync8-eco24-reload-probe: fsync8-eco24-sources
	$(MAKE) --no-print-directory BENCH_DESIGN=$(FSYNC8_24_DESIGN) reload-probe
