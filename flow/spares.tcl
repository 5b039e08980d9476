# -----------------------------------------------------------------------------
# spares.tcl  Spare-cell clusters for the metal-only respin
# -----------------------------------------------------------------------------

# One cell of each type per cluster, with the inputs to be tied low
set spare_types {
    nand2 NAND2x2_ASAP7_75t_SL {A B}
    nor2  NOR2x2_ASAP7_75t_SL  {A B}
    inv   INVx3_ASAP7_75t_SL   {A}
    ao22  AO22x2_ASAP7_75t_SL  {A1 A2 B1 B2}
    xor2  XOR2x2_ASAP7_75t_SL  {A B}
    flop  SDFHx1_ASAP7_75t_L   {D}
}
set spare_share          0.03
set spare_reach          15.0
set spare_resolver_min   300
set spare_resolver_units {u_resolver u_mark_gen}

proc is_spare {inst} { string match spare_* [$inst getName] }

proc is_logic {inst} {
    set master [$inst getMaster]
    expr {[$master isCore] && ![is_spare $inst] && [$master getType] ne "CORE_WELLTAP"
          && ![string match TAPCELL* [$master getName]]}
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Unit of a cell, from its instance path
proc unit_of {inst} {
    if {[regexp {^\\?(u_[a-z_]+)[./]} [$inst getName] -> unit]} { return $unit }
    return {}
}

# Buckets of points for nearest-neighbour searches
proc bucket_key {x y size} { format %d,%d [expr {$x / $size}] [expr {$y / $size}] }

proc nearest {buckets x y size {reach 4}} {
    set best -1
    set bx [expr {$x / $size}]
    set by [expr {$y / $size}]
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
        for {set dy -$reach} {$dy <= $reach} {incr dy} {
            set key [format %d,%d [expr {$bx + $dx}] [expr {$by + $dy}]]
            if {![dict exists $buckets $key]} continue
            foreach {px py} [dict get $buckets $key] {
                set d [expr {hypot($px - $x, $py - $y)}]
                if {$best < 0 || $d < $best} { set best $d }
            }
        }
    }
    return $best
}

# Row pieces as {x0 y0 x1 y1 orient} in database units
proc row_boxes {} {
    lmap row [[block] getRows] {
        set box [$row getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]
    }
}

proc row_at {rows x y} {
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $row }
    }
    return {}
}

# A spare lies over the resolver or P5 with one of their cells within 2 um
proc over_resolver {resolver_buckets x y size} {
    set d [nearest $resolver_buckets $x $y $size 1]
    expr {$d >= 0 && $d <= [dbu 2.0]}
}

# =============================================================================
# Insertion
# =============================================================================

# Columns of clusters in every stretch of rows from west to east, one column in a
# stretch narrower than the pitch
proc spare_points {rows logic pitch reach size} {
    set core [[block] getCoreArea]
    set spans {}
    foreach row $rows { lappend spans [lrange $row 0 0] [lrange $row 2 2] }
    set stretches {}
    foreach {x0 x1} [lsort -integer -stride 2 -index 0 $spans] {
        if {[llength $stretches] && $x0 <= [lindex $stretches end]} {
            lset stretches end [expr {max($x1, [lindex $stretches end])}]
        } else {
            lappend stretches $x0 $x1
        }
    }
    set points {}
    foreach {x0 x1} $stretches {
        set columns [expr {max(1, round(double($x1 - $x0) / $pitch))}]
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x0 + int(($column + 0.5) * ($x1 - $x0) / $columns)}]
            for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
                if {[row_at $rows $x $y] ne {}} { lappend points $x $y }
            }
        }
    }
    set buckets {}
    foreach {x y} $points { dict lappend buckets [bucket_key $x $y $size] $x $y }
    foreach inst $logic {
        lassign [center $inst] x y
        set d [nearest $buckets $x $y $size 1]
        if {$d < 0 || $d > $reach} {
            lappend points $x $y
            dict lappend buckets [bucket_key $x $y $size] $x $y
        }
    }
    return [list $points $buckets]
}

# The row piece nearest to a point
proc row_near {rows x y} {
    set best {}
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        set dx [expr {$x < $x0 ? $x0 - $x : ($x >= $x1 ? $x - $x1 + 1 : 0)}]
        set dy [expr {$y < $y0 ? $y0 - $y : ($y >= $y1 ? $y - $y1 + 1 : 0)}]
        set d [expr {$dx + $dy}]
        if {$best eq {} || $d < [lindex $best 0]} { set best [list $d $row] }
    }
    return [lindex $best 1]
}

