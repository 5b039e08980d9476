# -----------------------------------------------------------------------------
# respin.tcl  Metal-only respin of a parent layout on spares
# -----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/../flow/setup.tcl
source $flow_dir/reports.tcl
stage_begin final

# The routed base is read from its DEF, which every tool of the flow reads
read_lefs
read_libraries $report_corner_tags
read_def $::env(BASE_DEF)
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
hook session

# The port budgets count from the registers' clock arrival, which the
# constraints read off the timer, so the wires are estimated first
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# =============================================================================
# M1 stays as it is
# =============================================================================

# A via down to a pin has an M1 enclosure, and a wire to a pin may run on M1.
# Either must lie inside the pin shapes of its own net's pins, or the respin
# changes M1. Boxes are {xMin yMin xMax yMax} in database units.
proc box_minus {box cut} {
    lassign $box x0 y0 x1 y1
    lassign $cut a0 b0 a1 b1
    if {$a0 >= $x1 || $a1 <= $x0 || $b0 >= $y1 || $b1 <= $y0} { return [list $box] }
    set pieces {}
    if {$b0 > $y0} { lappend pieces [list $x0 $y0 $x1 $b0] }
    if {$b1 < $y1} { lappend pieces [list $x0 $b1 $x1 $y1] }
    set low  [expr {max($y0, $b0)}]
    set high [expr {min($y1, $b1)}]
    if {$a0 > $x0} { lappend pieces [list $x0 $low $a0 $high] }
    if {$a1 < $x1} { lappend pieces [list $a1 $low $x1 $high] }
    return $pieces
}

proc pin_boxes {net layer} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set transform [[$iterm getInst] getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $layer} continue
                set rect [$box getBox]
                $transform apply $rect
                lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    return $boxes
}

# M1 boxes of a wire that stand outside its pins
proc m1_outside {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set m1 [[ord::get_db_tech] findLayer M1]
    set pins [pin_boxes $net $m1]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set outside {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set boxes {}
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set frame [$via getBBox]
            set dx [expr {[$shape xMin] - [$frame xMin]}]
            set dy [expr {[$shape yMin] - [$frame yMin]}]
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] ne $m1} continue
                lappend boxes [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                                   [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
            }
        } elseif {[$shape getTechLayer] eq $m1} {
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        foreach box $boxes {
            set left [list $box]
            foreach pin $pins {
                set next {}
                foreach piece $left { lappend next {*}[box_minus $piece $pin] }
                set left $next
            }
            lappend outside {*}$left
        }
    }
    return $outside
}

# =============================================================================
# Connections
# =============================================================================

# Lines are "net NAME" for a new net and "move INSTANCE PIN NET" for a pin
# taken off its net and put on another. No cell is added, moved or removed.
set list_file [open $::env(ECO_CONNECTIONS)]
set commands [lmap line [split [read $list_file] \n] { regexp -all -inline {\S+} $line }]
close $list_file

# Old wires that the respin takes away must not leave an M1 hole either, so
# they are checked against the pins they reach before anything moves
set m1_removed 0
set touched [dict create]
foreach fields $commands {
    if {[lindex $fields 0] ne "move"} continue
    lassign $fields - inst_name pin net_name
    set inst [[block] findInst $inst_name]
    if {$inst eq "NULL"} { error "no instance $inst_name" }
    set old [[$inst findITerm $pin] getNet]
    if {$old ne "NULL"} { dict set touched [$old getName] 1 }
}
foreach name [dict keys $touched] {
    incr m1_removed [llength [m1_outside [[block] findNet $name]]]
}
stage_figure m1_outside_pins_removed $m1_removed

set changed [dict create]
set moves 0
foreach fields $commands {
    if {![llength $fields]} continue
    switch [lindex $fields 0] {
        net {
            odb::dbNet_create [block] [lindex $fields 1]
            dict set changed [lindex $fields 1] 1
        }
        move {
            lassign $fields - inst_name pin net_name
            set iterm [[[block] findInst $inst_name] findITerm $pin]
            set net [[block] findNet $net_name]
            if {$iterm eq "NULL" || $net eq "NULL"} { error "cannot move $inst_name/$pin to $net_name" }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                if {[$old getName] eq $net_name} continue
                dict set changed [$old getName] 1
                $iterm disconnect
            }
            $iterm connect $net
            dict set changed $net_name 1
            incr moves
        }
        default { error "connection list: $fields" }
    }
}
stage_figure eco_pin_moves $moves
stage_figure eco_nets       [dict size $changed]

