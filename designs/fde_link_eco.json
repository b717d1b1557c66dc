{
  "top": "fde_link",
  "files": [
    "build/eco/src/rtl/fde_pkg.sv",
    "build/eco/src/rtl/clk_gate.sv",
    "build/eco/src/rtl/rst_sync.sv",
    "build/eco/src/rtl/sync_bit.sv",
    "build/eco/src/rtl/sync_gray.sv",
    "build/eco/src/rtl/sram_2p_256x32.sv",
    "build/eco/src/rtl/decoder_8b10b.sv",
    "build/eco/src/rtl/dl_ring_port.sv",
    "build/eco/src/rtl/encoder_8b10b.sv",
    "build/eco/src/rtl/link_dl.sv",
    "build/eco/src/rtl/link_regs.sv",
    "build/eco/src/rtl/link_ul.sv",
    "build/eco/src/rtl/rtd_capture.sv",
    "build/eco/src/rtl/rx_align.sv",
    "build/eco/src/rtl/rx_buf.sv",
    "build/eco/src/rtl/rx_ctx.sv",
    "build/eco/src/rtl/rx_decode.sv",
    "build/eco/src/rtl/rx_demap.sv",
    "build/eco/src/rtl/rx_frame.sv",
    "build/eco/src/rtl/tx_buf.sv",
    "build/eco/src/rtl/tx_ctx.sv",
    "build/eco/src/rtl/tx_encode.sv",
    "build/eco/src/rtl/tx_framer.sv",
    "build/eco/src/rtl/tx_map.sv",
    "build/eco/src/rtl/ul_ring_port.sv",
    "build/eco/src/rtl/fde_link.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "rx_clk",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "tx_clk",
      "period_ns": 16.276,
      "target_ns": 16.276
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fde_tb",
    "files": [
      "build/eco/src/rtl/clk_mux.sv",
      "build/eco/src/rtl/sram_2p_512x32.sv",
      "build/eco/src/rtl/dfe_port.sv",
      "build/eco/src/rtl/dm_xbar.sv",
      "build/eco/src/rtl/frame_timing.sv",
      "build/eco/src/rtl/hop_switch.sv",
      "build/eco/src/rtl/reg_port.sv",
      "build/eco/src/rtl/tx_timing.sv",
      "build/eco/src/rtl/fde_top.sv",
      "model/fde_model.sv",
      "tb/fde_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_all +verilator+rand+reset+2",
      "+test=sync",
      "+test=contexts +verilator+rand+reset+2",
      "+test=tx_phase",
      "+test=registers +verilator+rand+reset+2",
      "+test=limits +verilator+rand+reset+2",
      "+test=reset_sweep +verilator+rand+reset+2"
    ],
    "instance": "dut.u_link0"
  },
  "spec": "doc/plan.rst",
  "model": "model/fde_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fde_link.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_word_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
