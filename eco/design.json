{
  "top": "vertex_finder",
  "files": [
    "build/vertex_finder_eco/source/rtl/vertex_finder_pkg.sv",
    "build/vertex_finder_eco/source/rtl/clock_gate.sv",
    "build/vertex_finder_eco/source/rtl/bit_sync.sv",
    "build/vertex_finder_eco/source/rtl/reset_sync.sv",
    "build/vertex_finder_eco/source/rtl/track_store_ram.sv",
    "build/vertex_finder_eco/source/rtl/histogram_ram.sv",
    "build/vertex_finder_eco/source/rtl/sine_table.sv",
    "build/vertex_finder_eco/source/rtl/prefix_adder.sv",
    "build/vertex_finder_eco/source/rtl/split_multiplier.sv",
    "build/vertex_finder_eco/source/rtl/divider.sv",
    "build/vertex_finder_eco/source/rtl/fit_lane.sv",
    "build/vertex_finder_eco/source/rtl/solver.sv",
    "build/vertex_finder_eco/source/rtl/ingest.sv",
    "build/vertex_finder_eco/source/rtl/vote_pipeline.sv",
    "build/vertex_finder_eco/source/rtl/histogram.sv",
    "build/vertex_finder_eco/source/rtl/track_store.sv",
    "build/vertex_finder_eco/source/rtl/event_sequencer.sv",
    "build/vertex_finder_eco/source/rtl/front_end.sv",
    "build/vertex_finder_eco/source/rtl/peak_search.sv",
    "build/vertex_finder_eco/source/rtl/lane.sv",
    "build/vertex_finder_eco/source/rtl/compaction.sv",
    "build/vertex_finder_eco/source/rtl/removal.sv",
    "build/vertex_finder_eco/source/rtl/output_buffer.sv",
    "build/vertex_finder_eco/source/rtl/vertex_loop.sv",
    "build/vertex_finder_eco/source/rtl/vertex_core.sv",
    "build/vertex_finder_eco/source/rtl/apb_registers.sv",
    "build/vertex_finder_eco/source/rtl/config_bridge_apb.sv",
    "build/vertex_finder_eco/source/rtl/config_bridge_core.sv",
    "build/vertex_finder_eco/source/rtl/status_bridge_apb.sv",
    "build/vertex_finder_eco/source/rtl/status_bridge_core.sv",
    "build/vertex_finder_eco/source/rtl/vertex_finder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.188,
      "target_ns": 1.188
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vertex_finder_tb",
    "files": [
      "build/vertex_finder_eco/source/tb/vertex_finder_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/vertex_finder_eco/source/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/vertex_finder_eco/source/tests/cases",
      "+test=worst_loop +cases=build/vertex_finder_eco/source/tests/cases",
      "+test=vote_hazards +cases=build/vertex_finder_eco/source/tests/cases",
      "+test=stale_slots +cases=build/vertex_finder_eco/source/tests/cases",
      "+test=config_changes +cases=build/vertex_finder_eco/source/tests/cases",
      "+test=reset_core +cases=build/vertex_finder_eco/source/tests/cases",
      "+test=reset_apb +cases=build/vertex_finder_eco/source/tests/cases",
      "+test=backpressure +cases=build/vertex_finder_eco/source/tests/cases",
      "+test=edge_events +cases=build/vertex_finder_eco/source/tests/cases",
      "+test=split_vertex +cases=build/vertex_finder_eco/source/tests/cases",
      "+test=window_edges +cases=build/vertex_finder_eco/source/tests/cases",
      "+test=z_binning +cases=build/vertex_finder_eco/source/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/vertex_finder_eco/source/model/vertex_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vertex_finder.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
