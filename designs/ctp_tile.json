{
  "top": "ctp_tile",
  "files": [
    "rtl/ctp_pkg.sv",
    "rtl/ctp_clock_gate.sv",
    "rtl/ctp_sync.sv",
    "rtl/ctp_pe.sv",
    "rtl/ctp_halo.sv",
    "rtl/ctp_sequencer.sv",
    "rtl/ctp_tile_input.sv",
    "rtl/ctp_tile_ring.sv",
    "rtl/ctp_tile_output.sv",
    "rtl/ctp_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "ctp_tile_tb",
    "files": [
      "tb/ctp_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=ports",
      "+test=cases",
      "+test=switch",
      "+test=compare",
      "+test=core_reset",
      "+test=ring_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ctp_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ctp_tile/settings.tcl",
    "sdc": [
      "constraints/ctp_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "LHCb base-line level-0 trigger 3D-Flow implementation",
      "Fast particles identification in programmable form at level-0 trigger by means of the 3D-Flow system"
    ]
  }
}
