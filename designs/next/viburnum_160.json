{
  "top": "viburnum",
  "files": [
    "rtl/viburnum_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/pixel_frontend.sv",
    "rtl/pixel.sv",
    "rtl/superpixel.sv",
    "rtl/column_arbiter.sv",
    "rtl/double_column.sv",
    "rtl/end_of_column.sv",
    "rtl/hit_buffer.sv",
    "rtl/frame_sequencer.sv",
    "rtl/drain.sv",
    "rtl/lane_serializer.sv",
    "rtl/spi_slave.sv",
    "rtl/register_file.sv",
    "rtl/config_loader.sv",
    "rtl/clock_reset.sv",
    "rtl/viburnum_core.sv",
    "rtl/viburnum.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "clk_ro",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "viburnum_tb",
    "files": [
      "tb/tb_pkg.sv",
      "tb/scoreboard_pkg.sv",
      "tb/reference_model.sv",
      "tb/lane_monitor.sv",
      "tb/next/viburnum_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=full_frame",
      "+test=resets_core",
      "+test=resets_readout",
      "+test=back_pressure",
      "+test=spi",
      "+test=config",
      "+test=counters",
      "+test=single_hit",
      "+test=parity",
      "+test=hold_edge",
      "+test=merge"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "double_column",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "pixel_frontend"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/viburnum.mk",
    "sdc": [
      "constraints/viburnum_func_160.sdc"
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
