# -----------------------------------------------------------------------------
# cts.tcl  Clock tree, array clock taps and timing repair
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $flow_dir/spares.tcl
source $flow_dir/reports.tcl
stage_begin cts

read_stage place
read_libraries $report_corner_tags
set_dont_use $dont_use
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
hook session
read_sdc $::env(SDC)

# =============================================================================
# Port buffers
# =============================================================================

# Every port that switches gets a buffer of its own at its pin, where its net
# still meets other logic. The clock gets its tree and the scan enable has its
# own buffer tree from placement.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [[block] getCoreArea]
set buffered 0
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk scan_en}} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue

    # The port keeps its net, whose name is the port's, so the netlist needs no
    # assign between two names; the logic moves to a new inner net
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set buffer [odb::dbInst_create [block] $port_buffer port_buffer_$name]
    set inner  [odb::dbNet_create [block] port_inner_$name]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set pin [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$port_buffer getWidth], [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$port_buffer getHeight], [$pin yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffered
}
stage_figure port_buffers $buffered

# =============================================================================
# Register tree
# =============================================================================

# Each way's two arrays hang on one clock gate. The gates leave the clock net
# while the tree is built, since the builder would otherwise clock them and
# their arrays from a macro tree of their own, well before the registers, and
# the arrays' hold would need many buffers.
set clock_net [[[block] findBTerm clk] getNet]
set arrays    [array_instances]
set gates     {}
foreach inst $arrays {
    set gate {}
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq {} || ![string match ICG* [[$gate getMaster] getName]]} {
        error "array [$inst getName] is not clocked by a clock gate"
    }
    dict lappend gates $gate $inst
}
if {[dict size $gates] != 8} { error "expected 8 array clock gates, found [dict size $gates]" }
dict for {gate members} $gates {
    if {[llength $members] != 2} { error "gate [$gate getName] clocks [llength $members] arrays, not 2" }
    if {[[[$gate findITerm CLK] getNet] getName] ne [$clock_net getName]} {
        error "gate [$gate getName] is not on the clock net"
    }
    [$gate findITerm CLK] disconnect
}

# A gate cell cannot drive two array clock pins within the arrays' 227 ps
# transition limit, so a clock buffer between the two pins drives them. The
# gate is swapped to LVT, because gate and buffer must fit between the root of
# the tree and the arrays' edge, 50 ps ahead of their registers.
set gate_cell  [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set drive_cell [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set drives     {}
dict for {gate members} $gates {
    $gate swapMaster $gate_cell
    lassign [array_slot [lindex $members 0]] side way
    set gated [[$gate findITerm GCLK] getNet]
    set drive [odb::dbInst_create [block] $drive_cell array_way${way}_clock_drive]
    set net   [odb::dbNet_create [block] array_way${way}_clock]
    $net setSigType CLOCK
    foreach inst $members { [$inst findITerm clk] disconnect; [$inst findITerm clk] connect $net }
    [$drive findITerm A] connect $gated
    [$drive findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach inst $members {
        set pin [[$inst findITerm clk] getBBox]
        incr sum_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        incr sum_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
    $drive setLocation [expr {$sum_x / 2 - [$drive_cell getWidth] / 2}] [expr {$sum_y / 2}]
    $drive setPlacementStatus PLACED
    dict set drives $gate $drive
    $gate setLocation [expr {$sum_x / 2 - [$drive_cell getWidth] / 2}] [expr {$sum_y / 2 - [$drive_cell getHeight]}]
}

# LVT buffers keep the insertion delay, and with it the derated spread
# between early and late arrivals, near 230 ps at the slow corner
set clock_buffers    {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                      BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_skew_limit 30
clock_tree_synthesis -buf_list $clock_buffers {*}[hook clock_tree_options]
report_cts -out_file $stage_dir/tree.rpt

# =============================================================================
# Array taps
# =============================================================================

# Each way's gate is tapped from the free tree net whose arrival puts the
# way's array pins, behind the gate and its drive buffer, about 50 ps ahead of
# the mean of the registers that drive the arrays (at the slow corner). Setup
# into the arrays pays those 50 ps, and the arrays' 50 ps of hold and the read
# path gain them. The gate takes the place of a tap buffer, and the drive
# buffer's size tunes the arrival.
set array_lead     50.0
set drive_buffers  {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set gate_delay     100.0
set source_reach   150.0
set source_tries   6
set lead_tolerance 4.0

# Nets of the tree that run in phase with the port and behind no clock gate,
# with the arrival at their drivers
proc tap_sources {net corner {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV)} $master] || ![$iterm isInputSignal]} continue
        set next [[$inst findITerm Y] getNet]
        if {$next eq "NULL"} continue
        set phase [expr {$inverted ^ [string match *INV* $master]}]
        if {!$phase} {
            set arrival [clock_arrival [get_pins [$inst getName]/Y] $corner]
            if {$arrival ne {}} { lappend found [list $next $arrival] }
        }
        lappend found {*}[tap_sources $next $corner $phase]
    }
    return $found
}

# Sources with a pin within reach of a point, nearest the aimed arrival first.
# A net that already feeds four other gates is passed over, so that one trunk
# does not carry the arrays of several rows.
set taps_per_source 4
proc tap_candidates {sources x y aim reach {own {}}} {
    set found {}
    foreach source $sources {
        lassign $source net arrival
        set fed 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$inst ne $own && [dict exists $::gates $inst]} { incr fed }
        }
        if {$fed >= $::taps_per_source} continue
        foreach iterm [$net getITerms] {
            lassign [center [$iterm getInst]] px py
            if {abs($px - $x) + abs($py - $y) <= $reach} {
                lappend found [list [expr {abs($arrival - $aim)}] $net $arrival]
                break
            }
        }
    }
    if {$found eq {}} { error "no tree net comes within reach of ($x, $y)" }
    lmap candidate [lsort -real -index 0 $found] { lrange $candidate 1 2 }
}

