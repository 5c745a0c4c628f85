{
  "top": "engine",
  "files": [
    "rtl/common/det_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/engine/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "det_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "det_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "detector_tb",
    "files": [
      "rtl/common/reset_sync.sv",
      "rtl/common/sync_bit.sv",
      "rtl/detector/*.sv",
      "tb/detector_tb_pkg.sv",
      "tb/detector_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=det_reset +seed=3",
      "+test=reg_reset +seed=4",
      "+test=drain",
      "+test=uneven +seed=5",
      "+test=apr_error +seed=6",
      "+test=settings",
      "+test=gate_reset +seed=7",
      "+test=pause",
      "+test=flags +seed=8"
    ],
    "instance": "dut.g_engine[0].u_engine"
  },
  "spec": "doc/specification.rst",
  "model": "model/detector_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_64x21",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine.mk",
    "sdc": [
      "constraints/engine.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