# Every changed net loses its old wiring and is routed again
foreach name [dict keys $changed] {
    set wire [[[block] findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# =============================================================================
# Held routing
# =============================================================================

# The router would also move neighbours of the new wires. Every other net is
# therefore held: its wire is detached and its shapes stand as special wires
# of the same net while the changed nets are routed, then the wire is put back
# as it was.
proc hold_net {net wire} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    $wire detach
    $net setSpecial
    return $swire
}

set held {}
foreach net [[block] getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    lappend held [list $net $wire [hold_net $net $wire]]
}
stage_figure held_nets [llength $held]

# =============================================================================
# Routing of the changed nets
# =============================================================================

proc route_changed {} {
    set text ""
    with_output_to_variable text { global_route -allow_congestion -verbose }
    puts $text
    set overflow 0
    foreach line [split $text \n] {
        if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} { set overflow $total }
    }
    lassign [split $::signal_layers -] bottom_layer top_layer
    set text ""
    set failed [catch {
        with_output_to_variable text {
            detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
                -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
                -output_drc $::stage_dir/drc.rpt -verbose 1
        }
    } message]
    puts $text
    if {$failed} { puts $message }
    list $overflow $failed "$text\n$message"
}

# A held wire can shut in a pin that the change connects, or leave a new wire
# no room without a violation. The held nets that cross such a pin, or that
# a violation names, are released and routed with the changed nets, and the
# routing is run again.
proc release {areas names} {
    set kept {}
    set released 0
    foreach entry $::held {
        lassign $entry net wire swire
        set hit [expr {[$net getName] in $names}]
        if {!$hit && [llength $areas]} {
            foreach sbox [$swire getWires] {
                foreach area $areas {
                    lassign $area x0 y0 x1 y1
                    if {[$sbox xMax] > $x0 && [$sbox xMin] < $x1 && [$sbox yMax] > $y0 && [$sbox yMin] < $y1} {
                        set hit 1
                        break
                    }
                }
                if {$hit} break
            }
        }
        if {!$hit} {
            lappend kept $entry
            continue
        }
        odb::dbSWire_destroy $swire
        $net clearSpecial
        odb::dbWire_destroy $wire
        dict set ::changed [$net getName] 1
        incr released
    }
    set ::held $kept
    return $released
}

proc pin_areas {pins} {
    set margin [dbu 0.1]
    set areas {}
    foreach pin $pins {
        lassign [split $pin /] inst_name pin_name
        set box [[[[block] findInst $inst_name] findITerm $pin_name] getBBox]
        lappend areas [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    return $areas
}

# Nets that the router's violations name, and the places around them
proc violations {} {
    set report [open $::stage_dir/drc.rpt]
    set text [read $report]
    close $report
    set names {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] { lappend names $name }
    set margin [dbu 0.5]
    set areas {}
    foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        lappend areas [list [expr {[dbu $x0] - $margin}] [expr {[dbu $y0] - $margin}] \
                           [expr {[dbu $x1] + $margin}] [expr {[dbu $y1] + $margin}]]
    }
    list [lsort -unique $names] $areas
}

# A new M1 box outside the pins gets an M1 obstruction over it, and its net
# is routed again, so that the router takes another way into the pin
proc block_m1 {} {
    set m1 [[ord::get_db_tech] findLayer M1]
    set blocked 0
    foreach name [dict keys $::changed] {
        set net [[block] findNet $name]
        set outside [m1_outside $net]
        if {![llength $outside]} continue
        foreach box $outside {
            lassign $box x0 y0 x1 y1
            lappend ::m1_blocks [odb::dbObstruction_create [block] $m1 $x0 $y0 $x1 $y1]
        }
        odb::dbWire_destroy [$net getWire]
        incr blocked
    }
    return $blocked
}

set released 0
set m1_blocks {}
set rounds 5
for {set round 1} {$round <= $rounds} {incr round} {
    lassign [route_changed] overflow failed text
    if {$failed} {
        set pins [lmap match [lsort -unique [regexp -all -inline {No access point for \S+/\S+} $text]] { lindex $match end }]
        if {![llength $pins]} { error "detailed routing failed: [lindex [split $text \n] end]" }
        set count [release [pin_areas $pins] {}]
        puts "round $round: [llength $pins] pins without access, $count held nets released"
        incr released $count
        continue
    }
    lassign [violations] names areas
    if {[llength $names] && $round < $rounds} {
        set count [release $areas $names]
        puts "round $round: violations on [llength $names] nets, $count held nets released"
        incr released $count
        if {$count} continue
    }
    if {$round == $rounds} break
    set blocked [block_m1]
    puts "round $round: $blocked nets with M1 outside their pins routed again"
    if {!$blocked} break
}
if {$failed} { error "detailed routing failed after $rounds rounds" }
foreach obstruction $m1_blocks { odb::dbObstruction_destroy $obstruction }
set m1_left 0
foreach name [dict keys $changed] { incr m1_left [llength [m1_outside [[block] findNet $name]]] }
stage_figure global_route_overflow $overflow
stage_figure routing_rounds [expr {min($round, $rounds)}]
stage_figure released_nets $released
stage_figure nets_rerouted [dict size $changed]
stage_figure m1_obstructions [llength $m1_blocks]
stage_figure m1_outside_pins $m1_left

set drc_file [open $stage_dir/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
stage_figure router_violations $violations

# Held wires back in place
foreach entry $held {
    lassign $entry net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
}

# =============================================================================
# Views and timing
# =============================================================================

set fill_cells {}
foreach vt {L R SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${size}_ASAP7_75t_$vt
    }
}
stage_save
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $stage_dir/$design.v

# Extraction refuses a layout with shorts, which leaves timing unreported
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
    puts $message
    stage_figure extraction failed
} else {
    write_spef $stage_dir/$design.spef
    read_spef $stage_dir/$design.spef
    report_timing_figures routed
    report_timing_files
}
stage_end
