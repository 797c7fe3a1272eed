{
  "top": "intrados_tbs",
  "files": [
    "rtl/tbs_pkg.sv",
    "rtl/base/tbs_rev_pkg.sv",
    "rtl/tbs_clock_gate.sv",
    "rtl/tbs_sram_256x128.sv",
    "rtl/tbs_sync.sv",
    "rtl/tbs_reset_sync.sv",
    "rtl/tbs_fill_in.sv",
    "rtl/tbs_fill_queue.sv",
    "rtl/tbs_fill_ctrl.sv",
    "rtl/tbs_bank.sv",
    "rtl/tbs_read_ctrl.sv",
    "rtl/tbs_read_xbar.sv",
    "rtl/tbs_token.sv",
    "rtl/tbs_scoreboard.sv",
    "rtl/tbs_ahb_regs.sv",
    "rtl/tbs_cdc.sv",
    "rtl/intrados_tbs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.90909,
      "target_ns": 0.90909
    },
    {
      "port": "clk_fabric",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tbs_tb",
    "files": [
      "model/tbs_ref_model.sv",
      "tb/tbs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=modes +seed=3",
      "+test=masked +seed=4",
      "+test=runahead +seed=5",
      "+test=handover +lead=8 +seed=6",
      "+test=handover +lead=32 +seed=7",
      "+test=returns +seed=8",
      "+test=tokens +seed=9",
      "+test=resets +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=ahb +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets +next=testmode +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tbs_ref_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
