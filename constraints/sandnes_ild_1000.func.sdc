# -----------------------------------------------------------------------------
# sandnes_ild_1000.func.sdc  Functional mode, 1 GHz speed grade
# -----------------------------------------------------------------------------
# The D stepping's layout is also signed off at 800 MHz (constraints/sandnes_ild.func.sdc).
# Only the period and the port budgets differ, each budget keeping its share of the period.
# Units are those of the ASAP7 Liberty: ps and fF.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan enable is held low in this mode, so every flip-flop takes its functional
# data and every clock gate follows its enable. Shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Fill channel (west)
set fill_inputs [get_ports {fill_valid fill_cfg fill_beat fill_seq fill_set[*] fill_way[*] fill_entry[*] fill_data[*]}]
set_input_delay  {*}$outside -max 448 $fill_inputs
set_input_delay  {*}$outside -min 0   $fill_inputs
set_output_delay {*}$outside -max 448 [get_ports fill_ready]
set_output_delay {*}$outside -min 0   [get_ports fill_ready]

# Configuration response (west)
set_output_delay {*}$outside -max 448 [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {rsp_valid rsp_data[*]}]

# Fetch request (west)
set fetch_inputs [get_ports {fetch_valid fetch_set[*] fetch_way[*] fetch_offset[*]}]
set_input_delay  {*}$outside -max 496 $fetch_inputs
set_input_delay  {*}$outside -min 0   $fetch_inputs

# Decoder outputs (east)
set decoder_outputs [get_ports {dec_valid dec_begin[*] dec_end[*] dec_prefix[*] dec_start[*] dec_start_valid[*] dec_parity_err dec_stale}]
set_output_delay {*}$outside -max 400 $decoder_outputs
set_output_delay {*}$outside -min 0   $decoder_outputs

# Reset and scan ports
set_input_delay  {*}$outside -max 448 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 448 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
