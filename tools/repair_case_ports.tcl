# ------------------------------------------------------------------------------
# repair_case_ports.tcl  Buffer tree for scan_en before repair
# ------------------------------------------------------------------------------

# scan_en is held by case analysis in the functional constraints, and the
# layout tool's repair leaves such port nets whole unless told. It reaches
# every scan flop.
repair_design -case_ports
