{
  "top": "mendon",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/ingress.sv",
    "rtl/beamformer.sv",
    "rtl/align_buffer.sv",
    "rtl/interpolator.sv",
    "rtl/rotator.sv",
    "rtl/combiner.sv",
    "rtl/lag_cell.sv",
    "rtl/correlator.sv",
    "rtl/estimator.sv",
    "rtl/revision_id.sv",
    "rtl/control.sv",
    "rtl/mendon.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.694,
      "target_ns": 0.694
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mendon_tb",
    "files": [
      "tb/mendon_tb.sv",
      "tb/fakeram_256x64.sv",
      "tb/icg_model.sv",
      "rtl/models/tie_cells.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=handover",
      "+test=gaps",
      "+test=lags",
      "+test=latency",
      "+test=depthstep",
      "+test=reset",
      "+test=dsweep",
      "+test=packets",
      "+test=limits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mendon_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func_1600.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
