{
  "top": "che",
  "files": [
    "build/che_eco1/src/rtl/che_pkg.sv",
    "build/che_eco1/src/rtl/che_sync.sv",
    "build/che_eco1/src/rtl/che_reset_sync.sv",
    "build/che_eco1/src/rtl/che_clock_gate.sv",
    "build/che_eco1/src/rtl/che_sram_512x64.sv",
    "build/che_eco1/src/rtl/che_sram_256x64.sv",
    "build/che_eco1/src/rtl/che_sample_in.sv",
    "build/che_eco1/src/rtl/che_async_fifo.sv",
    "build/che_eco1/src/rtl/che_sample_buffer.sv",
    "build/che_eco1/src/rtl/che_scheduler.sv",
    "build/che_eco1/src/rtl/che_context.sv",
    "build/che_eco1/src/rtl/che_longcode.sv",
    "build/che_eco1/src/rtl/che_corr_lane.sv",
    "build/che_eco1/src/rtl/che_corr_array.sv",
    "build/che_eco1/src/rtl/che_combiner.sv",
    "build/che_eco1/src/rtl/che_postproc.sv",
    "build/che_eco1/src/rtl/che_tap_out.sv",
    "build/che_eco1/src/rtl/che_regs.sv",
    "build/che_eco1/src/rtl/che.sv"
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
      "build/che_eco1/src/tb/che_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/che_eco1/src/tests/cases",
      "build/che_eco1/src/tests/cases_1.1"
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
  "model": "build/che_eco1/src/model/che_model.py",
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
