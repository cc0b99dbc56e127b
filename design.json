{
  "top": "trofa_fsync",
  "files": [
    "rtl/fsync_sync.sv",
    "rtl/fsync_rstsync.sv",
    "rtl/fsync_icg.sv",
    "rtl/fsync_clkmux.sv",
    "rtl/fsync_clkbuf.sv",
    "rtl/fsync_clkrst.sv",
    "rtl/fsync_sram.sv",
    "rtl/fsync_packer.sv",
    "rtl/fsync_correlator.sv",
    "rtl/fsync_flywheel.sv",
    "rtl/fsync_writer.sv",
    "rtl/fsync_aligner.sv",
    "rtl/fsync_shadow.sv",
    "rtl/fsync_regs.sv",
    "rtl/trofa_fsync.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.3333, "target_ns": 8.3333},
    {"port": "pclk",     "period_ns": 20.0,   "target_ns": 20.0},
    {"port": "scan_clk", "period_ns": 40.0,   "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "trofa_fsync_tb",
    "files": ["tb/trofa_fsync_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=overflow",
      "+test=errors",
      "+test=enable",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=divider_phase",
      "+test=short_frames",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fsync_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "throughput_per_carrier_mbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
