# -----------------------------------------------------------------------------
# hold_classes.tcl  Hold buffers by the endpoint class they serve
# -----------------------------------------------------------------------------

# Run alone on a stage's database (HOLD_STAGE, the clock tree's by default). The
# constraints are read once the wires are estimated, because the port budgets
# take as reference the register whose arrival is nearest the mean.
if {[info commands stage_figure] eq {}} {
    source [file dirname [info script]]/setup.tcl
    source $flow_dir/reports.tcl
    source $flow_dir/spares.tcl
    source $flow_dir/clock_paths.tcl
    set hold_stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "cts"}]
    read_stage $hold_stage
    read_libraries $report_corner_tags
    set_wire_values
    hook session
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set hold_report_dir $build_dir/$hold_stage
} else {
    set hold_report_dir $stage_dir
}

# =============================================================================
# Classes
# =============================================================================

set hold_classes {array port scan copies functional untimed}

# Stage of a register cell from its clock chain
proc cell_stage {cell} {
    set inst [[block] findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} { return {} }
    register_stage $inst [clock_chain [$inst findITerm CLK]]
}

proc picoseconds {seconds} { expr {$seconds * 1e12} }

# Endpoint class of a path
proc hold_class {path} {
    set end   [$path endpoint]
    set start [$path startpoint]
    if {[$end is_top_level_port]} { return port }
    if {[get_property [get_cells -of_objects $end] ref_name] eq $::array_cell} { return array }
    if {[$start is_top_level_port]} { return port }
    if {[get_property $end lib_pin_name] eq "SI"} { return scan }

    # Direct copies from one fill stage to the next, which the register gates'
    # skew no longer protects
    set stages [list [cell_stage [get_cells -of_objects $start]] [cell_stage [get_cells -of_objects $end]]]
    if {$stages in {{P1 P2} {P2 P3}}} { return copies }
    return functional
}

# Early clock at a register
proc launch_clock {cell corner} {
    foreach pin [get_pins -of_objects $cell] {
        if {![get_property $pin is_register_clock]} continue
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        if {[regexp {\(clk \^\) r ([-0-9.]+):} $text -> early]} { return $early }
    }
    return {}
}

# Skew is the capture clock, credited with the common path, less the launch
# clock or the data's arrival at an input port. Bare is the slack without the
# path's own hold buffers.
proc hold_terms {path} {
    set points [$path points]
    set start [$path startpoint]
    set launch {}
    if {![$start is_top_level_port]} { set launch [launch_clock [get_cells -of_objects $start] fast] }
    if {$launch eq {}} { set launch [picoseconds [[lindex $points 0] arrival]] }
    set buffered 0.0
    for {set i 2} {$i < [llength $points]} {incr i} {
        if {[regexp {^hold[0-9]+/Y$} [get_full_name [[lindex $points $i] pin]]]} {
            set buffered [expr {$buffered + [[lindex $points $i] arrival] - [[lindex $points $i-2] arrival]}]
        }
    }
    set capture [picoseconds [expr {[$path target_clk_arrival] + [$path check_crpr]}]]
    list [expr {$capture - $launch}] [picoseconds $buffered] [picoseconds [expr {[$path slack] - $buffered}]]
}

# =============================================================================
# Attribution
# =============================================================================

# Repair names its hold buffers hold<n>. Each is charged to the worst hold path
# through its output at the fast corner.
set tallies {}
foreach class $hold_classes {
    dict set tallies $class [dict create buffers 0 area 0.0 endpoints {}]
}
foreach inst [[block] getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set path [lindex [find_timing_paths -path_delay min -corner fast -through [get_pins [$inst getName]/Y]] 0]
    if {$path eq {} || [$path is_unconstrained]} {
        set class untimed
    } else {
        set class [hold_class $path]
        set endpoint [get_full_name [$path endpoint]]
        if {![dict exists $tallies $class endpoints $endpoint]} {
            dict set tallies $class endpoints $endpoint [list [picoseconds [$path slack]] {*}[hold_terms $path]]
        }
    }
    set master [$inst getMaster]
    dict set tallies $class buffers [expr {[dict get $tallies $class buffers] + 1}]
    dict set tallies $class area [expr {[dict get $tallies $class area] + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# =============================================================================
# Report
# =============================================================================

proc mean {values} {
    if {![llength $values]} { return 0.0 }
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set report [open $hold_report_dir/hold_classes.rpt w]
puts $report "Hold buffers by class at the fast corner (ps, area in um2)"
puts $report "skew is capture less launch with the common path credited, bare is the slack without the"
puts $report "buffers, and bare_met counts the endpoints that meet hold without them\n"
puts $report [format "%-11s %7s %8s %9s %9s %9s %9s %9s %9s" class buffers area endpoints skew max_skew delay bare bare_met]
set total 0
dict for {class tally} $tallies {
    set endpoints [dict get $tally endpoints]
    set skews [lmap {name terms} $endpoints { lindex $terms 1 }]
    set delays [lmap {name terms} $endpoints { lindex $terms 2 }]
    set bares [lmap {name terms} $endpoints { lindex $terms 3 }]
    set worst_skew [expr {[llength $skews] ? [tcl::mathfunc::max {*}$skews] : 0.0}]
    set met 0
    foreach bare $bares { if {$bare >= 0} { incr met } }
    puts $report [format "%-11s %7d %8.2f %9d %9.1f %9.1f %9.1f %9.1f %9d" $class [dict get $tally buffers] \
        [dict get $tally area] [dict size $endpoints] [mean $skews] $worst_skew [mean $delays] [mean $bares] $met]
    incr total [dict get $tally buffers]
    if {[info exists ::stage]} { stage_figure hold_buffers_$class [dict get $tally buffers] }
}
puts $report [format "%-11s %7d" total $total]
if {[info exists ::stage]} { stage_figure hold_buffers_total $total }

# Design figures
puts $report ""
puts $report [format "%-24s %10.1f" hold_wns_fast_ps  [worst_slack -min -corner fast]]
puts $report [format "%-24s %10.1f" hold_tns_fast_ps  [total_negative_slack -min -corner fast]]
puts $report [format "%-24s %10.1f" setup_wns_slow_ps [worst_slack -max -corner slow]]
puts $report [format "%-24s %10d"   instances         [llength [[block] getInsts]]]
puts $report [format "%-24s %10.1f" cell_area_um2     [std_cell_area [list $tap_cell]]]

# Most buffered endpoints
foreach class $hold_classes {
    set endpoints [dict get $tallies $class endpoints]
    if {![dict size $endpoints]} continue
    puts $report "\n$class, most buffered endpoints"
    puts $report [format "  %-56s %8s %8s %8s %8s" endpoint slack skew delay bare]
    set rows [lmap {name terms} $endpoints { list $name {*}$terms }]
    foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 9] {
        puts $report [format "  %-56s %8.1f %8.1f %8.1f %8.1f" {*}$row]
    }
}
close $report
puts "hold buffers by class in $hold_report_dir/hold_classes.rpt, $total in all"
