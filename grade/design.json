{
  "top": "ete",
  "files": [
    "build/ete_160/rtl/sync_bit.sv",
    "build/ete_160/rtl/reset_sync.sv",
    "build/ete_160/rtl/clock_gate.sv",
    "build/ete_160/rtl/sram_1p_256x32.sv",
    "build/ete_160/rtl/sram_2p_256x32.sv",
    "build/ete_160/rtl/encoder_tracker.sv",
    "build/ete_160/rtl/trigger_generator.sv",
    "build/ete_160/rtl/target_generator.sv",
    "build/ete_160/rtl/raster_writer.sv",
    "build/ete_160/rtl/frame_formatter.sv",
    "build/ete_160/rtl/head.sv",
    "build/ete_160/rtl/apb_bridge.sv",
    "build/ete_160/rtl/register_file.sv",
    "build/ete_160/rtl/ete.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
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
      "+test=workload +period_ns=6.25",
      "+test=reset_clk+reset_pclk+reset_pulse +period_ns=6.25",
      "+test=disable +period_ns=6.25",
      "+test=early_hit +period_ns=6.25",
      "+test=timebase +period_ns=6.25",
      "+test=overrun+shifts +period_ns=6.25",
      "+test=row_length+rows_start+long_panel +period_ns=6.25",
      "+test=table +period_ns=6.25",
      "+test=table_race +period_ns=6.25",
      "+test=random +seed=1 +period_ns=6.25",
      "+test=random +seed=2 +period_ns=6.25",
      "+test=table_reset+bridge_reset+pulse_wait +period_ns=6.25"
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
      "constraints/ete_160_func.sdc"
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
