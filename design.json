{
  "top": "crsic",
  "files": [
    "rtl/crsic_pkg.sv",
    "rtl/crsic_sync.sv",
    "rtl/crsic_reset_sync.sv",
    "rtl/crsic_clock_gate.sv",
    "rtl/crsic_sram.sv",
    "rtl/crsic_apb_regs.sv",
    "rtl/crsic_config_cdc.sv",
    "rtl/crsic_ingest.sv",
    "rtl/crsic_pilot_seed.sv",
    "rtl/crsic_pilot_gen.sv",
    "rtl/crsic_cancel.sv",
    "rtl/crsic_lane.sv",
    "rtl/crsic_output.sv",
    "rtl/crsic_sequencer.sv",
    "rtl/crsic.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "apb_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "crsic_tb",
    "files": ["tb/crsic_tb.sv"],
    "inc": ["tests/cases"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=passes",
      "+test=cells",
      "+test=grid_stall +seed=1",
      "+test=est_stall +seed=2",
      "+test=ingest_stall +seed=3",
      "+test=framing",
      "+test=registers",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apply_race",
      "+test=reset_edge"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/crsic_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/crsic_func.sdc"]},
  "goal": {"figure": "bench_max_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["3GPP TS 36.211, Physical channels and modulation"]}
}
