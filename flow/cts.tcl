# -----------------------------------------------------------------------------
# cts.tcl  Clock tree, array clock taps and timing repair
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $flow_dir/spares.tcl
source $flow_dir/reports.tcl
source $flow_dir/clock_paths.tcl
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

stage_figure port_buffers [buffer_ports]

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
# the tree and the arrays' edge, 50 ps ahead of their registers. At 1 GHz the
# registers' tree is no deeper, so the D stepping takes SLVT gates and drives.
set array_clock_vt [expr {[info exists ::env(ARRAY_CLOCK_VT)] ? $::env(ARRAY_CLOCK_VT) : "L"}]
set gate_cell  [[ord::get_db] findMaster ICGx2_ASAP7_75t_$array_clock_vt]
set drive_cell [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$array_clock_vt]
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
# buffer's size tunes the arrival. The D stepping aims its own lead.
set array_lead     [expr {[info exists ::env(ARRAY_LEAD_PS)] ? $::env(ARRAY_LEAD_PS) : 50.0}]
set drive_buffers  [lmap size {x4f x5 x6f x8 x10 x12f x16f} { format BUF%s_ASAP7_75t_%s $size $array_clock_vt }]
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
# A net that already feeds three other gates is passed over, so that one trunk
# does not carry the arrays of several rows and slow their drivers.
set taps_per_source 3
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
proc tap_tune {gate drive target fast_limit sources} {
    set members [dict get $::gates $gate]
    lassign [center $gate] x y
    set input [$gate findITerm CLK]
    set best {}
    set aim [expr {$target - $::gate_delay}]
    set candidates [lrange [tap_candidates $sources $x $y $aim [dbu $::source_reach] $gate] 0 [expr {$::source_tries - 1}]]

    # A gate tapped already tries its own source first, and after the second
    # round keeps it, because a gate that changes nets moves every register
    # below both and the rounds would not settle
    set current [$input getNet]
    if {$current ne "NULL"} {
        set candidates [linsert [lsearch -all -inline -not -index 0 $candidates $current] 0 [list $current {}]]
        if {$::tap_round > 2} { set candidates [lrange $candidates 0 0] }
    }
    foreach candidate $candidates {
        set source [lindex $candidate 0]
        $input disconnect
        $input connect $source
        foreach cell $::drive_buffers {
            $drive swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set arrival [way_arrival $members slow]
            set miss [expr {abs($arrival - $target)}]
            if {[way_arrival $members fast] > $fast_limit} { set miss [expr {$miss + 100.0}] }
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

# =============================================================================
# Register gate corrections
# =============================================================================

# The tree builder balances through the register gates, and the fill stages'
# gates then sit on nets that part at the root. P1, P2, P3 and P4 get a trunk
# buffer of their own on the root net, so that the stages share the tree down
# to their gates and CRPR credits the derate on that part. No array gate may
# tap the trunk, since a long tap would slow it.
set trunk_stages {P1 P2 P3 P4}
set trunk_cell   BUFx16f_ASAP7_75t_L
set register_gates {}
foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $gates $inst]} continue
    foreach {pattern stage} $clock_gate_stages {
        if {[string match $pattern [$inst getName]]} { dict set register_gates $stage $inst; break }
    }
}
foreach stage $trunk_stages {
    if {![dict exists $register_gates $stage]} { error "no clock gate for stage $stage" }
}
set root_buffer [lindex [clock_chain [[dict get $register_gates P2] findITerm CLK]] 0]
set trunk_buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $trunk_cell] register_trunk_buffer]
set trunk [odb::dbNet_create [block] register_trunk]
$trunk setSigType CLOCK
[$trunk_buffer findITerm A] connect [[$root_buffer findITerm Y] getNet]
[$trunk_buffer findITerm Y] connect $trunk
set sum_x 0
set sum_y 0
foreach stage $trunk_stages {
    set input [[dict get $register_gates $stage] findITerm CLK]
    $input disconnect
    $input connect $trunk
    lassign [center [dict get $register_gates $stage]] x y
    incr sum_x $x
    incr sum_y $y
}
$trunk_buffer setLocation [expr {$sum_x / [llength $trunk_stages]}] [expr {$sum_y / [llength $trunk_stages]}]
$trunk_buffer setPlacementStatus PLACED

