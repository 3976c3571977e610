{
  "top": "pmi",
  "files": [
    "rtl/pmi_pkg.sv",
    "rtl/accumulator.sv",
    "rtl/carry_save_pair.sv",
    "rtl/carry_save_sum.sv",
    "rtl/clock_gate.sv",
    "rtl/config_crossing.sv",
    "rtl/covariance_unit.sv",
    "rtl/estimate_buffer.sv",
    "rtl/hypothesis_lane.sv",
    "rtl/lane_backend.sv",
    "rtl/lane_eliminate.sv",
    "rtl/lane_gram.sv",
    "rtl/lane_normalize.sv",
    "rtl/lane_product.sv",
    "rtl/lane_scale_control.sv",
    "rtl/log2_table.sv",
    "rtl/pmi.sv",
    "rtl/register_file.sv",
    "rtl/report_link.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/ring_stop.sv",
    "rtl/seed_table.sv",
    "rtl/selector.sv",
    "rtl/sequencer.sv",
    "rtl/slice_product.sv",
    "rtl/sram_256x128.sv",
    "rtl/status_counters.sv",
    "rtl/status_crossing.sv",
    "rtl/synchronizer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pmi_tb",
    "files": [
      "tb/asap7_cells.sv",
      "tb/fakeram_256x128.sv",
      "tb/pmi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=config +stall=30 +gap=10",
      "+test=subbands +stall=50 +ring_ps=4900",
      "+test=ranks +gap=30 +ring_ps=5100 +more=weak,rounding",
      "+test=framing +stall=20 +gap=20",
      "+test=chain +gap=10 +ring_ps=4950 +more=corners",
      "+test=ring +ring_ps=5050 +more=staging",
      "+test=reset_core +stall=20 +gap=10 +bypass",
      "+test=reset_ring +gap=10 +ring_ps=5100 +watch=8",
      "+test=resets",
      "+test=short +stall=60 +gap=40 +ring_ps=4900 +more=high_snr,sparse +hold=5000",
      "+test=power_up +more=sums +stall=20 +gap=10 +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pmi_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "report_interval_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
