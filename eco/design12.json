{
  "top": "itp",
  "files": [
    "build/eco/src/rtl/itp_cache_update.sv",
    "build/eco/src/rtl/itp_cfg_port.sv",
    "build/eco/src/rtl/itp_chooser_update.sv",
    "build/eco/src/rtl/itp_clear.sv",
    "build/eco/src/rtl/itp_clock_gate.sv",
    "build/eco/src/rtl/itp_clock_mux.sv",
    "build/eco/src/rtl/itp_collar.sv",
    "build/eco/src/rtl/itp_history.sv",
    "build/eco/src/rtl/itp_lht_update.sv",
    "build/eco/src/rtl/itp_lookup.sv",
    "build/eco/src/rtl/itp_mbist.sv",
    "build/eco/src/rtl/itp_regs.sv",
    "build/eco/src/rtl/itp_reset_sync.sv",
    "build/eco/src/rtl/itp_sram_128x64.sv",
    "build/eco/src/rtl/itp_sram_256x32.sv",
    "build/eco/src/rtl/itp_sram_256x64.sv",
    "build/eco/src/rtl/itp_sync.sv",
    "build/eco/src/rtl/itp_table.sv",
    "build/eco/src/rtl/itp_target_hash.sv",
    "build/eco/src/rtl/itp_updater.sv",
    "build/eco/src/rtl/itp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "itp_tb",
    "files": [
      "build/eco/src/tb/models/itp_sram_fault_pkg.sv",
      "build/eco/src/tb/models/fakeram_256x64.v",
      "build/eco/src/tb/models/fakeram7_256x32.v",
      "build/eco/src/tb/models/fakeram7_128x64.v",
      "build/eco/src/model/itp_model.sv",
      "build/eco/src/tb/itp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +period_ns=1.000",
      "+test=redirect +period_ns=1.000",
      "+test=cancel +period_ns=1.000",
      "+test=order +period_ns=1.000",
      "+test=checkpoints +period_ns=1.000",
      "+test=registers +period_ns=1.000",
      "+test=reset_clk +period_ns=1.000",
      "+test=reset_cfg +period_ns=1.000",
      "+test=mbist +period_ns=1.000",
      "+test=mbist_fault +period_ns=1.000",
      "+test=random +seed=3 +period_ns=1.000",
      "+test=random +seed=7 +period_ns=1.000"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/itp_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/itp12_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Performance Analysis of the Alpha 21264-based Compaq ES40 System, section 3.2"
    ]
  }
}