# Nor may an array gate tap the root net, whose load moves every register
set sources [lsearch -all -inline -not -index 0 $sources [[$root_buffer findITerm Y] getNet]]

# Skew on purpose, in ps at SS against the mean arrival of an anchor stage's
# leaves. At 900 MHz P1 to P2 and P2 to P3 set the worst setup, while P0 to P1
# and P3 to P4 keep over 200 ps, so P1 is clocked earlier and P3 later than P2.
# The B stepping's PARERR capture reads F2 into a spare flip-flop on a free
# leaf, and F1 to F2 keeps over 200 ps, so F2 is clocked earlier than F3.
set register_offsets {
    P1 {P2 -14.0}
    P3 {P2  18.0}
    F2 {F3 -10.0}
}
set register_anchors [lsort -unique [lmap {stage aim} $register_offsets { lindex $aim 0 }]]
set register_tolerance 2.0
set register_gate_cells {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}
set register_root_cells {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set register_delay_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_L}

# Leaves of each gate and the registers behind no corrected gate
set gate_leaves {}
set reference_pins {}
foreach pin [register_clock_pins] {
    set inst [[block] findInst [file dirname [get_full_name $pin]]]
    set owner {}
    foreach member [clock_chain [$inst findITerm CLK]] {
        foreach stage [list {*}$register_anchors {*}[dict keys $register_offsets]] {
            if {$member eq [dict get $register_gates $stage]} { set owner $stage }
        }
    }
    if {$owner eq {}} { lappend reference_pins $pin } else { dict lappend gate_leaves $owner $pin }
}

# The buffer that the gate drives, and a delay buffer on the gate's input for
# a gate that moves later
set register_roots {}
set register_delays {}
dict for {stage aim} $register_offsets {
    set offset [lindex $aim 1]
    set gate [dict get $register_gates $stage]
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        error "gate [$gate getName] does not drive one clock buffer"
    }
    dict set register_roots $stage [lindex $loads 0]
    if {$offset <= 0} continue
    set delay [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $register_delay_cells 0]] \
        register_gate_[string tolower $stage]_delay]
    set net [odb::dbNet_create [block] register_gate_[string tolower $stage]_clock]
    $net setSigType CLOCK
    set input [$gate findITerm CLK]
    [$delay findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $net
    [$delay findITerm Y] connect $net
    set origin [$gate getLocation]
    $delay setLocation [lindex $origin 0] [lindex $origin 1]
    $delay setPlacementStatus PLACED
    dict set register_delays $stage $delay
}
estimate_parasitics -placement

# Every size of gate, gate-driven buffer and delay buffer that applies is
# tried, and the one nearest the target kept
proc register_tune {stage target} {
    set gate [dict get $::register_gates $stage]
    set root [dict get $::register_roots $stage]
    set delay [expr {[dict exists $::register_delays $stage] ? [dict get $::register_delays $stage] : {}}]
    set delay_cells [expr {$delay eq {} ? {{}} : $::register_delay_cells}]
    set root_cells [expr {$delay eq {} ? $::register_root_cells : [list [[$root getMaster] getName]]}]
    set leaves [dict get $::gate_leaves $stage]
    set best {}
    foreach delay_cell $delay_cells {
        foreach gate_cell $::register_gate_cells {
            foreach root_cell $root_cells {
                $gate swapMaster [[ord::get_db] findMaster $gate_cell]
                $root swapMaster [[ord::get_db] findMaster $root_cell]
                if {$delay ne {}} { $delay swapMaster [[ord::get_db] findMaster $delay_cell] }
                set arrival [mean_arrival $leaves slow]
                set miss [expr {abs($arrival - $target)}]
                if {$best eq {} || $miss < [lindex $best 0]} {
                    set best [list $miss $gate_cell $root_cell $delay_cell $arrival]
                }
                if {$miss <= $::register_tolerance} break
            }
            if {[lindex $best 0] <= $::register_tolerance} break
        }
        if {[lindex $best 0] <= $::register_tolerance} break
    }
    lassign $best miss gate_cell root_cell delay_cell arrival
    $gate swapMaster [[ord::get_db] findMaster $gate_cell]
    $root swapMaster [[ord::get_db] findMaster $root_cell]
    if {$delay ne {}} { $delay swapMaster [[ord::get_db] findMaster $delay_cell] }
    return $best
}

