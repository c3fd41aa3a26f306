{
  "top": "che",
  "files": [
    "rtl/che_pkg.sv",
    "rtl/che_sync.sv",
    "rtl/che_reset_sync.sv",
    "rtl/che_clock_gate.sv",
    "rtl/che_sram_512x64.sv",
    "rtl/che_sram_256x64.sv",
    "rtl/che_sample_in.sv",
    "rtl/che_async_fifo.sv",
    "rtl/che_sample_buffer.sv",
    "rtl/che_scheduler.sv",
    "rtl/che_context.sv",
    "rtl/che_longcode.sv",
    "rtl/che_corr_lane.sv",
    "rtl/che_corr_array.sv",
    "rtl/che_combiner.sv",
    "rtl/che_postproc.sv",
    "rtl/che_tap_out.sv",
    "rtl/che_regs.sv",
    "rtl/che.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "clk_sample",
      "period_ns": 32.55,
      "target_ns": 32.55
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sample_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "che_tb",
    "files": [
      "tb/che_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=rst_core",
      "+test=rst_sample",
      "+test=rst_axi",
      "+test=axi",
      "+test=phases",
      "+test=overload",
      "+test=backpressure",
      "+test=wordb",
      "+test=frame",
      "+test=history"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/che_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/che_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
