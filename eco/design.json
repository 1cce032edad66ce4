{
  "top": "hub_repeater_tt",
  "files": [
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/clock_mux.v",
    "build/eco/src/rtl/sync_2ff.v",
    "build/eco/src/rtl/reset_sync.v",
    "build/eco/src/rtl/sram_512x32.v",
    "build/eco/src/rtl/sram_256x32.v",
    "build/eco/src/rtl/rx_port.v",
    "build/eco/src/rtl/tx_port.v",
    "build/eco/src/rtl/repeater.v",
    "build/eco/src/rtl/microframe_timer.v",
    "build/eco/src/rtl/hs_decoder.v",
    "build/eco/src/rtl/hs_encoder.v",
    "build/eco/src/rtl/fs_codec.v",
    "build/eco/src/rtl/tt_sram_port.v",
    "build/eco/src/rtl/tt_bulk_table.v",
    "build/eco/src/rtl/tt_periodic_table.v",
    "build/eco/src/rtl/tt_hs_side.v",
    "build/eco/src/rtl/tt_fs_engine.v",
    "build/eco/src/rtl/transaction_translator.v",
    "build/eco/src/rtl/bulk_buffer.v",
    "build/eco/src/rtl/hub_link.v",
    "build/eco/src/rtl/apb_regs.v",
    "build/eco/src/rtl/hub_repeater_tt.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "up_rx_clk",
      "period_ns": 8.329,
      "target_ns": 8.329
    },
    {
      "port": "dn1_rx_clk",
      "period_ns": 8.329,
      "target_ns": 8.329
    },
    {
      "port": "dn2_rx_clk",
      "period_ns": 8.329,
      "target_ns": 8.329
    },
    {
      "port": "dn3_rx_clk",
      "period_ns": 8.329,
      "target_ns": 8.329
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "up_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dn1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dn2_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dn3_rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hub_repeater_tt_tb",
    "files": [
      "build/eco/src/tb/usb_packet_pkg.sv",
      "build/eco/src/model/hub_reference.sv",
      "build/eco/src/tb/hub_bench_pkg.sv",
      "build/eco/src/tb/hs_phy_model.sv",
      "build/eco/src/tb/fs_device_model.sv",
      "build/eco/src/tb/hub_controller_model.sv",
      "build/eco/src/tb/apb_master.sv",
      "build/eco/src/tb/hub_repeater_tt_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ppm_fast_rx",
      "+test=ppm_slow_rx",
      "+test=linestate",
      "+test=microframe",
      "+test=second_hub",
      "+test=resets",
      "+test=splits",
      "+test=periodic",
      "+test=descriptors",
      "+test=hub_link",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/hub_reference.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_repeat_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "USB 2.0 Hub Repeater presentation"
    ]
  }
}
