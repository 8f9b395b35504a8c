{
  "top": "petalite",
  "files": [
    "rtl/petalite_sram_512x32.sv",
    "rtl/petalite_sram_256x32.sv",
    "rtl/petalite_clock_gate.sv",
    "rtl/petalite_reset_sync.sv",
    "rtl/petalite_synchronizer.sv",
    "rtl/petalite_tracker.sv",
    "rtl/petalite_ingress.sv",
    "rtl/petalite_accumulator_bank.sv",
    "rtl/petalite_hopping.sv",
    "rtl/petalite_hop_accumulator.sv",
    "rtl/petalite_butterfly.sv",
    "rtl/petalite_bin_divider.sv",
    "rtl/petalite_bin_normalizer.sv",
    "rtl/petalite_search.sv",
    "rtl/petalite_detector.sv",
    "rtl/petalite_axi_slave.sv",
    "rtl/petalite_registers.sv",
    "rtl/petalite.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    },
    {
      "port": "axi_clk",
      "period_ns": 17.0213,
      "target_ns": 17.0213
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "petalite_tb",
    "files": [
      "tb/petalite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=single_rep",
      "+test=two_rep",
      "+test=interferer",
      "+test=flagged",
      "+test=burst_scaling",
      "+test=irq",
      "+test=abandon",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_resets",
      "+test=small_random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/petalite_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/petalite_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_response_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 36.211, sections 7.2 and 10.1.6.1"
    ]
  }
}
