# -----------------------------------------------------------------------------
# place.tcl  Scan insertion, spares and placement
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $flow_dir/spares.tcl
source $flow_dir/reports.tcl
stage_begin place

read_stage pdn
read_libraries
set_dont_use $dont_use
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# =============================================================================
# Constraints
# =============================================================================

# A pattern in the constraints that matches nothing is recorded and stops the flow
set sdc_misses   {}
set sdc_queries  {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set sdc_valued   {-of_objects -filter -hsc}

foreach query $sdc_queries {
    rename ::$query ::sdc_inner_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::sdc_inner_QUERY {*}$args]
        if {"-quiet" in $args} { return $found }
        set options {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in $::sdc_valued} {
                lappend options $word [lindex $args [incr i]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {$patterns eq {}} {
            if {$found eq {}} { lappend ::sdc_misses "QUERY $args" }
        } else {
            foreach pattern $patterns {
                if {[::sdc_inner_QUERY {*}$options -quiet $pattern] eq {}} { lappend ::sdc_misses "QUERY $pattern" }
            }
        }
        return $found
    }]
}
read_sdc $::env(SDC)
foreach query $sdc_queries {
    rename ::$query {}
    rename ::sdc_inner_$query ::$query
}
foreach miss $sdc_misses { puts "constraint matches nothing: $miss" }

# =============================================================================
# Last gates of the B stepping
# =============================================================================

# The respin patches the row pick and the mark force at these gates, so repair
# must not rebuild them into the logic around them. They keep their synthesized
# cells, and their nets may still be buffered. The D stepping has the chain
# stop in its RTL and no such gates.
set keep_last_gates [expr {[info exists ::env(KEEP_LAST_GATES)] ? $::env(KEEP_LAST_GATES) : 1}]
if {$keep_last_gates} {
    set last_gates 0
    foreach inst [[block] getInsts] {
        if {[regexp {^u_(mark_gen\.u_mark_force|resolver\.u_row_pick)\.} [$inst getName]]} {
            $inst setDoNotTouch 1
            incr last_gates
        }
    }
    stage_figure last_gates_kept $last_gates
    if {!$last_gates} { error "no cell of the row pick or the mark force was found" }
}

# =============================================================================
# Scan flops
# =============================================================================

proc replace_master {inst master} {
    set name   [$inst getName]
    set orient [$inst getOrient]
    set conns  {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend conns [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create [block] $master $name]
    $inst setOrient $orient
    foreach {pin net} $conns {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "$name has no pin $pin on [$master getName]" }
        $iterm connect $net
    }
    return $inst
}

set scan_en_net [[[block] findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create [block] scan_en]
    [[block] findBTerm scan_en] connect $scan_en_net
}

set flops {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[is_flop $master] && ![is_scan_flop $master]} { lappend flops $inst }
}
set inverted 0
foreach inst $flops {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq {}} { error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin" }
    lassign $twin twin_name output
    set q_net [expr {$output eq "Q" ? [[$inst findITerm Q] getNet] : "NULL"}]
    set inst [replace_master $inst [[ord::get_db] findMaster $twin_name]]

    # The twin drives QN only, so a Q output is restored by an inverter
    if {$output eq "Q" && $q_net ne "NULL"} {
        set name [$inst getName]
        set qn_net [odb::dbNet_create [block] ${name}_qn]
        [$inst findITerm QN] connect $qn_net
        set inverter [odb::dbInst_create [block] [[ord::get_db] findMaster [regsub {^SDFHx4} $twin_name INVx2]] ${name}_q]
        [$inverter findITerm A] connect $qn_net
        [$inverter findITerm Y] connect $q_net
        incr inverted
    }
}
global_connect
stage_figure scan_swapped   [llength $flops]
stage_figure scan_inverters $inverted

# =============================================================================
# Global placement
# =============================================================================

# PARERR beside the parity tree
# The D stepping's error log takes its error from the fetch unit's parity tree
# in the east, so its registers are held in a box there and the crossing to
# the west falls on the response read.
if {[info exists ::env(PARERR_REGION)]} {
    lassign [split $::env(PARERR_REGION) ,] x0 y0 x1 y1
    set region [odb::dbRegion_create [block] parerr]
    set parerr_box [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    odb::dbBox_create $region {*}$parerr_box
    set parerr_group [odb::dbGroup_create $region parerr]
    set members 0
    foreach inst [[block] getInsts] {
        if {[string match u_parerr.* [$inst getName]]} {
            $parerr_group addInst $inst
            incr members
        }
    }
    stage_figure parerr_cells $members
    if {!$members} { error "no cell of u_parerr was found" }
}

set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : "uniform"}]
global_placement -timing_driven -density $density

# =============================================================================
# Spares, chains and the enable tree
# =============================================================================

insert_spares

