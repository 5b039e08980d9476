{
  "top": "sandnes_ild",
  "files": [
    "rtl_d/ild_pkg.sv",
    "rtl_d/ild_clock_gate.sv",
    "rtl_d/ild_reset.sv",
    "rtl_d/ild_predecode.sv",
    "rtl_d/ild_length_calc.sv",
    "rtl_d/ild_length_unit.sv",
    "rtl_d/ild_resolver.sv",
    "rtl_d/ild_mark_gen.sv",
    "rtl_d/ild_write_buffer.sv",
    "rtl_d/ild_fill_front.sv",
    "rtl_d/ild_parerr.sv",
    "rtl_d/ild_config.sv",
    "rtl_d/ild_mark_array.sv",
    "rtl_d/ild_array_bank.sv",
    "rtl_d/ild_start_extract.sv",
    "rtl_d/ild_fetch.sv",
    "rtl_d/sandnes_ild.sv"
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
      "constraints/sandnes_ild_1000.func.sdc"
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