{
  "top": "shg",
  "files": [
    "build/lowpower/src/rtl/shg_sync.sv",
    "build/lowpower/src/rtl/shg_reset_sync.sv",
    "build/lowpower/src/rtl/shg_clock_gate.sv",
    "build/lowpower/src/rtl/shg_sram.sv",
    "build/lowpower/src/rtl/shg_intake.sv",
    "build/lowpower/src/rtl/shg_bin_mapper.sv",
    "build/lowpower/src/rtl/shg_config.sv",
    "build/lowpower/src/rtl/shg_trigger_phase.sv",
    "build/lowpower/src/rtl/shg_gate_frame.sv",
    "build/lowpower/src/rtl/shg_timebase.sv",
    "build/lowpower/src/rtl/shg_timebase_rx.sv",
    "build/lowpower/src/rtl/shg_bank_queue.sv",
    "build/lowpower/src/rtl/shg_bank_router.sv",
    "build/lowpower/src/rtl/shg_increment.sv",
    "build/lowpower/src/rtl/shg_set_manager.sv",
    "build/lowpower/src/rtl/shg_streamer.sv",
    "build/lowpower/src/rtl/shg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "timebase_clk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "timebase_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shg_tb",
    "files": [
      "build/lowpower/src/model/shg_model.sv",
      "build/lowpower/src/tb/shg_tb_pkg.sv",
      "build/lowpower/src/tb/shg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config,counterread",
      "+test=collisions",
      "+test=switches",
      "+test=frames,gatewrite",
      "+test=stopwrite",
      "+test=corereset,triggerreset",
      "+test=tbreset",
      "+test=bothresets",
      "+test=backpressure",
      "+test=handover",
      "+test=bankloop"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/lowpower/src/model/shg_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": {
    "figure": "bench_increments_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
