{
  "top": "ete",
  "files": [
    "build/ete_compact_eco1/rtl/sync_bit.sv",
    "build/ete_compact_eco1/rtl/reset_sync.sv",
    "build/ete_compact_eco1/rtl/revision_code.sv",
    "build/ete_compact_eco1/rtl/clock_gate.sv",
    "build/ete_compact_eco1/rtl/sram_1p_256x32.sv",
    "build/ete_compact_eco1/rtl/sram_2p_256x32.sv",
    "build/ete_compact_eco1/rtl/encoder_tracker.sv",
    "build/ete_compact_eco1/rtl/underrun_guard.sv",
    "build/ete_compact_eco1/rtl/trigger_generator.sv",
    "build/ete_compact_eco1/rtl/target_generator.sv",
    "build/ete_compact_eco1/rtl/raster_writer.sv",
    "build/ete_compact_eco1/rtl/frame_formatter.sv",
    "build/ete_compact_eco1/rtl/head.sv",
    "build/ete_compact_eco1/rtl/apb_bridge.sv",
    "build/ete_compact_eco1/rtl/register_file.sv",
    "build/ete_compact_eco1/rtl/ete.sv"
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
      "build/ete_compact_eco1/model/ete_model.sv",
      "build/ete_compact_eco1/tb/ete_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_clk+reset_pclk+reset_pulse",
      "+test=disable+timebase+table_reset+bridge_reset+pulse_wait",
      "+test=early_hit+underrun",
      "+test=overrun+shifts+row_length+rows_start+long_panel",
      "+test=table",
      "+test=table_race",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=underrun_reset",
      "+test=bypass_panel+bypass_aim+bypass_reset",
      "+test=bypass_held+bypass_meet+bypass_clear"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/ete_compact_eco1/model/ete_model.sv",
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
