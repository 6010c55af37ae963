{
  "top": "alfreton_cte",
  "files": [
    "build/eco/src/rtl/cte_sync.sv",
    "build/eco/src/rtl/cte_reset_sync.sv",
    "build/eco/src/rtl/cte_clock_mux.sv",
    "build/eco/src/rtl/cte_clock_gate.sv",
    "build/eco/src/rtl/cte_sram_1r1w.sv",
    "build/eco/src/rtl/cte_reg_port.sv",
    "build/eco/src/rtl/cte_regs.sv",
    "build/eco/src/rtl/cte_crc16.sv",
    "build/eco/src/rtl/cte_flit_rx.sv",
    "build/eco/src/rtl/cte_dram_model.sv",
    "build/eco/src/rtl/cte_tag_tracker.sv",
    "build/eco/src/rtl/cte_expect_store.sv",
    "build/eco/src/rtl/cte_pattern_gen.sv",
    "build/eco/src/rtl/cte_compare.sv",
    "build/eco/src/rtl/cte_record_queue.sv",
    "build/eco/src/rtl/alfreton_cte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cap_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    },
    {
      "port": "cfg_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cap_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "alfreton_cte_tb",
    "files": [
      "models/sram_fault_pkg.sv",
      "models/fakeregfile_128x64.sv",
      "build/eco/src/tb/cte_tb_pkg.sv",
      "build/eco/src/tb/cte_link_pkg.sv",
      "build/eco/src/tb/cte_ref_model.sv",
      "build/eco/src/tb/alfreton_cte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=failures",
      "+test=reset_core",
      "+test=reset_cap_cfg",
      "+test=registers",
      "+test=resync",
      "+test=timeout",
      "+test=overload",
      "+test=dram",
      "+test=store",
      "+test=collisions",
      "+test=record_mask"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/cte_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flit_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
