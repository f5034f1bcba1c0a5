{
  "top": "tdf",
  "files": [
    "rtl/tdf_pkg.sv",
    "rtl/tdf_parse_pkg.sv",
    "rtl/tdf_sync.sv",
    "rtl/tdf_reset_sync.sv",
    "rtl/tdf_clock_gate.sv",
    "rtl/tdf_sram_64x256.sv",
    "rtl/tdf_sram_256x128.sv",
    "rtl/tdf_input.sv",
    "rtl/tdf_merge.sv",
    "rtl/tdf_parse_link.sv",
    "rtl/tdf_parse_extension.sv",
    "rtl/tdf_parse_network.sv",
    "rtl/tdf_outer_parser.sv",
    "rtl/tdf_shifter.sv",
    "rtl/tdf_front_parser.sv",
    "rtl/tdf_key_extractor.sv",
    "rtl/tdf_lanes.sv",
    "rtl/tdf_terms.sv",
    "rtl/tdf_counters.sv",
    "rtl/tdf_config_engine.sv",
    "rtl/tdf_ahb_slave.sv",
    "rtl/tdf_config_path.sv",
    "rtl/tdf.sv",
    "rtl/macros/fakeram7_64x256.sv",
    "rtl/macros/fakeram_256x128.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tdf_tb",
    "files": [
      "model/tdf_model_pkg.sv",
      "tb/tdf_tb_pkg.sv",
      "tb/tdf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=latency",
      "+test=tunnels",
      "+test=tunnels +seed=3",
      "+test=backpressure",
      "+test=config",
      "+test=core_reset",
      "+test=core_reset +seed=5",
      "+test=fabric_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tdf_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tdf_layout.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
