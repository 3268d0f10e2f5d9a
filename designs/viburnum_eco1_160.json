{
  "top": "viburnum",
  "files": [
    "build/eco1/src/rtl/viburnum_pkg.sv",
    "build/eco1/src/rtl/sync_cell.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/pixel_frontend.sv",
    "build/eco1/src/rtl/pixel.sv",
    "build/eco1/src/rtl/superpixel.sv",
    "build/eco1/src/rtl/column_arbiter.sv",
    "build/eco1/src/rtl/double_column.sv",
    "build/eco1/src/rtl/end_of_column.sv",
    "build/eco1/src/rtl/hit_buffer.sv",
    "build/eco1/src/rtl/frame_sequencer.sv",
    "build/eco1/src/rtl/drain.sv",
    "build/eco1/src/rtl/lane_serializer.sv",
    "build/eco1/src/rtl/spi_slave.sv",
    "build/eco1/src/rtl/register_file.sv",
    "build/eco1/src/rtl/config_loader.sv",
    "build/eco1/src/rtl/mask_control.sv",
    "build/eco1/src/rtl/clock_reset.sv",
    "build/eco1/src/rtl/viburnum_core.sv",
    "build/eco1/src/rtl/viburnum.sv"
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
      "build/eco1/src/tb/tb_pkg.sv",
      "build/eco1/src/tb/scoreboard_pkg.sv",
      "build/eco1/src/tb/reference_model.sv",
      "build/eco1/src/tb/lane_monitor.sv",
      "build/eco1/src/tb/viburnum_tb.sv"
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
  "model": "build/eco1/src/tb/reference_model.sv",
  "macros": [
    "double_column",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "pixel_frontend"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/viburnum_eco1.mk",
    "sdc": [
      "constraints/viburnum_func_160.sdc",
      "constraints/viburnum_eco1.sdc"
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
