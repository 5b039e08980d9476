# -----------------------------------------------------------------------------
# reports.tcl  Clock and timing figures of the layout stages
# -----------------------------------------------------------------------------

# Clock arrival at a pin, midway between early and late, as sign-off takes it
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return {} }
    expr {($early + $late) / 2.0}
}

proc mean_arrival {pins corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [clock_arrival $pin $corner]
        if {$arrival eq {}} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {!$count} { error "no clock reaches the [llength $pins] pins" }
    expr {$sum / $count}
}

# Clock pins of the flip-flops, without the arrays and the clock gates
proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set inst [[block] findInst [file dirname [get_full_name $pin]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
        lappend pins $pin
    }
    return $pins
}

# =============================================================================
# Figures
# =============================================================================

# Skew and insertion delay of the register tree, and the worst clock pin slew
# at the typical corner, where sign-off holds it to 60 ps
proc report_clock_figures {} {
    set pins [register_clock_pins]
    foreach corner [dict keys $::report_corner_tags] {
        set arrivals {}
        foreach pin $pins {
            set arrival [clock_arrival $pin $corner]
            if {$arrival ne {}} { lappend arrivals $arrival }
        }
        set low  [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        stage_figure clock_insertion_${corner}_ps [format %.1f $mean]
        stage_figure clock_skew_${corner}_ps      [format %.1f [expr {$high - $low}]]
    }
    set worst 0.0
    foreach pin $pins {
        with_output_to_variable text { report_slews -corner typical $pin }
        foreach value [regexp -all -inline {[0-9.]+:[0-9.]+} $text] {
            foreach slew [split $value :] { set worst [expr {max($worst, $slew)}] }
        }
    }
    stage_figure clock_slew_typical_ps [format %.1f $worst]
}

# Setup and hold at every corner
proc report_timing_figures {tag} {
    foreach corner [dict keys $::report_corner_tags] {
        stage_figure ${tag}_setup_wns_${corner}_ps [format %.1f [worst_slack -max -corner $corner]]
        stage_figure ${tag}_setup_tns_${corner}_ps [format %.1f [total_negative_slack -max -corner $corner]]
        stage_figure ${tag}_hold_wns_${corner}_ps  [format %.1f [worst_slack -min -corner $corner]]
        stage_figure ${tag}_hold_tns_${corner}_ps  [format %.1f [total_negative_slack -min -corner $corner]]
    }
}

# Paths and limits, setup at the slow corner and hold at the fast one
proc report_timing_files {} {
    report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} \
        -digits 1 > $::stage_dir/setup_slow.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew capacitance fanout} \
        -digits 1 > $::stage_dir/hold_fast.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::stage_dir/limits.rpt
    foreach corner [dict keys $::report_corner_tags] {
        report_clock_skew -corner $corner >> $::stage_dir/clock_skew.rpt
        report_clock_latency -corner $corner >> $::stage_dir/clock_latency.rpt
    }
}

# Cell density by span west to east, the spans bounded by the array columns,
# without fill
proc report_span_density {{tag {}}} {
    set core [[block] getCoreArea]
    set columns {}
    foreach inst [array_instances] {
        set box [$inst getBBox]
        lappend columns [list [$box xMin] [$box xMax]]
    }
    set edges [list [$core xMin]]
    foreach column [lsort -unique -integer -index 0 $columns] { lappend edges {*}$column }
    lappend edges [$core xMax]
    set bands {}
    set index 0
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        if {$x1 > $x0} { lappend bands span_$index [list $x0 $x1] }
        incr index
    }
    set rows  [row_boxes]
    foreach {band span} $bands {
        lassign $span x0 x1
        set row_area 0.0
        foreach row $rows {
            lassign $row rx0 ry0 rx1 ry1
            set overlap [expr {min($x1, $rx1) - max($x0, $rx0)}]
            if {$overlap > 0} { set row_area [expr {$row_area + double($overlap) * ($ry1 - $ry0)}] }
        }
        set cell_area 0.0
        foreach inst [[block] getInsts] {
            set master [$inst getMaster]
            if {![$master isCore] || [string match TAPCELL* [$master getName]]
                || [$master getType] eq "CORE_SPACER"} continue
            lassign [center $inst] x y
            if {$x < $x0 || $x >= $x1} continue
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        }
        if {$row_area > 0} {
            stage_figure ${tag}density_${band}_pct [format %.1f [expr {100.0 * $cell_area / $row_area}]]
        }
    }
}
