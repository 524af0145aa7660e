{
  "top": "wlr_part",
  "files": [
    "rtl/common/wlr_clk_gate.v",
    "rtl/common/wlr_clk_mux.v",
    "rtl/common/wlr_rst_sync.v",
    "rtl/common/wlr_sync.v",
    "rtl/part/wlr_crc16_beat.v",
    "rtl/part/wlr_part.v",
    "rtl/part/wlr_part_capture.v",
    "rtl/part/wlr_part_config.v",
    "rtl/part/wlr_part_encode.v",
    "rtl/part/wlr_part_read.v",
    "rtl/part/wlr_part_storage.v",
    "rtl/part/wlr_part_write.v",
    "rtl/part/wlr_secded_encode.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "mc_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wlr_tb",
    "files": [
      "rtl/top/wlr_arbiter.v",
      "rtl/top/wlr_checkpoint.v",
      "rtl/top/wlr_clock_ctrl.v",
      "rtl/top/wlr_column_mux.v",
      "rtl/top/wlr_crc32.v",
      "rtl/top/wlr_gray_to_binary.v",
      "rtl/top/wlr_link_adapter.v",
      "rtl/top/wlr_log_bank.v",
      "rtl/top/wlr_packer.v",
      "rtl/top/wlr_registers.v",
      "rtl/top/wlr_retention.v",
      "rtl/top/wlr_rx_fifo.v",
      "rtl/top/wlr_top.v",
      "rtl/top/wlr_tx_fifo.v",
      "rtl/top/wlr_tx_ram.v",
      "rtl/top/wlr_write_path.v",
      "rtl/macros/fakeram_256x128.v",
      "rtl/macros/fakeram_256x64.v",
      "rtl/macros/fakeregfile_64x64.v",
      "tb/wlr_tb_pkg.sv",
      "tb/wlr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/crc16.hex",
      "tests/cases/hsiao.hex",
      "tests/cases/record.hex",
      "tests/cases/frame.hex",
      "tests/cases/frame_rows.hex",
      "tests/cases/status.hex",
      "tests/cases/range.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=checkpoint",
      "+test=replay",
      "+test=logfull",
      "+test=credits",
      "+test=config",
      "+test=mcreset",
      "+test=linkreset",
      "+test=corereset",
      "+test=generation"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/wlr_part/config.mk",
    "sdc": [
      "constraints/wlr_part/func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
