# -----------------------------------------------------------------------------
# clock_paths.tcl  Launch and capture clocks of the worst setup paths
# -----------------------------------------------------------------------------

# Stage of each register clock gate, by instance path
set clock_gate_stages {
    *u_fill_front.u_p0_gate*       P0
    *u_fill_front.u_hold_gate*     P0_hold
    *u_length_unit.*u_gate_p1*     P1
    *u_length_unit.*u_gate_p2*     P2
    *u_resolver.u_p3_gate*         P3
    *u_resolver.u_p4_gate*         P4
    *u_fetch.u_f0_gate*            F0
    *u_fetch.u_f1_gate*            F1
    *u_fetch.u_f2_gate*            F2
    *u_fetch.u_f3_gate*            F3
    *u_write_buffer.g_slot*        WB
    *u_config.u_mode_gate*         config_mode
    *u_config.u_chicken_gate*      config_chicken
    *u_array_bank.g_way*           array_gate
}

# Stage of an ungated register, by unit
set free_register_stages {
    u_fill_front   P0_free
    u_length_unit  P12_free
    u_resolver     P34_free
    u_mark_gen     P5
    u_write_buffer WB_free
    u_array_bank   fetch_free
    u_fetch        fetch_free
    u_start_extract F3_free
    u_config       config_free
    u_parerr       PARERR
}

# Report groups, by the capture register's stage
set clock_path_groups {
    P0 P0 P0_hold P0 P0_free P0
    P1 P1 P2 P2 P12_free P1_P2
    P3 P3 P4 P4 P34_free P3_P4
    P5 P5
    WB write_buffer WB_free write_buffer
    F0 fetch F1 fetch F2 fetch F3 fetch F3_free fetch fetch_free fetch array fetch
    config_mode configuration config_chicken configuration config_free configuration
    PARERR configuration
}

# Clock-tree instances from the root down to a clock pin
proc clock_chain {iterm} {
    set chain {}
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq {}} break
        set inst [$driver getInst]
        set chain [linsert $chain 0 $inst]
        set next {}
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} { set next $candidate; break }
        }
        if {$next eq {}} break
        set iterm $next
    }
    return $chain
}

# Stage of a register from its clock chain and its name
proc register_stage {inst chain} {
    if {[[$inst getMaster] isBlock]} { return array }
    foreach member [lreverse $chain] {
        if {![string match ICG* [[$member getMaster] getName]]} continue
        foreach {pattern stage} $::clock_gate_stages {
            if {[string match $pattern [$member getName]]} { return $stage }
        }
        return gate_other
    }
    set unit [unit_of $inst]
    if {[dict exists $::free_register_stages $unit]} { return [dict get $::free_register_stages $unit] }
    return free_other
}

# Early and late rising arrival at a pin
proc clock_window {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return {} }
    list $early $late
}

# One row a path: launch and capture at the clock pins, nominal and derated,
# the CRPR credit and the instance where the two clocks part
proc clock_path_row {path corner} {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set end_inst [[block] findInst [file dirname [get_full_name $end]]]
    if {$end_inst eq "NULL"} {
        set capture_stage port
        set capture_chain {}
        set capture_early {}
        set capture_late {}
    } else {
        set clock_term [expr {[[$end_inst getMaster] isBlock] ? "clk" : "CLK"}]
        set capture_chain [clock_chain [$end_inst findITerm $clock_term]]
        set capture_stage [register_stage $end_inst $capture_chain]
        lassign [clock_window [get_pins [$end_inst getName]/$clock_term] $corner] capture_early capture_late
    }

    set start_inst [[block] findInst [file dirname [get_full_name $start]]]
    if {$start_inst eq "NULL" || $capture_early eq {}} {
        set launch_stage [expr {$start_inst eq "NULL" ? "port" : "register"}]
        set launch_early {}
        set launch_late {}
        set part -
        set shared {}
    } else {
        set clock_term [expr {[[$start_inst getMaster] isBlock] ? "clk" : "CLK"}]
        set launch_chain [clock_chain [$start_inst findITerm $clock_term]]
        set launch_stage [register_stage $start_inst $launch_chain]
        lassign [clock_window [get_pins [$start_inst getName]/$clock_term] $corner] launch_early launch_late
        set part -
        set shared {}
        foreach a $launch_chain b $capture_chain {
            if {$a ne $b || $a eq {}} break
            set part $a
        }
        if {$part ne "-"} {
            foreach iterm [$part getITerms] {
                if {[$iterm isOutputSignal]} { set output [[$iterm getMTerm] getName] }
            }
            set shared [clock_window [get_pins [$part getName]/$output] $corner]
            set part [$part getName]
        }
    }

    with_output_to_variable text {
        report_checks -path_delay max -corner $corner -from $start -to $end -format full_clock_expanded -digits 3
    }
    set crpr 0.0
    regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> crpr

    set group [expr {[dict exists $::clock_path_groups $capture_stage] ? [dict get $::clock_path_groups $capture_stage] : "other"}]
    dict create group $group slack [get_property $path slack] start [get_full_name $start] end [get_full_name $end] \
        launch_stage $launch_stage capture_stage $capture_stage \
        launch_early $launch_early launch_late $launch_late capture_early $capture_early capture_late $capture_late \
        crpr $crpr part $part shared $shared
}

