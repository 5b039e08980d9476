# -----------------------------------------------------------------------------
# mode_hold.tcl  Hold of a stage's database in another mode
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $flow_dir/reports.tcl

set hold_stage $::env(MODE_HOLD_STAGE)
read_stage $hold_stage
read_libraries $report_corner_tags
set_wire_values
hook session

# The port budgets take the mean arrival, so the wires are estimated first
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set out [open $::env(MODE_HOLD_REPORT) w]
puts $out "Hold of stage $hold_stage with [file tail $::env(SDC)], placement parasitics, in ps."
puts $out [format "%-8s %10s %10s %10s" corner worst_ps tns_ps failing]
foreach corner [dict keys $report_corner_tags] {
    set failing [llength [find_timing_paths -path_delay min -corner $corner -slack_max 0.0 \
        -group_path_count 100000 -endpoint_path_count 1]]
    puts $out [format "%-8s %10.1f %10.1f %10d" $corner [worst_slack -min -corner $corner] \
        [total_negative_slack -min -corner $corner] $failing]
}
close $out
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > [file rootname $::env(MODE_HOLD_REPORT)].rpt
puts [exec cat $::env(MODE_HOLD_REPORT)]
