# -----------------------------------------------------------------------------
# handoff_sdc.tcl  Hand-off SDC with the port budgets' reference resolved
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set source_sdc  $::env(SDC)
set handoff_sdc [file normalize $::env(HANDOFF_SDC)]
set view_dir    [file dirname $handoff_sdc]
set name        [file tail $handoff_sdc]

read_lefs
read_db $build_dir/final/$design.odb
read_libraries $report_corner_tags

# =============================================================================
# Parasitics
# =============================================================================

# Extracted before the constraints are read, because the port budgets count
# from the registers' clock arrival on these wires. The SPEF is a scratch copy,
# so the hand-off views are left as their own sessions wrote them.
set scratch_spef $view_dir/logs/[file rootname $name].spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $scratch_spef
read_spef $scratch_spef
file delete $scratch_spef

# =============================================================================
# Constraints
# =============================================================================

set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]

if {![info exists ::outside] || [llength $::outside] != 4 || [lindex $::outside 2] ne "-reference_pin"} {
    error "$source_sdc left no reference pin in outside: [expr {[info exists ::outside] ? $::outside : {unset}}]"
}
lassign $::outside - clock_name - helper_pin
set helper_pick [get_full_name $helper_pin]

# =============================================================================
# Reference register
# =============================================================================

# The port budgets count from the register whose clock arrival is nearest the
# mean at every corner. Sign-off's helper leaves the arrays out, as they are no
# sinks of the register tree, but in the router the same helper counts them,
# because the router's is_macro is false for them. The registers are therefore
# ranked here twice: with the arrays as the helper in this session sees them,
# which must give its pick, and without them for the hand-off.
proc arrival_ps {pin corner clock_name} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return {} }
    expr {($early + $late) / 2.0}
}

# {pin distance means}: the pin nearest the means, ties to the first name
proc nearest_pin {arrivals} {
    set count [dict size $arrivals]
    set means {}
    for {set index 0} {$index < [llength $::corners]} {incr index} {
        set sum 0.0
        dict for {pin times} $arrivals { set sum [expr {$sum + [lindex $times $index]}] }
        lappend means [expr {$sum / $count}]
    }
    set ranking {}
    dict for {pin times} $arrivals {
        set distance 0.0
        foreach time $times mean $means { set distance [expr {max($distance, abs($time - $mean))}] }
        lappend ranking [list $pin $distance]
    }
    set ranking [lsort -real -index 1 [lsort -index 0 $ranking]]
    return [concat [lindex $ranking 0] [list $means]]
}

set corners [dict keys $report_corner_tags]
set registers {}
set arrays {}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    set times {}
    foreach corner $corners {
        set time [arrival_ps $pin $corner $clock_name]
        if {$time eq {}} break
        lappend times $time
    }
    if {[llength $times] != [llength $corners]} continue
    set pin_name [get_full_name $pin]
    set inst [[block] findInst [file dirname $pin_name]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        dict set arrays $pin_name $times
    } else {
        dict set registers $pin_name $times
    }
}
if {![dict size $registers]} { error "no register clock pin has an arrival of $clock_name" }

# Check against the helper on the sinks that it counts in this session
set helper_sinks $registers
if {[dict size $arrays]} {
    set array_cell_name [file dirname [lindex [dict keys $arrays] 0]]
    if {![get_property [get_cells $array_cell_name] is_macro]} { set helper_sinks [dict merge $registers $arrays] }
}
lassign [nearest_pin $helper_sinks] pick pick_distance pick_means
if {$pick ne $helper_pick} {
    error "the helper chose $helper_pick, but the ranking gives $pick ([format %.3f $pick_distance] ps off the mean)"
}
foreach corner $corners mean $pick_means {
    set helper_mean [mean_clock_arrival $clock_name $corner]
    if {abs($helper_mean - $mean) > 0.01} {
        error "mean clock arrival at $corner: [format %.3f $mean] ps ranked, [format %.3f $helper_mean] ps from the helper"
    }
}

