{
  "top": "detector",
  "files": [
    "build/eco/source/rtl/common/det_pkg.sv",
    "build/eco/source/rtl/common/clock_gate.sv",
    "build/eco/source/rtl/common/reset_sync.sv",
    "build/eco/source/rtl/common/sync_bit.sv",
    "build/eco/source/rtl/engine/*.sv",
    "build/eco/source/rtl/detector/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "det_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "reg_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "det_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "detector_tb",
    "files": [
      "build/eco/source/tb/detector_tb_pkg.sv",
      "build/eco/source/tb/detector_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=backpressure,backpressure +seed=1",
      "+test=det_reset +seed=3",
      "+test=reg_reset +seed=4",
      "+test=drain,pause",
      "+test=uneven +seed=5",
      "+test=apr_error +seed=6",
      "+test=settings",
      "+test=gate_reset +seed=7",
      "+test=flags +seed=8",
      "+test=suspend +seed=9",
      "+test=suspend_reset +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/source/model/detector_model.py",
  "macros": [
    "engine",
    "fakeram7_64x28",
    "fakeram7_64x21",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/detector.mk",
    "sdc": [
      "constraints/detector.sdc"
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
