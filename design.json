{
  "top": "pdoa",
  "files": [
    "rtl/pdoa_pkg.sv",
    "rtl/pdoa_clock_gate.sv",
    "rtl/pdoa_sync.sv",
    "rtl/pdoa_reset_sync.sv",
    "rtl/pdoa_sram.sv",
    "rtl/pdoa_handshake.sv",
    "rtl/pdoa_ahb.sv",
    "rtl/pdoa_sine_rom.sv",
    "rtl/pdoa_tracker.sv",
    "rtl/pdoa_derotator.sv",
    "rtl/pdoa_accumulator.sv",
    "rtl/pdoa_search.sv",
    "rtl/pdoa_cordic.sv",
    "rtl/pdoa_angle.sv",
    "rtl/pdoa_control.sv",
    "rtl/pdoa.sv"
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
      "tb/pdoa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=start_freq",
      "+test=drift",
      "+test=edges",
      "+test=directed",
      "+test=short",
      "+test=config",
      "+test=cir_states",
      "+test=aborts",
      "+test=ready_sweep",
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
