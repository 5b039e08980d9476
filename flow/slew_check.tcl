# -----------------------------------------------------------------------------
# slew_check.tcl  Pins near their slew limit on a routed DEF
# -----------------------------------------------------------------------------
# Run in OpenROAD, whose delay calculation is sign-off's: on a 300 um net with
# 28 loads the layout tool's timer gave 181 ps where sign-off gave 321.5 ps.

source [file dirname [info script]]/setup.tcl

read_lefs
read_def $::env(SLEW_DEF)
read_libraries {slow SS}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLEW_SPEF)

# Every pin over this share of the cells' 320 ps limit is listed with the
# driver of its net. The share tightens the design's limit, and the arrays'
# own 227 ps limit stays as it is.
set slew_share [expr {$::env(SLEW_SHARE) + 0.0}]
set_max_transition [expr {$slew_share * 320.0}] [current_design]
with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }
set listed {}
foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name limit slew]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    set driver_cell [expr {$driver eq "" ? "-" : [get_full_name [get_cells -of_objects $driver]]}]
    set master [expr {$driver eq "" ? "-" : [get_property [get_cells -of_objects $driver] ref_name]}]
    lappend listed [list $name $slew $limit $driver_cell $master]
}
if {![regexp {max slew} $text] && [llength $listed]} { error "slew report not read" }

set out [open $::env(SLEW_REPORT) w]
puts $out [format "%-40s %9s %9s  %-36s %s" pin slew_ps limit_ps driver master]
foreach row $listed {
    lassign $row pin slew limit driver master
    puts $out [format "%-40s %9.1f %9.1f  %-36s %s" $pin $slew $limit $driver $master]
}
close $out
puts [exec cat $::env(SLEW_REPORT)]
if {[llength $listed] && $::env(SLEW_STRICT)} {
    error "[llength $listed] pins over [expr {round(100 * $slew_share)}]% of their slew limit"
}
