{
  "top": "ack_proxy",
  "files": [
    "rtl/ack_pkg.sv",
    "rtl/crc32_word.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/async_fifo.sv",
    "rtl/ram_256x32.sv",
    "rtl/ram_512x32.sv",
    "rtl/rx_parser.sv",
    "rtl/session_bank.sv",
    "rtl/session_table.sv",
    "rtl/scoreboard.sv",
    "rtl/reply_builder.sv",
    "rtl/buffer_page_pool.sv",
    "rtl/buffer_receive.sv",
    "rtl/buffer_lists.sv",
    "rtl/buffer_release.sv",
    "rtl/buffer_page_free.sv",
    "rtl/buffer_manager.sv",
    "rtl/emu_link.sv",
    "rtl/apb_regs.sv",
    "rtl/ack_proxy.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_emu",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_apb",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_emu_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ack_proxy_tb",
    "files": [
      "model/ack_model_pkg.sv",
      "tb/ack_proxy_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=window",
      "+test=buffer_full",
      "+test=sessions",
      "+test=reset_core",
      "+test=reset_emu",
      "+test=reset_apb",
      "+test=config",
      "+test=errors",
      "+test=emulator",
      "+test=latency",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ack_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
