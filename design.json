{
  "top": "ctp_core",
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
    "rtl/ctp_tile.sv",
    "rtl/ctp_reset_sync.sv",
    "rtl/ctp_sram_sp.sv",
    "rtl/ctp_sram_tp.sv",
    "rtl/ctp_feeder.sv",
    "rtl/ctp_sort_rank.sv",
    "rtl/ctp_sort_merge.sv",
    "rtl/ctp_sort_network.sv",
    "rtl/ctp_sort.sv",
    "rtl/ctp_result_out.sv",
    "rtl/ctp_latency_buffer.sv",
    "rtl/ctp_accept.sv",
    "rtl/ctp_readout.sv",
    "rtl/ctp_ring.sv",
    "rtl/ctp_config.sv",
    "rtl/ctp_core.sv"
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
    "top": "ctp_tb",
    "files": [
      "tb/ctp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_reset_commit",
      "+test=commit",
      "+test=idle_commit",
      "+test=accept",
      "+test=framing",
      "+test=switch",
      "+test=core_pulse",
      "+test=stall",
      "+test=commit_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ctp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "ctp_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ctp_core/settings.tcl",
    "sdc": [
      "constraints/ctp_core_func.sdc"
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