proc insert_spares {} {
    set db   [ord::get_db]
    set site [dbu 0.054]

    set logic {}
    set resolver_cells {}
    foreach inst [[block] getInsts] {
        if {![is_logic $inst]} continue
        lappend logic $inst
        if {[unit_of $inst] in $::spare_resolver_units} { lappend resolver_cells $inst }
    }
    set types [expr {[llength $::spare_types] / 3}]
    set wanted [expr {int(ceil($::spare_share * [llength $logic] / $types))}]
    set width 0
    foreach {kind master_name inputs} $::spare_types { incr width [[$db findMaster $master_name] getWidth] }
    incr width [[$db findMaster $::tie_lo_cell] getWidth]

    # Clusters are 3.5 um long and legalization moves them, so the lattice aims 7 um short
    set reach [dbu [expr {$::spare_reach - 7.0}]]

    # A lattice over the rows, with a cluster of its own for logic out of its reach
    # (as in the narrow channels); the pitch is set for the wanted count
    set rows [row_boxes]
    set size [dbu $::spare_reach]
    set row_area 0.0
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        set row_area [expr {$row_area + double($x1 - $x0) * ($y1 - $y0)}]
    }
    # The count does not fall steadily with the pitch, so pitches are tried over a range
    set best {}
    set nominal [expr {sqrt($row_area / $wanted)}]
    for {set step 0} {$step <= 16} {incr step} {
        set pitch [expr {int($nominal * (0.5 + $step / 16.0))}]
        set found [spare_points $rows $logic $pitch $reach $size]
        set miss [expr {abs([llength [lindex $found 0]] / 2 - $wanted)}]
        if {$best eq {} || $miss < [lindex $best 0]} { set best [list $miss $pitch {*}$found] }
    }
    lassign $best miss pitch points buckets

    # Extra clusters over the resolver and P5 until enough lie there, 15% more than
    # needed because legalization moves some cells of a cluster away
    set resolver_buckets {}
    foreach inst $resolver_cells {
        lassign [center $inst] x y
        dict lappend resolver_buckets [bucket_key $x $y $size] $x $y
    }
    set over 0
    foreach {x y} $points { incr over [over_resolver $resolver_buckets $x $y $size] }
    set step [expr {max(1, [llength $resolver_cells] / 400)}]
    for {set i 0} {$over * $types < 1.15 * $::spare_resolver_min && $i < [llength $resolver_cells]} {incr i $step} {
        lassign [center [lindex $resolver_cells $i]] x y
        set d [nearest $buckets $x $y $size 1]
        if {$d >= 0 && $d < $pitch / 3} continue
        lappend points $x $y
        dict lappend buckets [bucket_key $x $y $size] $x $y
        incr over
    }

    # Cells side by side in the row under each point, inputs on one tie cell
    set clock_net  [[[block] findBTerm clk] getNet]
    set cluster 0
    foreach {x y} $points {
        lassign [row_near $rows $x $y] x0 y0 x1 y1 orient
        set x [expr {max($x0, min($x, $x1 - $width))}]
        set px [expr {$x0 + ($x - $x0) / $site * $site}]
        set name spare_$cluster
        set tie [odb::dbInst_create [block] [$db findMaster $::tie_lo_cell] ${name}_tie]
        set low [odb::dbNet_create [block] ${name}_low]
        [$tie findITerm L] connect $low
        set cells [list $tie]
        foreach {kind master_name inputs} $::spare_types {
            set inst [odb::dbInst_create [block] [$db findMaster $master_name] ${name}_$kind]
            foreach pin $inputs { [$inst findITerm $pin] connect $low }
            if {$kind eq "flop"} {
                [$inst findITerm CLK] connect $clock_net
            } else {
                $inst setDoNotTouch 1
            }
            lappend cells $inst
        }
        foreach inst $cells {
            $inst setLocation $px $y0
            $inst setOrient [expr {$orient eq "FS" || $orient eq "MX" ? "MX" : "R0"}]
            $inst setPlacementStatus PLACED
            set px [expr {$px + [[$inst getMaster] getWidth]}]
        }
        $tie setDoNotTouch 1
        incr cluster
    }
    puts "spares: $cluster clusters of $types cells over [llength $logic] logic cells, lattice pitch [format %.2f [um $pitch]] um"
    return $cluster
}

# =============================================================================
# Report
# =============================================================================

proc report_spares {} {
    set size [dbu $::spare_reach]
    set counts {}
    array set buckets {}
    set logic {}
    set resolver_buckets {}
    foreach inst [[block] getInsts] {
        if {[is_spare $inst]} {
            if {![regexp {^spare_\d+_(\w+)$} [$inst getName] -> kind] || $kind eq "tie"} continue
            dict incr counts $kind
            lassign [center $inst] x y
            dict lappend buckets($kind) [bucket_key $x $y $size] $x $y
        } elseif {[is_logic $inst]} {
            lappend logic $inst
            if {[unit_of $inst] in $::spare_resolver_units} {
                lassign [center $inst] x y
                dict lappend resolver_buckets [bucket_key $x $y $size] $x $y
            }
        }
    }

    # Worst distance from any logic cell to the nearest spare of each type
    set worst 0.0
    set beyond 0
    foreach inst $logic {
        lassign [center $inst] x y
        foreach kind [array names buckets] {
            set d [nearest $buckets($kind) $x $y $size 1]
            if {$d < 0 || $d > $size} { set d [nearest $buckets($kind) $x $y $size 4] }
            set worst [expr {max($worst, $d)}]
            if {$d > $size} { incr beyond }
        }
    }

    set over 0
    foreach inst [[block] getInsts] {
        if {![is_spare $inst] || [string match *_tie [$inst getName]]} continue
        lassign [center $inst] x y
        incr over [over_resolver $resolver_buckets $x $y $size]
    }

    set total [tcl::mathop::+ {*}[dict values $counts]]
    dict for {kind count} $counts { stage_figure spare_$kind $count }
    stage_figure spare_cells         $total
    stage_figure spare_share_pct     [format %.2f [expr {100.0 * $total / [llength $logic]}]]
    stage_figure spare_worst_um      [format %.2f [um $worst]]
    stage_figure spare_beyond_reach  $beyond
    stage_figure spare_over_resolver $over
    return [expr {$beyond == 0 && $over >= $::spare_resolver_min}]
}
