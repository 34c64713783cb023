{
  "top": "bsdet",
  "files": [
    "rtl/bsdet_pkg.sv",
    "rtl/ram_64x256.sv",
    "rtl/ram_256x256.sv",
    "rtl/ram_128x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/ingest*.sv",
    "rtl/loader*.sv",
    "rtl/sched*.sv",
    "rtl/chan_store.sv",
    "rtl/mac_lane*.sv",
    "rtl/mac_gram*.sv",
    "rtl/mac_array.sv",
    "rtl/search*.sv",
    "rtl/tracker*.sv",
    "rtl/detout.sv",
    "rtl/regs*.sv",
    "rtl/bsdet.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.6779, "target_ns": 0.6779},
    {"port": "clk_stream", "period_ns": 1.0172, "target_ns": 1.0172},
    {"port": "clk_reg", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_stream_n", "active": "low", "sync": false},
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bsdet_tb",
    "files": ["tb/bsdet_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_stream",
      "+test=reset_reg",
      "+test=reset_phase",
      "+test=backpressure",
      "+test=selection",
      "+test=malformed",
      "+test=registers",
      "+test=load_framing",
      "+test=search",
      "+test=status"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bsdet_model.py",
  "macros": ["fakeram7_64x256", "fakeram7_256x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/bsdet_func.sdc", "constraints/bsdet_shift.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
