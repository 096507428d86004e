{
  "top": "viviers_ccs",
  "files": [
    "rtl/ccs_pkg.sv",
    "rtl/ccs_apb.sv",
    "rtl/ccs_apb_core.sv",
    "rtl/ccs_circular_first.sv",
    "rtl/ccs_clock_gate.sv",
    "rtl/ccs_cmpl_port.sv",
    "rtl/ccs_first_one.sv",
    "rtl/ccs_intake.sv",
    "rtl/ccs_issue.sv",
    "rtl/ccs_issue_rail.sv",
    "rtl/ccs_rail_select.sv",
    "rtl/ccs_ready_tracker.sv",
    "rtl/ccs_report.sv",
    "rtl/ccs_reset_sync.sv",
    "rtl/ccs_sb_bank.sv",
    "rtl/ccs_sram_2p.sv",
    "rtl/ccs_sram_sp.sv",
    "rtl/ccs_stall_monitor.sv",
    "rtl/ccs_step_table.sv",
    "rtl/ccs_sync.sv",
    "rtl/ccs_xbar.sv",
    "rtl/viviers_ccs.sv"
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
      "tb/ccs_tb_pkg.sv",
      "tb/ccs_tb_model.sv",
      "tb/ccs_tb_apb.sv",
      "tb/viviers_ccs_tb.sv"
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
      "constraints/viviers_ccs_compact.sdc"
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
