{
  "top": "mxu",
  "files": [
    "rtl/mxu_pkg.sv",
    "rtl/mxu_abuf.sv",
    "rtl/mxu_acc.sv",
    "rtl/mxu_array.sv",
    "rtl/mxu_axi.sv",
    "rtl/mxu_csr.sv",
    "rtl/mxu_csr_command.sv",
    "rtl/mxu_csr_event.sv",
    "rtl/mxu_csr_snapshot.sv",
    "rtl/mxu_fault.sv",
    "rtl/mxu_feed.sv",
    "rtl/mxu_icg.sv",
    "rtl/mxu_ld_agu.sv",
    "rtl/mxu_mbist.sv",
    "rtl/mxu_pe.sv",
    "rtl/mxu_port_slots.sv",
    "rtl/mxu_seq.sv",
    "rtl/mxu_sram_rf128x64.sv",
    "rtl/mxu_sram_sp128x64.sv",
    "rtl/mxu_sram_sp256x64.sv",
    "rtl/mxu_st_agu.sv",
    "rtl/mxu_sync.sv",
    "rtl/mxu_tap.sv",
    "rtl/mxu_tlb.sv",
    "rtl/mxu_tlb_order.sv",
    "rtl/mxu_tlb_prefetch.sv",
    "rtl/mxu_wbuf.sv",
    "rtl/mxu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mxu_tb",
    "files": [
      "tb/mxu_tb_axi_memory.sv",
      "tb/mxu_tb_walker.sv",
      "tb/mxu_tb_ahb_master.sv",
      "tb/mxu_tb_tap_driver.sv",
      "tb/mxu_tb_desc_driver.sv",
      "tb/mxu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=shapes",
      "+test=faults",
      "+test=slots",
      "+test=late_fault",
      "+test=registers",
      "+test=reset_engine",
      "+test=reset_host",
      "+test=tap",
      "+test=idle",
      "+test=frozen",
      "+test=review_cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mxu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mxu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mac_utilization_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
