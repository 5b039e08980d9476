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
# Parasitics
# =============================================================================

# Extracted before the constraints are read, because the port budgets count
# from the registers' clock arrival on these wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${design}_$suffix.spef
read_spef $view_dir/${design}_$suffix.spef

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
# Views
# =============================================================================

write_timing_model -library_name ${design}_$suffix $view_dir/${design}_$suffix.lib

set report [open $view_dir/${design}_$suffix.slack w]
puts $report [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $report [format "hold_wns_ps  %.1f" [worst_slack -min]]
close $report

# The abstract and the spare map do not depend on the corner, so one session
# writes them
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

    # Spare map: every spare cell with its master, origin and the net on its
    # output, which is a respin net where a later stepping uses the spare
    set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
    set map  [open $view_dir/${design}_spares.txt w]
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        lassign [$inst getOrigin] x y
        set output {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [[$iterm getNet] getName] }
        }
        lappend rows [list [$inst getName] [[$inst getMaster] getName] \
            [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
            [$inst getOrient] $output]
    }
    puts $map [format "%-18s %-22s %10s %10s %-6s %s" instance master x_um y_um orient output_net]
    foreach row [lsort -dictionary -index 0 $rows] {
        puts $map [format "%-18s %-22s %10s %10s %-6s %s" {*}$row]
    }
    close $map
}
