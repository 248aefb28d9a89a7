{
  "top": "brodnica_ces",
  "files": [
    "rtl/ces_pkg.sv",
    "rtl/cell_fifo.sv",
    "rtl/ces_core.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_recovery.sv",
    "rtl/filler.sv",
    "rtl/jb_write_stack.sv",
    "rtl/line_port.sv",
    "rtl/line_timing.sv",
    "rtl/mbist.sv",
    "rtl/mem_arbiter.sv",
    "rtl/nco.sv",
    "rtl/playout.sv",
    "rtl/rate_scan.sv",
    "rtl/reassembly.sv",
    "rtl/receive_path.sv",
    "rtl/reset_sync.sv",
    "rtl/scan_out_mux.sv",
    "rtl/segmentation.sv",
    "rtl/slot_lookup.sv",
    "rtl/spi_regs.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_wrap.sv",
    "rtl/srts.sv",
    "rtl/sync_2ff.sv",
    "rtl/transmit_path.sv",
    "rtl/utopia_in.sv",
    "rtl/utopia_out.sv",
    "rtl/brodnica_ces.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.5734,
      "target_ns": 8.5734
    },
    {
      "port": "utopia_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "brodnica_ces_tb",
    "files": [
      "tb/ces_tb_pkg.sv",
      "tb/tb_cell_sink.sv",
      "tb/tb_cell_source.sv",
      "tb/tb_line.sv",
      "tb/tb_spi_master.sv",
      "tb/brodnica_ces_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lines",
      "+test=control",
      "+test=sequence",
      "+test=repairs"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/ces_model/__init__.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}