# Legalization keeps cells of no group out of the PARERR box, so the spare
# clusters that start in it join its group
if {[info exists parerr_group]} {
    lassign $parerr_box x0 y0 x1 y1
    set joined 0
    foreach inst [[block] getInsts] {
        if {![regexp {^(spare_\d+)_tie$} [$inst getName] -> cluster]} continue
        lassign [$inst getLocation] x y
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
        foreach member [[block] getInsts] {
            if {[string match ${cluster}_* [$member getName]]} {
                $parerr_group addInst $member
                incr joined
            }
        }
    }
    stage_figure parerr_spare_cells $joined
}

# The cells that drove a net left without loads go, back through their inputs
proc sweep_dangling {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        set outputs [llength [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]]
        if {$outputs != 1 || [$inst isDoNotTouch]} return
    }
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { sweep_dangling $input }
}

# Chains by clock group
# The flops behind each clock gate are stitched in one run, and the ungated and
# spare flops in another, so that a shift path meets the skew between two gates'
# leaves only where a group ends. The runs are laid end to end and cut into chains
# of equal length.
set scan_column 8.0

# Gate output or clock port behind a clock pin
proc clock_source {net} {
    while {$net ne "NULL"} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq {} || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# Serpentine over columns
# The tree later splits a large group into leaves by location, so consecutive
# flops are kept close.
proc serpentine {cells width} {
    set keyed {}
    foreach cell $cells {
        lassign $cell x y
        set column [expr {$x / $width}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $cell]
    }
    lmap key [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $key 2 }
}

proc stitch_chains {count} {
    set groups {}
    foreach inst [[block] getInsts] {
        if {![is_scan_flop [$inst getMaster]]} continue
        set source [clock_source [[$inst findITerm CLK] getNet]]
        if {$source eq "NULL"} { error "scan flop [$inst getName] has no clock" }
        lassign [center $inst] x y
        dict lappend groups [$source getName] [list $x $y $inst]
    }

    # Groups west to east
    set ranked {}
    dict for {source cells} $groups {
        set sum 0
        foreach cell $cells { incr sum [lindex $cell 0] }
        lappend ranked [list [expr {$sum / [llength $cells]}] $source]
    }
    set cells {}
    set group_of {}
    foreach group [lsort -integer -index 0 $ranked] {
        set source [lindex $group 1]
        foreach cell [serpentine [dict get $groups $source] [dbu $::scan_column]] {
            lappend cells $cell
            dict set group_of [lindex $cell 2] $source
        }
    }

    set total [llength $cells]
    set lengths {}
    set crossings 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        set order [lrange $cells $first $last]

        set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [block] "scan_in\[$chain\]"]
            [[block] findBTerm "scan_in\[$chain\]"] connect $net
        }
        set previous {}
        foreach cell $order {
            set inst [lindex $cell 2]
            if {$previous ne {} && [dict get $group_of $previous] ne [dict get $group_of $inst]} { incr crossings }
            set previous $inst
            [$inst findITerm SI] connect $net
            set qn [$inst findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] "[$inst getName]_qn"]
                $qn connect $net
            }
        }

        # The output port leaves its tie-off for the chain's last flop
        set port [[block] findBTerm "scan_out\[$chain\]"]
        set old [$port getNet]
        $port disconnect
        $port connect $net
        sweep_dangling $old
        lappend lengths [llength $order]
    }
    stage_figure scan_clock_groups   [dict size $groups]
    stage_figure scan_group_crossings $crossings
    return $lengths
}

# Loads split by location into groups of up to fanout, a buffer for each group,
# level by level up to the port
proc split_groups {loads count} {
    if {$count <= 1} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set first [expr {$count / 2}]
    set cut [expr {[llength $sorted] * $first / $count}]
    concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
           [split_groups [lrange $sorted $cut end] [expr {$count - $first}]]
}

proc buffer_tree {net fanout} {
    set master [[ord::get_db] findMaster $::buffer_cell]
    set loads {}
    foreach iterm [$net getITerms] {
        lassign [center [$iterm getInst]] x y
        lappend loads [list $x $y $iterm]
    }
    set level 0
    set buffers 0
    set built {}
    while {[llength $loads] > $fanout} {
        set next {}
        set index 0
        foreach group [split_groups $loads [expr {([llength $loads] + $fanout - 1) / $fanout}]] {
            set name "[$net getName]_tree_${level}_$index"
            set buffer [odb::dbInst_create [block] $master ${name}_buffer]
            set branch [odb::dbNet_create [block] $name]
            set sx 0
            set sy 0
            foreach load $group {
                lassign $load x y iterm
                $iterm disconnect
                $iterm connect $branch
                incr sx $x
                incr sy $y
            }
            [$buffer findITerm Y] connect $branch
            [$buffer findITerm A] connect $net
            set bx [expr {$sx / [llength $group]}]
            set by [expr {$sy / [llength $group]}]
            $buffer setLocation $bx $by
            $buffer setPlacementStatus PLACED
            lappend built $buffer $branch
            lappend next [list $bx $by [$buffer findITerm A]]
            incr index
            incr buffers
        }
        set loads $next
        incr level
    }
    foreach object $built { $object setDoNotTouch 1 }
    return [list $buffers $level]
}

