{
  "top": "fdg_top",
  "files": [
    "rtl/fdg_pkg.sv",
    "rtl/fdg_clock_gate.sv",
    "rtl/fdg_coefficient_fifo.sv",
    "rtl/fdg_stream_update.sv",
    "rtl/fdg_engine.sv",
    "rtl/fdg_record_receiver.sv",
    "rtl/fdg_return_chain.sv",
    "rtl/fdg_turn_control.sv",
    "rtl/fdg_channel_output.sv",
    "rtl/fdg_tile.sv",
    "build/load_hold/src/rtl/fdg_sync.sv",
    "build/load_hold/src/rtl/fdg_reset_sync.sv",
    "build/load_hold/src/rtl/fdg_cdc_fifo.sv",
    "build/load_hold/src/rtl/fdg_sram_256x64.sv",
    "build/load_hold/src/rtl/fdg_record_buffer.sv",
    "build/load_hold/src/rtl/fdg_dispatcher.sv",
    "build/load_hold/src/rtl/fdg_sequencer.sv",
    "build/load_hold/src/rtl/fdg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fdg_tb",
    "files": [
      "build/load_hold/src/tb/fdg_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/load_hold/src/tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=records",
      "+test=strobes",
      "+test=stop",
      "+test=underrun",
      "+test=transmits",
      "+test=resets",
      "+test=shortseg",
      "+test=kinds",
      "+test=loadhold"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/load_hold/src/model/fdg_model.py",
  "macros": [
    "fakeram_256x64",
    "fdg_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/g1200/fdg_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_words_per_strobe",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
