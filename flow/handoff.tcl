# -----------------------------------------------------------------------------
# handoff.tcl  Timing view, parasitics and abstract at one corner
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

# One corner a session: with several loaded, the fast view would take the
# slow clock-to-output and hide hold misses at the top
set corner   $::env(VIEW_CORNER)
set view_dir [file normalize $::env(VIEW_DIR)]
set suffix   [string tolower [dict get $report_corner_tags $corner]]
file mkdir $view_dir

read_lefs
read_db $build_dir/final/$design.odb
read_libraries [dict create $corner [dict get $report_corner_tags $corner]]

# =============================================================================
# Constraints
# =============================================================================

# The views are written without the port drivers, because the model would
# count the clock driver into every arc
set source [open $::env(SDC)]
set lines [split [read $source] \n]
close $source
set work_sdc $view_dir/[file rootname [file tail $::env(SDC)]].views.$suffix.sdc
set target [open $work_sdc w]
foreach line $lines {
    if {![regexp {^\s*set_driving_cell\s} $line]} { puts $target $line }
}
close $target

set ::clock_tree_built 1
read_sdc $work_sdc
set_propagated_clock [all_clocks]
file delete $work_sdc

# =============================================================================
# Parasitics and views
# =============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${design}_$suffix.spef
read_spef $view_dir/${design}_$suffix.spef

write_timing_model -library_name ${design}_$suffix $view_dir/${design}_$suffix.lib

set report [open $view_dir/${design}_$suffix.slack w]
puts $report [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $report [format "hold_wns_ps  %.1f" [worst_slack -min]]
close $report

# The abstract does not depend on the corner, so one session writes it
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
