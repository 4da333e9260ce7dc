{
  "top": "pinios_cpr",
  "files": [
    "build/revb/src/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pinios_cpr_tb",
    "files": [
      "build/revb/src/tb/pinios_cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/revb/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate_phases",
      "+test=irregular +seed=1",
      "+test=irregular +seed=2",
      "+test=bypass",
      "+test=ring_traffic",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=review_cases",
      "+test=pilot_change",
      "+test=lms",
      "+test=hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/revb/src/model/cpr_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pinios_cpr.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Joint Timing Synchronization and Matched Filtering in Frequency Domain",
      "Symbol Timing Synchronization for All-Digital Receiver"
    ]
  }
}
