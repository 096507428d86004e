{
  "top": "viviers_ccs",
  "files": [
    "build/b1/src/rtl/ccs_pkg.sv",
    "build/b1/src/rtl/ccs_apb.sv",
    "build/b1/src/rtl/ccs_apb_core.sv",
    "build/b1/src/rtl/ccs_circular_first.sv",
    "build/b1/src/rtl/ccs_clock_gate.sv",
    "build/b1/src/rtl/ccs_cmpl_port.sv",
    "build/b1/src/rtl/ccs_first_one.sv",
    "build/b1/src/rtl/ccs_intake.sv",
    "build/b1/src/rtl/ccs_issue.sv",
    "build/b1/src/rtl/ccs_issue_rail.sv",
    "build/b1/src/rtl/ccs_rail_select.sv",
    "build/b1/src/rtl/ccs_ready_tracker.sv",
    "build/b1/src/rtl/ccs_report.sv",
    "build/b1/src/rtl/ccs_reset_sync.sv",
    "build/b1/src/rtl/ccs_sb_bank.sv",
    "build/b1/src/rtl/ccs_sram_2p.sv",
    "build/b1/src/rtl/ccs_sram_sp.sv",
    "build/b1/src/rtl/ccs_stall_monitor.sv",
    "build/b1/src/rtl/ccs_step_table.sv",
    "build/b1/src/rtl/ccs_sync.sv",
    "build/b1/src/rtl/ccs_xbar.sv",
    "build/b1/src/rtl/viviers_ccs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "viviers_ccs_tb",
    "files": [
      "build/b1/src/tb/ccs_tb_pkg.sv",
      "build/b1/src/tb/ccs_tb_model.sv",
      "build/b1/src/tb/ccs_tb_apb.sv",
      "build/b1/src/tb/viviers_ccs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=burst +seed=3",
      "+test=timeout +seed=4",
      "+test=errors +seed=5",
      "+test=stall +seed=1",
      "+test=reset_core +seed=7",
      "+test=reset_apb +seed=8",
      "+test=reset_cross +seed=9",
      "+test=config +seed=10",
      "+test=rates +seed=11",
      "+test=random +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ccs_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/viviers_ccs.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
