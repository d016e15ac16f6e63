{
  "top": "frombork_sdm_16lane",
  "files": [
    "rtl/sdm_pkg.sv",
    "rtl/sdm_coefficients.sv",
    "rtl/sdm_branch_metric.sv",
    "rtl/sdm_recursion.sv",
    "rtl/sdm_llr_combiner.sv",
    "rtl/sdm_clock_gate.sv",
    "rtl/sdm_bank_ram.sv",
    "rtl/sdm_metric_ram.sv",
    "rtl/sdm_config_stage.sv",
    "rtl/sdm_window_control.sv",
    "rtl/sdm_lane.sv",
    "rtl/sdm_partition.sv",
    "rtl/sdm_sync.sv",
    "rtl/sdm_reset_sync.sv",
    "rtl/sdm_row_stage.sv",
    "rtl/sdm_regfile.sv",
    "rtl/sdm_config_sync.sv",
    "rtl/sdm_bist_status.sv",
    "rtl/sdm_mbist_ctrl.sv",
    "rtl/frombork_sdm.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frombork_sdm_tb",
    "files": [
      "tb/models/sdm_fault_pkg.sv",
      "tb/frombork_sdm_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=config",
      "+test=resets_core +verilator+rand+reset+2 +verilator+seed+3",
      "+test=resets_ahb",
      "+test=resets_both +verilator+rand+reset+2 +verilator+seed+5",
      "+test=mbist",
      "+test=ahb",
      "+test=bist_status",
      "+test=bist_restart",
      "+test=resets_pipeline +verilator+rand+reset+2 +verilator+seed+7",
      "+test=thresholds"
    ],
    "defines": {
      "SDM_TWO_LANES": "1"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/sdm_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "sdm_partition_2lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/frombork_sdm.sdc",
      "constraints/frombork_sdm_scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_llrs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "SDM_TWO_LANES": "1"
  }
}
