{
  "top": "pdoa",
  "files": [
    "build/pdoa/metal/rtl/pdoa_pkg.sv",
    "build/pdoa/metal/rtl/pdoa_clock_gate.sv",
    "build/pdoa/metal/rtl/pdoa_sync.sv",
    "build/pdoa/metal/rtl/pdoa_reset_sync.sv",
    "build/pdoa/metal/rtl/pdoa_sram.sv",
    "build/pdoa/metal/rtl/pdoa_handshake.sv",
    "build/pdoa/metal/rtl/pdoa_ahb.sv",
    "build/pdoa/metal/rtl/pdoa_sine_rom.sv",
    "build/pdoa/metal/rtl/pdoa_tracker.sv",
    "build/pdoa/metal/rtl/pdoa_derotator.sv",
    "build/pdoa/metal/rtl/pdoa_accumulator.sv",
    "build/pdoa/metal/rtl/pdoa_search.sv",
    "build/pdoa/metal/rtl/pdoa_cordic.sv",
    "build/pdoa/metal/rtl/pdoa_angle.sv",
    "build/pdoa/metal/rtl/pdoa_control.sv",
    "build/pdoa/metal/rtl/pdoa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdoa_tb",
    "files": [
      "build/pdoa/metal/tb/pdoa_tb.sv"
    ],
    "inc": [
      "eco/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=start_freq +then=clipped_since",
      "+test=drift",
      "+test=edges",
      "+test=directed",
      "+test=short",
      "+test=config",
      "+test=cir_states",
      "+test=aborts",
      "+test=ready_sweep +then=clipping",
      "+test=core_reset",
      "+test=fab_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/pdoa_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pdoa/setup.tcl",
    "sdc": [
      "constraints/pdoa_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
