# -----------------------------------------------------------------------------
# flop_timing.tcl  Worst hold or setup of a respin's flip-flops
# -----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/../flow/setup.tcl

read_lefs
# One corner a session, so that no latency mixes corners
set corner $::env(CORNER)
set delay  [dict get {fast min slow max} $corner]
read_libraries [dict create $corner [dict get $corner_tags $corner]]
read_def $::env(RESPIN_DEF)
read_spef $::env(RESPIN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Lines of the register file are "INSTANCE REGISTER"; the first PARENT_FLOPS
# lines are the parent's own and are listed apart
set registers {}
set file [open $::env(RESPIN_REGISTERS)]
foreach line [split [read $file] \n] {
    if {[llength $line] == 2} { lappend registers $line }
}
close $file
set parent [expr {[info exists ::env(PARENT_FLOPS)] ? $::env(PARENT_FLOPS) : 0}]

proc worst {pin} {
    set paths [find_timing_paths -to $pin -path_delay $::delay -group_path_count 1]
    if {![llength $paths]} { return [list untimed -] }
    set path [lindex $paths 0]
    list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]]
}

set rows 0
set least {}
puts [format "flop_%s %-16s %-34s %9s  %s" $delay instance register slack_ps startpoint]
foreach entry $registers {
    lassign $entry inst register
    set pin [get_pins $inst/D]
    if {![llength $pin]} { error "no pin $inst/D" }
    lassign [worst $pin] slack start
    set kind [expr {$rows < $parent ? "parent" : "new"}]
    puts [format "flop_%s %-16s %-34s %9s  %s %s" $delay $inst $register $slack $start $kind]
    if {$slack eq "untimed"} { error "$inst/D has no check" }
    if {$kind eq "new" && ($least eq {} || $slack < $least)} { set least $slack }
    incr rows
}
puts [format "flop_%s_least_new_ps %s" $delay $least]
