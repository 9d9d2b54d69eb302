{
  "top": "rebinner",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/tile_writer.sv",
    "rtl/transpose_buffer.sv",
    "rtl/table_store.sv",
    "rtl/read_sequencer.sv",
    "rtl/carry_save_multiplier.sv",
    "rtl/rebin_lane.sv",
    "rtl/ring_segment.sv",
    "rtl/metal_revision.sv",
    "rtl/control_registers.sv",
    "rtl/rebinner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "defines": {
    "REBINNER_TAPS": 2
  },
  "bench": {
    "top": "rebinner_tb",
    "files": [
      "tb/rebinner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_case"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps +ring_period_ns=13.333",
      "+test=load_during_traffic",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=clamp +ring_period_ns=13.333",
      "+test=latency_tables +ring_period_ns=13.333",
      "+test=ring_rules",
      "+test=model +ring_period_ns=13.333",
      "+test=first_ring_edge_in_core_reset",
      "+test=test_mode",
      "+test=status_end +ring_period_ns=13.333"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rebinner_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
