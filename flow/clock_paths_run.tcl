# -----------------------------------------------------------------------------
# clock_paths_run.tcl  Clock paths of a database, sign-off or estimated wires
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $flow_dir/spares.tcl
source $flow_dir/reports.tcl
source $flow_dir/clock_paths.tcl

set out_dir [file normalize $::env(CLOCK_PATHS_DIR)]
file mkdir $out_dir

read_db $::env(CLOCK_PATHS_ODB)
# One corner a session, slow for setup or fast for hold
set corner [expr {[info exists ::env(CLOCK_PATHS_CORNER)] ? $::env(CLOCK_PATHS_CORNER) : "slow"}]
read_libraries [dict create $corner [dict get $report_corner_tags $corner]]

# A stage's database without SPEF takes wires estimated from placement
if {$::env(CLOCK_PATHS_SPEF) eq ""} {
    set_wire_values
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc $::env(CLOCK_PATHS_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
} else {
    read_spef $::env(CLOCK_PATHS_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(CLOCK_PATHS_SDC)
    set_propagated_clock [all_clocks]
}

set count [expr {[info exists ::env(CLOCK_PATHS_COUNT)] ? $::env(CLOCK_PATHS_COUNT) : 200}]
if {$corner eq "fast"} {
    report_stage_pairs fast hold $out_dir/pairs_hold.txt
} else {
    report_clock_paths slow $count $out_dir/paths.txt
    report_gate_leaves slow $out_dir/leaves.txt
    report_stage_pairs slow setup $out_dir/pairs_setup.txt
}
