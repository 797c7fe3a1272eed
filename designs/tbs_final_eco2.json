{
  "top": "intrados_tbs",
  "files": [
    "build/final_eco2/src/rtl/tbs_pkg.sv",
    "build/final_eco2/src/rtl/final/tbs_rev_pkg.sv",
    "build/final_eco2/src/rtl/tbs_clock_gate.sv",
    "build/final_eco2/src/rtl/tbs_sram_256x128.sv",
    "build/final_eco2/src/rtl/tbs_sync.sv",
    "build/final_eco2/src/rtl/tbs_reset_sync.sv",
    "build/final_eco2/src/rtl/tbs_fill_in.sv",
    "build/final_eco2/src/rtl/tbs_fill_queue.sv",
    "build/final_eco2/src/rtl/tbs_fill_ctrl.sv",
    "build/final_eco2/src/rtl/tbs_bank.sv",
    "build/final_eco2/src/rtl/tbs_read_ctrl.sv",
    "build/final_eco2/src/rtl/tbs_read_xbar.sv",
    "build/final_eco2/src/rtl/tbs_token.sv",
    "build/final_eco2/src/rtl/tbs_scoreboard.sv",
    "build/final_eco2/src/rtl/tbs_ahb_regs.sv",
    "build/final_eco2/src/rtl/tbs_cdc.sv",
    "build/final_eco2/src/rtl/intrados_tbs.sv"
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
      "build/final_eco2/src/model/tbs_ref_model.sv",
      "build/final_eco2/src/tb/tbs_tb.sv"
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
  "model": "build/final_eco2/src/model/tbs_ref_model.sv",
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
