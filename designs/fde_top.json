{
  "top": "fde_top",
  "files": [
    "rtl/fde_pkg.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/rst_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_gray.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/decoder_8b10b.sv",
    "rtl/dfe_port.sv",
    "rtl/dl_ring_port.sv",
    "rtl/dm_xbar.sv",
    "rtl/encoder_8b10b.sv",
    "rtl/frame_timing.sv",
    "rtl/hop_switch.sv",
    "rtl/link_dl.sv",
    "rtl/link_regs.sv",
    "rtl/link_ul.sv",
    "rtl/reg_port.sv",
    "rtl/rtd_capture.sv",
    "rtl/rx_align.sv",
    "rtl/rx_buf.sv",
    "rtl/rx_ctx.sv",
    "rtl/rx_decode.sv",
    "rtl/rx_demap.sv",
    "rtl/rx_frame.sv",
    "rtl/tx_buf.sv",
    "rtl/tx_ctx.sv",
    "rtl/tx_encode.sv",
    "rtl/tx_framer.sv",
    "rtl/tx_map.sv",
    "rtl/tx_timing.sv",
    "rtl/ul_ring_port.sv",
    "rtl/fde_link.sv",
    "rtl/fde_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "rx_clk1",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "rx_clk2",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "rx_clk3",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "tx_clk",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst3_n",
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
      "+test=reset_sweep +verilator+rand+reset+2",
      "+test=uplink_start",
      "+test=rx_arming",
      "+test=tx_realign"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fde_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "fde_link"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fde_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dfe_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
