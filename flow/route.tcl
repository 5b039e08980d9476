# -----------------------------------------------------------------------------
# route.tcl  Global and detailed routing, fill and checks
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $flow_dir/reports.tcl
source $flow_dir/spares.tcl
source $flow_dir/clock_paths.tcl
stage_begin route

read_stage cts
read_libraries $report_corner_tags
set_dont_use $dont_use
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
hook session

# The port budgets count from the registers' clock arrival, which the
# constraints read off the timer, so the wires are estimated first
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $flow_dir/respin_reserve.tcl

# =============================================================================
# Global route
# =============================================================================

# Overflow is taken from the final congestion table of the router's report
proc global_route_overflow {args} {
    with_output_to_variable text { global_route -allow_congestion -verbose {*}$args }
    puts $text
    set overflow {}
    foreach line [split $text \n] {
        if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} { set overflow $total }
    }
    if {$overflow eq {}} { error "global route printed no congestion table" }
    return $overflow
}

set overflow [global_route_overflow -congestion_report_file $stage_dir/congestion.rpt]
stage_figure global_route_overflow $overflow
estimate_parasitics -global_routing
report_timing_figures global

# Launch and capture clocks of the worst setup paths on the global routes
foreach {group figures} [report_clock_paths slow 200 $stage_dir/clock_paths_global.txt] {
    lassign $figures count worst nominal derated credit effective
    stage_figure global_paths_$group [format "%d worst %.1f nominal %s derated %s crpr %s effective %s" $count $worst \
        [format_value $nominal] [format_value $derated] [format_value $credit] [format_value $effective]]
}
report_gate_leaves slow $stage_dir/gate_leaves_global.txt
report_stage_pairs slow setup $stage_dir/pairs_setup_global.txt
report_stage_pairs fast hold $stage_dir/pairs_hold_global.txt

# Repair on the global routes, then route the design again for the guides
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
if {[restore_port_buffers]} { stage_figure port_buffers_restored [buffer_ports _global] }
repair_timing -hold  -hold_margin  10
detailed_placement
global_route -end_incremental -allow_congestion

set overflow [global_route_overflow -congestion_report_file $stage_dir/congestion_repaired.rpt]
stage_figure global_route_repaired_overflow $overflow
estimate_parasitics -global_routing
report_timing_figures global_repaired

# Detailed routing goes ahead only on a clean global route with timing
# within 2% of the period
set period      [get_property [lindex [all_clocks] 0] period]
set setup_floor [expr {-0.02 * $period}]
set hold_floor  -5.0
set setup_wns   [worst_slack -max]
set hold_wns    [worst_slack -min]
if {$overflow > 0 || $setup_wns < $setup_floor || $hold_wns < $hold_floor} {
    report_timing_files
    stage_save
    stage_end
    error [format "global route not ready for detailed routing: overflow %d, setup %.1f ps, hold %.1f ps" \
        $overflow $setup_wns $hold_wns]
}

# =============================================================================
# Fill and detailed route
# =============================================================================

# Filler cells go in before detailed routing, so the router sees their rails.
# A gap takes fill of its neighbours' threshold voltage, so every flavour is given.
set fill_cells {}
foreach vt {L R SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${size}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $stage_dir/placement.rpt

set top_layer [lindex [split $signal_layers -] end]
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_layer \
    -output_drc $stage_dir/drc.rpt -verbose 1

set drc_file [open $stage_dir/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
stage_figure router_violations $violations

# =============================================================================
# Antennas
# =============================================================================

# The kit may give no antenna rules, and then there is nothing to repair
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} { incr antenna_rules }
}
stage_figure antenna_rule_layers $antenna_rules
if {$antenna_rules} {
    check_antennas -report_file $stage_dir/antenna.rpt
}

global_connect
stage_save
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $stage_dir/$design.v

# =============================================================================
# Timing on extracted wires
# =============================================================================

# The database and DEF are written first, since extraction drops the router's
# patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef

report_timing_figures routed
report_clock_figures
report_timing_files
report_span_density routed_

set logic_area [std_cell_area [list $tap_cell {*}$fill_cells]]
set core [[block] getCoreArea]
set array_area 0.0
foreach inst [array_instances] {
    set box [$inst getBBox]
    set array_area [expr {$array_area + [um [$box dx]] * [um [$box dy]]}]
}
set logic_cells 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getName] ni [list $tap_cell {*}$fill_cells]} { incr logic_cells }
}
stage_figure cells             $logic_cells
stage_figure cell_area_um2     [format %.1f $logic_area]
stage_figure utilization_pct   [format %.1f [expr {100.0 * $logic_area / ([um [$core dx]] * [um [$core dy]] - $array_area)}]]
stage_end
