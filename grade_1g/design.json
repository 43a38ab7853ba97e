{
  "top": "nvme_qex",
  "files": [
    "rtl/qex_pkg.sv",
    "rtl/qex_sync.sv",
    "rtl/qex_icg.sv",
    "rtl/qex_sram.sv",
    "rtl/qex_clkrst.sv",
    "rtl/qex_regs.sv",
    "rtl/qex_cmdgen.sv",
    "rtl/qex_hazard.sv",
    "rtl/qex_cmdtab.sv",
    "rtl/qex_shadow.sv",
    "rtl/qex_cqmatch.sv",
    "rtl/qex_patgen.sv",
    "rtl/qex_checker.sv",
    "rtl/qex_errlog.sv",
    "rtl/nvme_qex.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nvme_qex_tb",
    "files": [
      "tb/qex_tb_pkg.sv",
      "tb/nvme_qex_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=release",
      "+test=hazards",
      "+test=ids",
      "+test=raced",
      "+test=errors,dealloc_read",
      "+test=regs,check_regs",
      "+test=reset_core",
      "+test=reset_ctl,check_reset",
      "+test=reset_both",
      "+test=ordering,check_write"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/qex_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/nvme_qex_func.sdc"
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