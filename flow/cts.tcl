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

# The arrays leave the clock net while the tree is built. The builder would
# otherwise give them a macro tree of their own, clocked well before the
# registers, and their hold would need many buffers.
set clock_net [[[block] findBTerm clk] getNet]
set arrays    [array_instances]
foreach inst $arrays { [$inst findITerm clk] disconnect }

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

# Each array gets a buffer of its own beside its clock pin, fed from the free
# tree net whose arrival puts the pin about 50 ps ahead of the mean of the
# registers that drive the array (at the slow corner). Setup into the arrays
# pays those 50 ps, and the arrays' 50 ps of hold and the read path gain them.
set array_lead     50.0
set tap_buffers    {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tap_delay      45.0
set source_reach   60.0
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
# A net that already feeds three other taps is passed over, so that one trunk
# does not carry the arrays of several rows.
set taps_per_source 3
proc tap_candidates {sources x y aim reach {own {}}} {
    set found {}
    foreach source $sources {
        lassign $source net arrival
        set fed 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$inst ne $own && [string match *_clock_tap [$inst getName]]} { incr fed }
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

# The nearest sources and every buffer size are tried, each timed, and the
# pair that lands nearest the target is kept
proc tap_tune {name buffer target sources} {
    lassign [center $buffer] x y
    set input [$buffer findITerm A]
    set best {}
    set candidates [tap_candidates $sources $x $y [expr {$target - $::tap_delay}] [dbu $::source_reach] $buffer]
    foreach candidate [lrange $candidates 0 [expr {$::source_tries - 1}]] {
        set source [lindex $candidate 0]
        $input disconnect
        $input connect $source
        foreach cell $::tap_buffers {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set arrival [clock_arrival [get_pins $name/clk] slow]
            set miss [expr {abs($arrival - $target)}]
            if {$best eq {} || $miss < [lindex $best 0]} { set best [list $miss $source $cell $arrival] }
            if {$miss <= $::lead_tolerance} break
        }
        if {[lindex $best 0] <= $::lead_tolerance} break
    }
    lassign $best miss source cell arrival
    $input disconnect
    $input connect $source
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    return $best
}

set taps {}
foreach inst $arrays {
    set name  [$inst getName]
    set clock [$inst findITerm clk]
    set drivers [array_drivers $inst]
    set target [expr {[mean_arrival $drivers slow] - $array_lead}]

    # Beside the pin, clear of the keep-out at the array's pin edge
    set master [[ord::get_db] findMaster [lindex $tap_buffers end]]
    set pin [$clock getBBox]
    set box [$inst getBBox]
    set halo [dbu 1.2]
    set edges [list \
        west  [expr {[$pin xMin] - [$box xMin]}] \
        east  [expr {[$box xMax] - [$pin xMax]}] \
        south [expr {[$pin yMin] - [$box yMin]}] \
        north [expr {[$box yMax] - [$pin yMax]}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $edges] 0]
    switch $edge {
        west  { set x [expr {[$box xMin] - $halo - [$master getWidth]}]; set y [expr {[$pin yMin] - [$master getHeight]}] }
        east  { set x [expr {[$box xMax] + $halo}];                      set y [expr {[$pin yMin] - [$master getHeight]}] }
        south { set x [$pin xMin]; set y [expr {[$box yMin] - $halo - [$master getHeight]}] }
        north { set x [$pin xMin]; set y [expr {[$box yMax] + $halo}] }
    }

    set buffer [odb::dbInst_create [block] $master ${name}_clock_tap]
    set net    [odb::dbNet_create [block] ${name}_clock]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    $clock connect $net
    dict set taps $name [list $buffer $target [llength $drivers] [tap_tune $name $buffer $target $sources]]
}

# Taps that share a source move each other, so those off target are tuned again
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    set misses 0
    dict for {name tap} $taps {
        lassign $tap buffer target count
        if {abs([clock_arrival [get_pins $name/clk] slow] - $target) <= $lead_tolerance} continue
        incr misses
        dict set taps $name [list $buffer $target $count [tap_tune $name $buffer $target $sources]]
    }
    if {!$misses} break
}
estimate_parasitics -placement

set report [open $stage_dir/array_taps.rpt w]
puts $report [format "%-32s %8s %8s %8s  %-24s %s" array drivers target arrival source buffer]
dict for {name tap} $taps {
    lassign $tap buffer target count
    $buffer setDoNotTouch 1
    puts $report [format "%-32s %8d %8.1f %8.1f  %-24s %s" $name $count $target \
        [clock_arrival [get_pins $name/clk] slow] [[[$buffer findITerm A] getNet] getName] [[$buffer getMaster] getName]]
}
close $report

# Lead of each array's clock over its drivers at every corner
proc report_array_leads {taps tag} {
    foreach corner [dict keys $::report_corner_tags] {
        set leads {}
        dict for {name tap} $taps {
            set drivers [array_drivers [[block] findInst $name]]
            lappend leads [expr {[mean_arrival $drivers $corner] - [clock_arrival [get_pins $name/clk] $corner]}]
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
report_array_leads $taps tree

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
report_array_leads $taps repaired
report_clock_figures
report_timing_files
stage_figure instances     [llength [[block] getInsts]]
stage_figure cell_area_um2 [format %.1f [std_cell_area [list $tap_cell]]]

# Hold buffers by the class of endpoint they serve
source $flow_dir/hold_classes.tcl

stage_save
write_verilog -remove_cells $tap_cell $stage_dir/$design.v
stage_end
