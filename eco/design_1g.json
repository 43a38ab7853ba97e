{
  "top": "nvme_qex",
  "files": [
    "build/eco2/src/rtl/qex_pkg.sv",
    "build/eco2/src/rtl/qex_sync.sv",
    "build/eco2/src/rtl/qex_icg.sv",
    "build/eco2/src/rtl/qex_sram.sv",
    "build/eco2/src/rtl/qex_clkrst.sv",
    "build/eco2/src/rtl/qex_regs.sv",
    "build/eco2/src/rtl/qex_cmdgen.sv",
    "build/eco2/src/rtl/qex_hazard.sv",
    "build/eco2/src/rtl/qex_cmdtab.sv",
    "build/eco2/src/rtl/qex_shadow.sv",
    "build/eco2/src/rtl/qex_cqmatch.sv",
    "build/eco2/src/rtl/qex_patgen.sv",
    "build/eco2/src/rtl/qex_checker.sv",
    "build/eco2/src/rtl/qex_errlog.sv",
    "build/eco2/src/rtl/nvme_qex.sv"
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
      "build/eco2/src/tb/qex_tb_pkg.sv",
      "build/eco2/src/tb/nvme_qex_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco2/src/tests/cases",
      "+test=peak +cases=build/eco2/src/tests/cases",
      "+test=release +cases=build/eco2/src/tests/cases",
      "+test=hazards +cases=build/eco2/src/tests/cases",
      "+test=ids +cases=build/eco2/src/tests/cases",
      "+test=raced +cases=build/eco2/src/tests/cases",
      "+test=ready,errors,dealloc_read,errlog_pop,read_timeout,errlog_edges,timeout_stream,timeout_wait +cases=build/eco2/src/tests/cases",
      "+test=regs,check_regs,errlog_cut +cases=build/eco2/src/tests/cases",
      "+test=reset_core +cases=build/eco2/src/tests/cases",
      "+test=reset_ctl,check_reset +cases=build/eco2/src/tests/cases",
      "+test=reset_both,ready_start +cases=build/eco2/src/tests/cases",
      "+test=ordering,check_write +cases=build/eco2/src/tests/cases"
    ]
  },
  "spec": "build/eco2/src/doc/interface.rst",
  "model": "build/eco2/src/model/qex_model.py",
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