proc register_targets {} {
    set targets {}
    dict for {stage aim} $::register_offsets {
        lassign $aim anchor offset
        dict set targets $stage [expr {[mean_arrival [dict get $::gate_leaves $anchor] slow] + $offset}]
    }
    return $targets
}

set register_fits {}
dict for {stage target} [register_targets] {
    dict set register_fits $stage [list $target [register_tune $stage $target]]
}

# =============================================================================
# Array taps and register gates together
# =============================================================================

# Lead of each array over its drivers at one corner
proc array_leads {arrays corner} {
    lmap inst $arrays {
        expr {[mean_arrival [array_drivers $inst] $corner] - [clock_arrival [get_pins [$inst getName]/clk] $corner]}
    }
}

# Each gate is held to its lead at SS and kept above release 1.2's least lead
# at FF, which the slow corner alone does not ensure. The D stepping's SLVT
# gates and drives gain less at FF than at SS, so it sets a floor of its own
# and its hold buffers on the array inputs are counted against the base's.
set fast_lead_floor [expr {[info exists ::env(ARRAY_FAST_LEAD_FLOOR)] ? $::env(ARRAY_FAST_LEAD_FLOOR) : 23.7}]
set fast_lead_guard 1.0
proc tap_targets {gate} {
    set drivers [array_drivers [lindex [dict get $::gates $gate] 0]]
    list [expr {[mean_arrival $drivers slow] - $::array_lead}] \
         [expr {[mean_arrival $drivers fast] - $::fast_lead_floor - $::fast_lead_guard}] [llength $drivers]
}

set taps {}
dict for {gate members} $gates {
    lassign [tap_targets $gate] target fast_limit count
    dict set taps $gate [list $target $count [tap_tune $gate [dict get $drives $gate] $target $fast_limit $sources]]
}

