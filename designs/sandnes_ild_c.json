{
  "top": "sandnes_ild",
  "files": [
    "build/sandnes_ild_c/source/rtl/ild_pkg.sv",
    "build/sandnes_ild_c/source/rtl/ild_clock_gate.sv",
    "build/sandnes_ild_c/source/rtl/ild_reset.sv",
    "build/sandnes_ild_c/source/rtl/ild_predecode.sv",
    "build/sandnes_ild_c/source/rtl/ild_length_calc.sv",
    "build/sandnes_ild_c/source/rtl/ild_length_unit.sv",
    "build/sandnes_ild_c/source/rtl/ild_row_pick.sv",
    "build/sandnes_ild_c/source/rtl/ild_resolver.sv",
    "build/sandnes_ild_c/source/rtl/ild_mark_force.sv",
    "build/sandnes_ild_c/source/rtl/ild_mark_gen.sv",
    "build/sandnes_ild_c/source/rtl/ild_write_buffer.sv",
    "build/sandnes_ild_c/source/rtl/ild_fill_front.sv",
    "build/sandnes_ild_c/source/rtl/ild_config.sv",
    "build/sandnes_ild_c/source/rtl/ild_mark_array.sv",
    "build/sandnes_ild_c/source/rtl/ild_array_bank.sv",
    "build/sandnes_ild_c/source/rtl/ild_start_extract.sv",
    "build/sandnes_ild_c/source/rtl/ild_fetch.sv",
    "build/sandnes_ild_c/source/rtl/sandnes_ild.sv"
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
      "+test=workload +stepping=c",
      "+test=directed +stepping=c",
      "+test=random +seed=1 +stepping=c",
      "+test=random +seed=2 +stepping=c",
      "+test=sweep +stepping=c",
      "+test=config +stepping=c",
      "+test=stale +stepping=c",
      "+test=reset +stepping=c",
      "+test=reset_flight +stepping=c",
      "+test=parity +stepping=c",
      "+test=parity_log +stepping=c"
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