proc mean_of {values} {
    if {![llength $values]} { return {} }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc format_value {value {digits 1}} {
    if {$value eq {}} { return - }
    format %.${digits}f $value
}

# Worst setup endpoints at one corner into a table, with means by group and
# the nominal mean arrival of each gate's leaves
proc report_clock_paths {corner count file {tag {}}} {
    set paths [find_timing_paths -path_delay max -corner $corner -group_path_count $count -endpoint_path_count 1 \
        -sort_by_slack]
    set paths [lrange $paths 0 [expr {$count - 1}]]
    if {![llength $paths]} { error "no setup path at corner $corner" }

    set rows {}
    foreach path $paths { lappend rows [clock_path_row $path $corner] }

    set out [open $file w]
    puts $out "Worst [llength $rows] setup endpoints at corner $corner, arrivals at the clock pins in ps."
    puts $out "Nominal is midway between early and late. Derated launch is late and capture early."
    puts $out "Skew is launch minus capture; effective is derated skew less the CRPR credit."
    puts $out ""
    puts $out [format "%-14s %5s %8s %-15s %8s %8s %7s %8s %8s %7s %6s %7s %8s  %-28s %s" \
        group count worst_ps "launch->capture" nom_lau nom_cap nom_skw der_lau der_cap der_skw crpr eff_skw shared \
        part "start -> end"]

    set groups {}
    foreach row $rows { dict lappend groups [dict get $row group] $row }

    set figures {}
    foreach group [lsort [dict keys $groups]] {
        set members [dict get $groups $group]
        set nominal_skews {}
        set derated_skews {}
        set credits {}
        set effective {}
        foreach row $members {
            dict with row {
                if {$launch_late eq {} || $capture_early eq {}} continue
                lappend nominal_skews [expr {($launch_early + $launch_late - $capture_early - $capture_late) / 2.0}]
                lappend derated_skews [expr {$launch_late - $capture_early}]
                lappend credits $crpr
                lappend effective [expr {$launch_late - $capture_early - $crpr}]
            }
        }
        set worst [tcl::mathfunc::min {*}[lmap row $members { dict get $row slack }]]
        puts $out [format "%-14s %5d %8.1f %-15s %8s %8s %7s %8s %8s %7s %6s %7s" $group [llength $members] $worst mean \
            - - [format_value [mean_of $nominal_skews]] - - [format_value [mean_of $derated_skews]] \
            [format_value [mean_of $credits]] [format_value [mean_of $effective]]]
        lappend figures $group [list [llength $members] $worst [mean_of $nominal_skews] [mean_of $derated_skews] \
            [mean_of $credits] [mean_of $effective]]
    }
    puts $out ""

    foreach row $rows {
        dict with row {
            set nominal_launch [expr {$launch_late eq {} ? {} : ($launch_early + $launch_late) / 2.0}]
            set nominal_capture [expr {$capture_early eq {} ? {} : ($capture_early + $capture_late) / 2.0}]
            set nominal_skew [expr {$nominal_launch eq {} || $nominal_capture eq {} ? {} : $nominal_launch - $nominal_capture}]
            set derated_skew [expr {$launch_late eq {} || $capture_early eq {} ? {} : $launch_late - $capture_early}]
            set effective_skew [expr {$derated_skew eq {} ? {} : $derated_skew - $crpr}]
            set shared_nominal [expr {$shared eq {} ? {} : ([lindex $shared 0] + [lindex $shared 1]) / 2.0}]
            puts $out [format "%-14s %5s %8.1f %-15s %8s %8s %7s %8s %8s %7s %6.1f %7s %8s  %-28s %s -> %s" \
                $group - $slack $launch_stage->$capture_stage [format_value $nominal_launch] [format_value $nominal_capture] \
                [format_value $nominal_skew] [format_value $launch_late] [format_value $capture_early] [format_value $derated_skew] \
                $crpr [format_value $effective_skew] [format_value $shared_nominal] $part $start $end]
        }
    }
    close $out
    return $figures
}

# Nominal mean arrival of the leaves of each register clock gate and of the
# ungated registers by unit
proc report_gate_leaves {corner file} {
    set leaves {}
    foreach pin [register_clock_pins] {
        set inst [[block] findInst [file dirname [get_full_name $pin]]]
        set chain [clock_chain [$inst findITerm CLK]]
        set gate free
        foreach member [lreverse $chain] {
            if {[string match ICG* [[$member getMaster] getName]]} { set gate [$member getName]; break }
        }
        set key [expr {$gate eq "free" ? "free [register_stage $inst $chain]" : "gate $gate"}]
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne {}} { dict lappend leaves $key $arrival }
    }

    set out [open $file w]
    puts $out "Nominal clock arrival at the register clock pins at corner $corner, in ps, by clock gate."
    puts $out ""
    puts $out [format "%-6s %-44s %-14s %7s %8s %8s %8s" kind name stage leaves mean low high]
    set figures {}
    foreach key [lsort [dict keys $leaves]] {
        lassign $key kind name
        set values [dict get $leaves $key]
        set stage $name
        if {$kind eq "gate"} {
            set stage gate_other
            foreach {pattern label} $::clock_gate_stages {
                if {[string match $pattern $name]} { set stage $label; break }
            }
        }
        set mean [mean_of $values]
        puts $out [format "%-6s %-44s %-14s %7d %8.1f %8.1f %8.1f" $kind $name $stage [llength $values] $mean \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        lappend figures $key [list $stage [llength $values] $mean]
    }
    close $out
    return $figures
}

# Worst slack between every pair of register stages, setup at a slow corner
# or hold at a fast one
proc report_stage_pairs {corner kind file} {
    set members {}
    foreach pin [register_clock_pins] {
        set inst [[block] findInst [file dirname [get_full_name $pin]]]
        dict lappend members [register_stage $inst [clock_chain [$inst findITerm CLK]]] [$inst getName]
    }
    foreach inst [array_instances] { dict lappend members array [$inst getName] }
    set stages [lsort [dict keys $members]]
    set delay [expr {$kind eq "setup" ? "max" : "min"}]

    set out [open $file w]
    puts $out "Worst $kind slack in ps at corner $corner between register stages, launch to capture."
    puts $out ""
    puts $out [format "%-16s %-16s %9s %8s %8s %6s  %s" launch capture slack_ps nom_skw der_skw crpr "worst start -> end"]
    set figures {}
    foreach from $stages {
        set clock_term [expr {$from eq "array" ? "clk" : "CLK"}]
        set from_pins [get_pins [lmap name [dict get $members $from] { string cat $name / $clock_term }]]
        foreach to $stages {
            set to_cells [get_cells [dict get $members $to]]
            set paths [find_timing_paths -path_delay $delay -corner $corner -from $from_pins -to $to_cells \
                -group_path_count 1 -endpoint_path_count 1]
            if {![llength $paths]} continue
            set path [lindex $paths 0]
            set slack [get_property $path slack]
            set nominal -
            set derated -
            set credit -
            if {$kind eq "setup"} {
                set row [clock_path_row $path $corner]
                dict with row {
                    if {$launch_late ne {} && $capture_early ne {}} {
                        set nominal [format %.1f [expr {($launch_early + $launch_late - $capture_early - $capture_late) / 2.0}]]
                        set derated [format %.1f [expr {$launch_late - $capture_early}]]
                        set credit [format %.1f $crpr]
                    }
                }
            }
            puts $out [format "%-16s %-16s %9.1f %8s %8s %6s  %s -> %s" $from $to $slack $nominal $derated $credit \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            lappend figures [list $from $to] $slack
        }
    }
    close $out
    return $figures
}

# Hold of the direct copies from one stage to the next, every endpoint under a
# bound, and the hold buffers they need: each endpoint under the repair margin
# takes one buffer for every buffer_delay ps it falls short
proc report_stage_copies {corner pairs bound margin buffer_delay file} {
    set members {}
    foreach pin [register_clock_pins] {
        set inst [[block] findInst [file dirname [get_full_name $pin]]]
        dict lappend members [register_stage $inst [clock_chain [$inst findITerm CLK]]] [$inst getName]
    }

    set out [open $file w]
    puts $out "Hold at corner $corner of the endpoints under $bound ps from one stage to the next, in ps."
    puts $out ""
    set figures {}
    foreach {from to} $pairs {
        set from_pins [get_pins [lmap name [dict get $members $from] { string cat $name /CLK }]]
        set paths [find_timing_paths -path_delay min -corner $corner -from $from_pins \
            -to [get_cells [dict get $members $to]] -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound]
        set slacks [lmap path $paths { get_property $path slack }]
        set under 0
        set deficit 0.0
        set buffers 0
        foreach slack $slacks {
            if {$slack >= $margin} continue
            incr under
            set deficit [expr {$deficit + $margin - $slack}]
            incr buffers [expr {int(ceil(($margin - $slack) / $buffer_delay))}]
        }
        set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : {}}]
        puts $out [format "%s to %s: %d endpoints under %.0f ps, %d under the %.0f ps margin short by %.1f ps in all, %d buffers, worst %s" \
            $from $to [llength $slacks] $bound $under $margin $deficit $buffers [format_value $worst]]
        foreach path [lsort -command {apply {{a b} {
            expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
        }}} $paths] {
            puts $out [format "  %8.1f  %s -> %s" [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
        puts $out ""
        lappend figures [list $from $to] [list [llength $slacks] $under $worst $deficit $buffers]
    }
    close $out
    return $figures
}
