# -----------------------------------------------------------------------------
# sandnes_ild.shift.sdc  Scan shift mode, 100 MHz
# -----------------------------------------------------------------------------
# Units are those of the ASAP7 Liberty: ps and fF.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan enable is held high in this mode, so every flip-flop takes its scan
# input and every clock gate is open. Capture is timed in the functional mode.
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------
# The clock port gets the same driver as the data inputs, so its slew is judged
# like theirs.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The arrays have a typical view only, so their arcs carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# -----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# -----------------------------------------------------------------------------
# The tester owns half of the shift period on every port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 5000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