# Gates that share a source move each other, gates on the upper nets load them
# and move the registers, and the register gates move the arrays' drivers, so
# every target is taken again and the gates off target are tuned again. The
# pass stops where it ends with an array's lead at FF below release 1.2's
# least, since a round that still tunes gates is no state of the tree.
set tap_rounds 6
set tap_round  0
for {set round 1} {$round <= $tap_rounds} {incr round} {
    set tap_round $round
    estimate_parasitics -placement
    set misses 0
    dict for {stage target} [register_targets] {
        set leaves [dict get $gate_leaves $stage]
        if {abs([mean_arrival $leaves slow] - $target) <= $register_tolerance} continue
        incr misses
        dict set register_fits $stage [list $target [register_tune $stage $target]]
    }
    dict for {gate tap} $taps {
        lassign [tap_targets $gate] target fast_limit count
        dict set taps $gate [lreplace $tap 0 1 $target $count]
        set members [dict get $gates $gate]
        if {abs([way_arrival $members slow] - $target) <= $lead_tolerance
            && [way_arrival $members fast] <= $fast_limit} continue
        incr misses
        dict set taps $gate [list $target $count [tap_tune $gate [dict get $drives $gate] $target $fast_limit $sources]]
    }
    stage_figure tap_misses_round_$round $misses
    estimate_parasitics -placement
    set fits {}
    dict for {stage target} [register_targets] {
        lappend fits [format "%s %.1f/%.1f" $stage [mean_arrival [dict get $gate_leaves $stage] slow] $target]
    }
    stage_figure register_arrivals_round_$round [join $fits ", "]
    set slow_leads [array_leads $arrays slow]
    set fast_leads [array_leads $arrays fast]
    foreach corner {slow fast} leads [list $slow_leads $fast_leads] {
        stage_figure array_lead_${corner}_round_$round [format "%.1f to %.1f" \
            [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    }
    if {(!$misses || $round == $tap_rounds) && [tcl::mathfunc::min {*}$fast_leads] < $fast_lead_floor} {
        set report [open $stage_dir/array_leads_failed.rpt w]
        foreach inst $arrays slow $slow_leads fast $fast_leads {
            puts $report [format "%-40s slow %6.1f fast %6.1f" [$inst getName] $slow $fast]
        }
        close $report
        stage_save
        error [format "round %d: an array's lead at FF is %.1f ps, below %.1f ps" $round \
            [tcl::mathfunc::min {*}$fast_leads] $fast_lead_floor]
    }
    if {!$misses} break
}
estimate_parasitics -placement

set report [open $stage_dir/register_gates.rpt w]
puts $report [format "%-6s %8s %8s %8s  %-20s %-20s %s" stage offset target arrival gate root delay]
$trunk_buffer setDoNotTouch 1
set targets [register_targets]
dict for {stage aim} $register_offsets {
    set offset [lindex $aim 1]
    set gate [dict get $register_gates $stage]
    $gate setDoNotTouch 1
    [dict get $register_roots $stage] setDoNotTouch 1
    set delay_name -
    if {[dict exists $register_delays $stage]} {
        set delay [dict get $register_delays $stage]
        $delay setDoNotTouch 1
        set delay_name [[$delay getMaster] getName]
    }
    puts $report [format "%-6s %8.1f %8.1f %8.1f  %-20s %-20s %s" $stage $offset [dict get $targets $stage] \
        [mean_arrival [dict get $gate_leaves $stage] slow] [[$gate getMaster] getName] \
        [[[dict get $register_roots $stage] getMaster] getName] $delay_name]
}
foreach anchor $register_anchors {
    puts $report [format "%-6s %8s %8s %8.1f" $anchor - - [mean_arrival [dict get $gate_leaves $anchor] slow]]
}
puts $report [format "%-6s %8s %8s %8.1f" other - - [mean_arrival $reference_pins slow]]
close $report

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

# Launch and capture clocks of the worst setup paths, the gates' leaves and the
# slack between stages, to judge the tree before repair
foreach {group figures} [report_clock_paths slow 200 $stage_dir/clock_paths_tree.txt] {
    lassign $figures count worst nominal derated credit effective
    stage_figure tree_paths_$group [format "%d worst %.1f nominal %s derated %s crpr %s effective %s" $count $worst \
        [format_value $nominal] [format_value $derated] [format_value $credit] [format_value $effective]]
}
report_gate_leaves slow $stage_dir/gate_leaves_tree.txt
report_stage_pairs slow setup $stage_dir/pairs_setup_tree.txt
report_stage_pairs fast hold $stage_dir/pairs_hold_tree.txt

# Repair stops once a path clears its margin, and on the balanced tree the
# calculator paths start 15 to 20 ps nearer to it, so a 10 ps margin would
# trade the tree's gain for smaller logic. A 50 ps margin keeps the gain
# through routing at about release 1.2's area.
set setup_margin 50
set hold_margin  10

# Direct copies from P1 to P2 and from P2 to P3 that lose the skew that held
# them, with their hold before repair. One hold buffer adds about 13.3 ps at
# FF, the mean over release 1.2's copies, and by that count release 1.2's tree
# needed 121 buffers on the copies. Hold repair may use release 1.2's 989
# buffers and the copies' growth over that.
set copy_buffer_delay 13.3
set copy_buffers 0
foreach {pair figures} [report_stage_copies fast {P1 P2 P2 P3} 30.0 $hold_margin $copy_buffer_delay \
                            $stage_dir/copies_hold_tree.txt] {
    lassign $figures count under worst deficit buffers
    stage_figure tree_copies_[join $pair _] [format "%d under 30 ps, %d under margin short by %.1f ps, %d buffers, worst %s" \
        $count $under $deficit $buffers [format_value $worst]]
    incr copy_buffers $buffers
}
set hold_buffer_budget [expr {989 + max(0, $copy_buffers - 121)}]
stage_figure hold_buffer_budget $hold_buffer_budget

# =============================================================================
# Repair
# =============================================================================

repair_timing -setup -setup_margin $setup_margin
if {[restore_port_buffers]} { stage_figure port_buffers_restored [buffer_ports _repaired] }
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
if {$total > $hold_buffer_budget} {
    error "hold repair added $total buffers, over the budget of $hold_buffer_budget"
}

stage_save
write_verilog -remove_cells $tap_cell $stage_dir/$design.v
stage_end
