# -----------------------------------------------------------------------------
# liberty_models.tcl  Simulation models of library cells from Liberty
# -----------------------------------------------------------------------------
# Run in Yosys: yosys -c scripts/liberty_models.tcl, with MODEL_LIBS (files)
# and MODEL_OUT (Verilog) in the environment.

# Cells without a function (the clock gate) are left out and need a model of
# their own.
foreach lib $::env(MODEL_LIBS) {
    yosys read_liberty -ignore_miss_func $lib
}
yosys write_verilog -noattr $::env(MODEL_OUT)
