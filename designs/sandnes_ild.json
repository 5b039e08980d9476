{
  "top": "sandnes_ild",
  "files": [
    "rtl/ild_pkg.sv",
    "rtl/ild_clock_gate.sv",
    "rtl/ild_reset.sv",
    "rtl/ild_predecode.sv",
    "rtl/ild_length_calc.sv",
    "rtl/ild_length_unit.sv",
    "rtl/ild_row_pick.sv",
    "rtl/ild_resolver.sv",
    "rtl/ild_mark_force.sv",
    "rtl/ild_mark_gen.sv",
    "rtl/ild_write_buffer.sv",
    "rtl/ild_fill_front.sv",
    "rtl/ild_config.sv",
    "rtl/ild_mark_array.sv",
    "rtl/ild_array_bank.sv",
    "rtl/ild_start_extract.sv",
    "rtl/ild_fetch.sv",
    "rtl/sandnes_ild.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sandnes_ild_tb",
    "files": [
      "tb/ild_tb_pkg.sv",
      "tb/ild_tb_scoreboard.sv",
      "tb/ild_tb_drivers.sv",
      "tb/sandnes_ild_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=sweep",
      "+test=config",
      "+test=stale",
      "+test=reset",
      "+test=reset_flight",
      "+test=parity"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ild_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sandnes_ild_900.func.sdc"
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