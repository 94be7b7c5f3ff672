{
  "top": "mte_part",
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
    "rtl/mte_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "mte_tb",
    "files": [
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
      "rtl/mte_top.sv",
      "tb/mte_model.sv",
      "tb/mte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=clear_cut +seed=13"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/mte_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mte_part.sdc"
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