# Clock pins of the registers that drive an array's inputs
proc array_drivers {inst} {
    set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    set drivers {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {![get_property $pin is_register_clock]} continue
        set driver [[block] findInst [file dirname [get_full_name $pin]]]
        if {$driver ne "NULL" && ![[$driver getMaster] isBlock]} { lappend drivers $pin }
    }
    return $drivers
}

estimate_parasitics -placement
set sources [tap_sources $clock_net slow]
stage_figure tap_source_nets [llength $sources]

# Spare flops must see every edge, so none may hang behind a clock gate
set free_nets [lmap source $sources { [lindex $source 0] getName }]
set gated_spares 0
foreach inst [[block] getInsts] {
    if {![is_spare $inst] || ![is_flop [$inst getMaster]]} continue
    if {[[[$inst findITerm CLK] getNet] getName] ni $free_nets} { incr gated_spares }
}
stage_figure spare_flops_behind_gates $gated_spares
if {$gated_spares} { error "$gated_spares spare flops hang behind clock gates" }

# Mean arrival at the clock pins of a way's arrays
proc way_arrival {members corner} {
    mean_arrival [lmap inst $members { get_pins [$inst getName]/clk }] $corner
}

# The nearest sources and every drive size are tried, each timed, and the
# pair that lands nearest the target is kept
proc tap_tune {gate drive target sources} {
    set members [dict get $::gates $gate]
    lassign [center $gate] x y
    set input [$gate findITerm CLK]
    set best {}
    set aim [expr {$target - $::gate_delay}]
    set candidates [tap_candidates $sources $x $y $aim [dbu $::source_reach] $gate]
    foreach candidate [lrange $candidates 0 [expr {$::source_tries - 1}]] {
        set source [lindex $candidate 0]
        $input disconnect
        $input connect $source
        foreach cell $::drive_buffers {
            $drive swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set arrival [way_arrival $members slow]
            set miss [expr {abs($arrival - $target)}]
            if {$best eq {} || $miss < [lindex $best 0]} { set best [list $miss $source $cell $arrival] }
            if {$miss <= $::lead_tolerance} break
        }
        if {[lindex $best 0] <= $::lead_tolerance} break
    }
    lassign $best miss source cell arrival
    $input disconnect
    $input connect $source
    $drive swapMaster [[ord::get_db] findMaster $cell]
    return $best
}

set taps {}
dict for {gate members} $gates {
    set drivers {}
    foreach inst $members { lappend drivers {*}[array_drivers $inst] }
    set target [expr {[mean_arrival $drivers slow] - $array_lead}]
    dict set taps $gate [list $target [llength $drivers] [tap_tune $gate [dict get $drives $gate] $target $sources]]
}

# Gates that share a source move each other, and gates on the upper nets load
# them and move the registers too, so every target is taken again and the
# gates off target are tuned again
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set misses 0
    dict for {gate tap} $taps {
        lassign $tap target count
        set drivers {}
        foreach inst [dict get $gates $gate] { lappend drivers {*}[array_drivers $inst] }
        set target [expr {[mean_arrival $drivers slow] - $array_lead}]
        dict set taps $gate [lreplace $tap 0 0 $target]
        if {abs([way_arrival [dict get $gates $gate] slow] - $target) <= $lead_tolerance} continue
        incr misses
        dict set taps $gate [list $target $count [tap_tune $gate [dict get $drives $gate] $target $sources]]
    }
    stage_figure tap_misses_round_$round $misses
    if {!$misses} break
}
estimate_parasitics -placement

set report [open $stage_dir/array_taps.rpt w]
puts $report [format "%-32s %8s %8s %8s  %-24s %s" array drivers target arrival source drive]
dict for {gate tap} $taps {
    lassign $tap target count
    $gate setDoNotTouch 1
    [dict get $drives $gate] setDoNotTouch 1
    foreach inst [dict get $gates $gate] {
        puts $report [format "%-32s %8d %8.1f %8.1f  %-24s %s" [$inst getName] $count $target \
            [clock_arrival [get_pins [$inst getName]/clk] slow] [[[$gate findITerm CLK] getNet] getName] \
            [[[dict get $drives $gate] getMaster] getName]]
    }
}
close $report

# Lead of each array's clock over its drivers at every corner
proc report_array_leads {arrays tag} {
    foreach corner [dict keys $::report_corner_tags] {
        set leads {}
        foreach inst $arrays {
            set drivers [array_drivers $inst]
            lappend leads [expr {[mean_arrival $drivers $corner] - [clock_arrival [get_pins [$inst getName]/clk] $corner]}]
        }
        stage_figure ${tag}_array_lead_${corner}_ps \
            [format "%.1f (%.1f to %.1f)" [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}] \
                 [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    }
}

# =============================================================================
# Constraints after the tree
# =============================================================================

# Port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $flow_dir/respin_reserve.tcl
estimate_parasitics -placement

report_timing_figures tree
report_array_leads $arrays tree

# =============================================================================
# Repair
# =============================================================================

set setup_margin 10
set hold_margin  10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement -verbose -report_file_name $stage_dir/placement.rpt
estimate_parasitics -placement

# =============================================================================
# Reports
# =============================================================================

report_timing_figures repaired
report_array_leads $arrays repaired
report_clock_figures
report_timing_files
stage_figure instances     [llength [[block] getInsts]]
stage_figure cell_area_um2 [format %.1f [std_cell_area [list $tap_cell]]]

# Hold buffers by the class of endpoint they serve
source $flow_dir/hold_classes.tcl

stage_save
write_verilog -remove_cells $tap_cell $stage_dir/$design.v
stage_end
