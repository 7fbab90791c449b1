{
  "top": "ete",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/encoder_tracker.sv",
    "rtl/trigger_generator.sv",
    "rtl/target_generator.sv",
    "rtl/raster_writer.sv",
    "rtl/frame_formatter.sv",
    "rtl/head.sv",
    "rtl/apb_bridge.sv",
    "rtl/register_file.sv",
    "rtl/ete.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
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
    "top": "ete_tb",
    "files": [
      "model/ete_model.sv",
      "tb/ete_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_clk+reset_pclk+reset_pulse",
      "+test=disable",
      "+test=early_hit",
      "+test=timebase",
      "+test=overrun+shifts",
      "+test=row_length+rows_start+long_panel",
      "+test=table",
      "+test=table_race",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=table_reset+bridge_reset+pulse_wait"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ete_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ete_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_interval_cycles",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
