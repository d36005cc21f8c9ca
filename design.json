{
  "top": "nuc",
  "files": [
    "rtl/nuc_sync.sv",
    "rtl/nuc_reset_sync.sv",
    "rtl/nuc_sram_1024x32.sv",
    "rtl/nuc_sram_1024x64.sv",
    "rtl/nuc_fifo.sv",
    "rtl/nuc_rsqrt_rom.sv",
    "rtl/nuc_rsqrt.sv",
    "rtl/nuc_multiplier.sv",
    "rtl/nuc_normalize.sv",
    "rtl/nuc_pix_in.sv",
    "rtl/nuc_rd_stream.sv",
    "rtl/nuc_front.sv",
    "rtl/nuc_stage.sv",
    "rtl/nuc_out.sv",
    "rtl/nuc_regs.sv",
    "rtl/nuc_apb.sv",
    "rtl/nuc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.0,
      "target_ns": 9.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nuc_tb",
    "files": [
      "tb/nuc_tb_pkg.sv",
      "tb/nuc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=model",
      "+test=lastrow",
      "+test=underrun",
      "+test=resets",
      "+test=apb_resets",
      "+test=dma_faults",
      "+test=backpressure",
      "+test=config",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=limits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nuc_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/nuc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_clocks_per_1000_pixels",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