set lengths [stitch_chains [llength [lsearch -all -inline -glob [lmap bterm [[block] getBTerms] { $bterm getName }] {scan_in*}]]]
stage_figure scan_chains     [llength $lengths]
stage_figure scan_chain_min  [tcl::mathfunc::min {*}$lengths]
stage_figure scan_chain_max  [tcl::mathfunc::max {*}$lengths]

# The enable joins the flops only now, so that placement does not buffer it. Its tree
# is built here because repair leaves a port held by case analysis unbuffered.
foreach inst [[block] getInsts] {
    if {![is_scan_flop [$inst getMaster]]} continue
    set enable [$inst findITerm SE]
    if {[$enable getNet] eq "NULL"} { $enable connect $scan_en_net }
}
lassign [buffer_tree $scan_en_net 32] buffers levels
stage_figure scan_en_buffers $buffers
stage_figure scan_en_levels  $levels
global_connect

# =============================================================================
# Gate checks
# =============================================================================

set faults {}
if {[llength $sdc_misses]} { lappend faults "[llength $sdc_misses] constraint patterns match nothing" }

# Unconstrained endpoints
estimate_parasitics -placement
check_setup -unconstrained_endpoints -verbose > $stage_dir/unconstrained.rpt
set report [open $stage_dir/unconstrained.rpt]
set unconstrained [llength [regexp -all -inline -line {^\s+\S+.*$} [read $report]]]
close $report
stage_figure unconstrained_endpoints $unconstrained
if {$unconstrained} { lappend faults "$unconstrained unconstrained endpoints" }

# Macros: inside the core, on the grid, apart, fixed, upright or mirrored
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [[block] getCoreArea]
set boxes {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "macro $name is off the manufacturing grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} { lappend faults "macro $name is not fixed" }
    set master [$inst getMaster]
    set legal {R0}
    if {[$master getSymmetryX]} { lappend legal MX }
    if {[$master getSymmetryY]} { lappend legal MY }
    if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend legal R180 }
    if {[$master getSymmetryR90]} { lappend legal R90 R270 MXR90 MYR90 }
    if {[$inst getOrient] ni $legal} { lappend faults "macro $name is placed [$inst getOrient], which its view does not allow" }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend faults "macros $name and $other_name overlap"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Supplies: every supply pin on a net of its kind, and each grid joined
set unconnected 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $kind} { incr unconnected }
    }
}
stage_figure unconnected_supply_pins $unconnected
if {$unconnected} { lappend faults "$unconnected supply pins are unconnected" }

proc check_grids {mode} {
    set faults {}
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$mode -error_file $::stage_dir/grid_$net.rpt} message]} {
            lappend faults "supply $net: $message"
        }
    }
    return $faults
}

# Cells are not on their rails before legalization, so only the grid itself is checked here
lappend faults {*}[check_grids -floorplanning]

proc stop_on {faults} {
    foreach fault $faults { puts "fault: $fault" }
    if {[llength $faults]} {
        stage_save
        error "placement stopped on [llength $faults] faults"
    }
}
stop_on $faults

if {[info exists ::env(PLACE_UNTIL)] && $::env(PLACE_UNTIL) eq "global"} {
    stage_save
    write_verilog -remove_cells $tap_cell $stage_dir/$design.v
    stage_end
    exit
}

# =============================================================================
# Repair and legalization
# =============================================================================

repair_design
detailed_placement
check_placement -verbose -report_file_name $stage_dir/placement.rpt

stop_on [check_grids {}]

# =============================================================================
# Reports
# =============================================================================

report_span_density

set arrays_area 0.0
foreach inst [array_instances] {
    set box [$inst getBBox]
    set arrays_area [expr {$arrays_area + [um [$box dx]] * [um [$box dy]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
stage_figure utilization_pct [format %.1f [expr {100.0 * [std_cell_area [list $tap_cell]] / ($core_area - $arrays_area)}]]
stage_figure instances       [llength [[block] getInsts]]

# Spares
if {![report_spares]} { puts "warning: spares miss their coverage targets" }

# Timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 1 > $stage_dir/timing_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow > $stage_dir/limits_slow.rpt
stage_figure setup_slack_slow_ps [format %.1f [worst_slack -max -corner slow]]
stage_figure setup_tns_slow_ps   [format %.1f [total_negative_slack -max -corner slow]]

stage_save
write_verilog -remove_cells $tap_cell $stage_dir/$design.v

# Congestion, from a trial global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt
stage_end
