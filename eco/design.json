{
  "top": "ete",
  "files": [
    "build/ete_revb/rtl/sync_bit.sv",
    "build/ete_revb/rtl/reset_sync.sv",
    "build/ete_revb/rtl/clock_gate.sv",
    "build/ete_revb/rtl/sram_1p_256x32.sv",
    "build/ete_revb/rtl/sram_2p_256x32.sv",
    "build/ete_revb/rtl/encoder_tracker.sv",
    "build/ete_revb/rtl/underrun_guard.sv",
    "build/ete_revb/rtl/trigger_generator.sv",
    "build/ete_revb/rtl/target_generator.sv",
    "build/ete_revb/rtl/raster_writer.sv",
    "build/ete_revb/rtl/frame_formatter.sv",
    "build/ete_revb/rtl/head.sv",
    "build/ete_revb/rtl/apb_bridge.sv",
    "build/ete_revb/rtl/register_file.sv",
    "build/ete_revb/rtl/ete.sv"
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
      "build/ete_revb/model/ete_model.sv",
      "build/ete_revb/tb/ete_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_clk+reset_pclk+reset_pulse",
      "+test=disable+timebase",
      "+test=early_hit+underrun",
      "+test=overrun+shifts",
      "+test=row_length+rows_start+long_panel",
      "+test=table",
      "+test=table_race",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=underrun_reset",
      "+test=table_reset+bridge_reset+pulse_wait"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/ete_revb/model/ete_model.sv",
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