lassign [nearest_pin $registers] reference_name reference_distance means
puts [format "reference %s, %.3f ps off the mean; helper in this session %s (%d of %d sinks)" \
    $reference_name $reference_distance $helper_pick [dict size $helper_sinks] [expr {[dict size $registers] + [dict size $arrays]}]]

# The pin must be a leaf pin of the hand-off netlist, named as it is there
set netlist $view_dir/$design.v
set instance [file dirname $reference_name]
set port     [file tail $reference_name]
if {[llength [split $reference_name /]] != 2 || [regexp {[\s{}\\]} $reference_name]} {
    error "reference pin $reference_name is not a plain leaf pin name"
}
set source [open $netlist]
set text [read $source]
close $source
set quoted [regsub -all {[][\\$.^*+?(){}|]} $instance {\\&}]
if {![regexp -line -indices "^\\s*\\S+\\s+\\\\?$quoted\\s+\\(" $text found]} {
    error "$netlist has no instance $instance"
}
set start [lindex $found 0]
set statement [string range $text $start [string first ";" $text $start]]
if {[string first ".$port\(" $statement] < 0} { error "$netlist: instance $instance has no pin $port" }
unset text

# =============================================================================
# Hand-off SDC
# =============================================================================

set period [get_property [get_clocks $clock_name] period]
set mode   [lindex [split [file rootname $name] .] end]
set def    $build_dir/final/$design.def
set def_sha256 [lindex [exec sha256sum $def] 0]

set source [open $source_sdc]
set lines [split [string trimright [read $source] \n] \n]
close $source

# The source's banner gives way to the hand-off's
if {[regexp {^# -+$} [lindex $lines 0]] && [regexp {^# -+$} [lindex $lines 2]]} {
    set lines [lrange $lines 3 end]
}

set rule "# [string repeat - 77]"
set header [list $rule "# $name  Hand-off constraints, $mode mode, $::env(GRADE_MHZ) MHz grade" $rule \
    "# Written for the routed layout below from $source_sdc." \
    "# The port budgets count from the clock pin of the register nearest the mean" \
    "# clock arrival at every corner, named here as their reference pin. Read the" \
    "# file with propagated clocks." \
    "#" \
    [format "# %-15s %s" Stepping $::env(STEPPING)] \
    [format "# %-15s %s MHz" Grade $::env(GRADE_MHZ)] \
    [format "# %-15s %s, %s period %g ps" Mode $mode $clock_name $period] \
    [format "# %-15s %s" Layout $design.def] \
    [format "# %-15s %s" "DEF sha256" $def_sha256] \
    [format "# %-15s %s" "Reference pin" $reference_name] \
    "#" \
    "# Mean clock arrival at the flip-flops, without the arrays, and at the" \
    "# reference pin, in ps:" \
    [format "#   %-8s %8s %14s" Corner Mean "Reference pin"]]
foreach corner $corners mean $means reference_time [dict get $registers $reference_name] {
    lappend header [format "#   %-8s %8.1f %14.1f" [dict get $report_corner_tags $corner] $mean $reference_time]
}
lappend header "#"

set body {}
set replaced 0
foreach line $lines {
    if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
        incr replaced
        continue
    }
    if {[regexp "^\\s*set\\s+outside\\s+\\\[at_mean_arrival\\s+$clock_name\\\]\\s*$" $line]} {
        incr replaced
        lappend body "set outside {-clock $clock_name -reference_pin {$reference_name}}"
        continue
    }
    lappend body $line
}
if {$replaced != 2} { error "$source_sdc: expected the helper's source line and the outside line, found $replaced" }

set written [join [concat $header $body] \n]\n
if {[regexp -nocase {signoff|at_mean_arrival} $written]} { error "$name still names the sign-off helper" }

set target [open $handoff_sdc.part w]
puts -nonewline $target $written
close $target
file rename -force $handoff_sdc.part $handoff_sdc

puts [format "handoff_sdc %-28s reference %s, %s" $name $reference_name \
    [join [lmap corner $corners mean $means time [dict get $registers $reference_name] {
        format "%s %+.2f ps" [dict get $report_corner_tags $corner] [expr {$time - $mean}]
    }] ", "]]
