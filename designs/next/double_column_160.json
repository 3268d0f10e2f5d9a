{
  "top": "double_column",
  "files": [
    "rtl/viburnum_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/pixel_frontend.sv",
    "rtl/pixel.sv",
    "rtl/superpixel.sv",
    "rtl/column_arbiter.sv",
    "rtl/double_column.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "config_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "viburnum_tb",
    "files": [
      "rtl/reset_sync.sv",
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
      "rtl/viburnum.sv",
      "tb/tb_pkg.sv",
      "tb/scoreboard_pkg.sv",
      "tb/reference_model.sv",
      "tb/lane_monitor.sv",
      "tb/next/viburnum_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "instance": "dut.u_core.g_dc[0].u_double_column",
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
    "pixel_frontend"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/double_column.mk",
    "sdc": [
      "constraints/double_column_func_160.sdc"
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
