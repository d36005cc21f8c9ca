{
  "top": "nuc",
  "files": [
    "build/640/src/rtl/nuc_sync.sv",
    "build/640/src/rtl/nuc_reset_sync.sv",
    "build/640/src/rtl/nuc_sram_512x32.sv",
    "build/640/src/rtl/nuc_sram_512x64.sv",
    "build/640/src/rtl/nuc_fifo.sv",
    "build/640/src/rtl/nuc_rsqrt_rom.sv",
    "build/640/src/rtl/nuc_rsqrt.sv",
    "build/640/src/rtl/nuc_multiplier.sv",
    "build/640/src/rtl/nuc_normalize.sv",
    "build/640/src/rtl/nuc_pix_in.sv",
    "build/640/src/rtl/nuc_rd_stream.sv",
    "build/640/src/rtl/nuc_front.sv",
    "build/640/src/rtl/nuc_stage.sv",
    "build/640/src/rtl/nuc_out.sv",
    "build/640/src/rtl/nuc_regs.sv",
    "build/640/src/rtl/nuc_apb.sv",
    "build/640/src/rtl/nuc.sv"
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
      "build/640/src/tb/nuc_tb_pkg.sv",
      "build/640/src/tb/nuc_tb.sv"
    ],
    "inc": [
      "build/640/src/tb"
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
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/640/config.mk",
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
