{
  "top": "mendon",
  "files": [
    "build/eco/counts_clear/src/rtl/clock_gate.sv",
    "build/eco/counts_clear/src/rtl/sram_256x64.sv",
    "build/eco/counts_clear/src/rtl/ingress.sv",
    "build/eco/counts_clear/src/rtl/beamformer.sv",
    "build/eco/counts_clear/src/rtl/align_buffer.sv",
    "build/eco/counts_clear/src/rtl/interpolator.sv",
    "build/eco/counts_clear/src/rtl/rotator.sv",
    "build/eco/counts_clear/src/rtl/combiner.sv",
    "build/eco/counts_clear/src/rtl/lag_cell.sv",
    "build/eco/counts_clear/src/rtl/correlator.sv",
    "build/eco/counts_clear/src/rtl/estimator.sv",
    "build/eco/counts_clear/src/rtl/revision_id.sv",
    "build/eco/counts_clear/src/rtl/control.sv",
    "build/eco/counts_clear/src/rtl/mendon.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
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
      "build/eco/counts_clear/src/tb/mendon_tb.sv",
      "build/eco/counts_clear/src/tb/fakeram_256x64.sv",
      "build/eco/counts_clear/src/tb/icg_model.sv",
      "build/eco/counts_clear/src/rtl/models/tie_cells.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/counts_clear/src/tests/cases"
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
      "+test=limits",
      "+test=counts",
      "+test=dropped"
    ],
    "defines": {
      "CASE_DIR": "\"build/eco/counts_clear/src/tests/cases/\""
    }
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/counts_clear/src/model/mendon_model.py",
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
