{
  "top": "archerfish_cpm",
  "files": [
    "rtl/cpm_reset_sync.sv",
    "rtl/cpm_clock_gate.sv",
    "rtl/cpm_sram_256x128.sv",
    "rtl/cpm_sram_256x32.sv",
    "rtl/cpm_sram_64x256.sv",
    "rtl/cpm_sram_128x64.sv",
    "rtl/cpm_axi_regs.sv",
    "rtl/cpm_sequencer.sv",
    "rtl/cpm_ingress.sv",
    "rtl/cpm_frontend.sv",
    "rtl/cpm_history.sv",
    "rtl/cpm_calibrate.sv",
    "rtl/cpm_broadcast.sv",
    "rtl/cpm_lane.sv",
    "rtl/cpm_profile.sv",
    "rtl/cpm_firstpath.sv",
    "rtl/cpm_phase.sv",
    "rtl/cpm_tracker.sv",
    "rtl/cpm_report.sv",
    "rtl/archerfish_cpm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "axi_clk",
      "period_ns": 1.3334,
      "target_ns": 1.3334
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "archerfish_cpm_tb",
    "files": [
      "tb/archerfish_cpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=full_load",
      "+test=idle",
      "+test=partial",
      "+test=backpressure",
      "+test=cal_midsearch",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=cal_cancel",
      "+test=malformed",
      "+test=one_antenna",
      "+test=edges",
      "+test=smallest"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cpm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
