{
  "top": "mte_top",
  "files": [
    "rtl/mte_pkg.sv",
    "rtl/mte_clock_gate.sv",
    "rtl/mte_mask_ram.sv",
    "rtl/mte_acc_ram.sv",
    "rtl/mte_col_map.sv",
    "rtl/mte_mask_fetch.sv",
    "rtl/mte_checker.sv",
    "rtl/mte_fail_acc.sv",
    "rtl/mte_part_ctl.sv",
    "rtl/mte_part.sv",
    "rtl/mte_sync.sv",
    "rtl/mte_reset_sync.sv",
    "rtl/mte_log_ram.sv",
    "rtl/mte_apb_slave.sv",
    "rtl/mte_regs.sv",
    "rtl/mte_edge_in.sv",
    "rtl/mte_framer.sv",
    "rtl/mte_event_log.sv",
    "rtl/mte_readout.sv",
    "rtl/mte_trigger.sv",
    "rtl/mte_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
    "top": "mte_tb",
    "files": [
      "tb/mte_model.sv",
      "tb/mte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=partial +seed=3",
      "+test=timebase +seed=4",
      "+test=restart +seed=5",
      "+test=apb +seed=6",
      "+test=readout +seed=7",
      "+test=log +seed=8",
      "+test=levels +seed=9",
      "+test=reset_clk +seed=10",
      "+test=reset_apb +seed=11",
      "+test=reset_both +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/mte_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "mte_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mte_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
