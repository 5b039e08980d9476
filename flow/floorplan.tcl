# -----------------------------------------------------------------------------
# floorplan.tcl  Outline, arrays in three rows, pins and rows
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
stage_begin floorplan

read_lefs
read_verilog $::env(NETLIST)
link_design $design

# =============================================================================
# Outline
# =============================================================================

set target_util 0.53
set core_margin 2.16
set row_height  0.27
set site_width  0.054

set arrays [array_instances]
if {[llength $arrays] != 16} {
    error "expected 16 arrays of $array_cell, found [llength $arrays]"
}
set array_master [[lindex $arrays 0] getMaster]
set array_w      [um [$array_master getWidth]]
set array_h      [um [$array_master getHeight]]
set array_area   [expr {16 * $array_w * $array_h}]

# Cell area of the scan netlist: every flop counted at its scan twin's size
proc scan_area {master} {
    if {[is_flop $master] && ![is_scan_flop $master]} {
        set twin [scan_twin [$master getName]]
        if {$twin eq {}} { error "flop master [$master getName] has no scan twin" }
        set master [[ord::get_db] findMaster [lindex $twin 0]]
    }
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

set cell_area 0.0
set flop_count 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    if {[is_flop $master] && ![is_scan_flop $master]} { incr flop_count }
    set cell_area [expr {$cell_area + [scan_area $master]}]
}

# The outline is frozen at release 1.1 (2,190 sites by 570 rows), because chip
# integration holds its LEF. At a frozen outline the test is the utilization
# itself, cells over the core outside the arrays, since a refit of a new 1.3:1
# outline rounds to whole sites and rows and would stop a netlist that still
# fits. A netlist over the target stops here.
set core_sites 2190
set core_rows  570
set core_w     [expr {$site_width * $core_sites}]
set core_h     [expr {$row_height * $core_rows}]
set free_area  [expr {$core_w * $core_h - $array_area}]
set start_util [expr {$cell_area / $free_area}]
stage_figure start_utilization_pct [format %.2f [expr {100 * $start_util}]]
stage_figure cell_area_limit_um2   [format %.1f [expr {$target_util * $free_area}]]
if {$start_util > $target_util} {
    error [format "the netlist takes %.1f um2, %.2f%% of the %.1f um2 outside the arrays, over the %.0f%% target" \
        $cell_area [expr {100 * $start_util}] $free_area [expr {100 * $target_util}]]
}

set die_w [expr {$core_w + 2 * $core_margin}]
set die_h [expr {$core_h + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]]
source $platform_dir/openRoad/make_tracks.tcl

stage_figure scan_flops          $flop_count
stage_figure cell_area_um2       [format %.1f $cell_area]
stage_figure array_area_um2      [format %.1f $array_area]
stage_figure core_area_um2       [format %.1f [expr {$core_w * $core_h}]]
stage_figure core_width_um       [format %.3f $core_w]
stage_figure core_height_um      [format %.3f $core_h]
stage_figure die_width_um        [format %.3f $die_w]
stage_figure die_height_um       [format %.3f $die_h]
stage_figure die_area_um2        [format %.1f [expr {$die_w * $die_h}]]
stage_figure aspect              [format %.2f [expr {$core_h / $core_w}]]

# =============================================================================
# Field
# =============================================================================

# Slot of each way as pair of columns (west to east) and row (south to north).
# Pair 0 leaves its middle row empty, so that the fill logic gets a pocket
# beside the west pins that joins both bands between the rows.
set way_slots {
    0 {0 2}  1 {0 0}
    2 {1 2}  3 {1 0}  4 {1 1}
    5 {2 2}  6 {2 1}  7 {2 0}
}
set pairs 3

# Keep-outs: wide at the arrays' pin edges, narrow at the others
set halo_pin  1.08
set halo_side 0.216
set halo_y    0.54

# Room at every facing pair for about five hold buffers on each array input
set array_inputs 0
foreach mterm [$array_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr array_inputs }
}
set hold_buffer   [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set array_reserve [expr {$array_inputs * 5 * [um [$hold_buffer getWidth]] * [um [$hold_buffer getHeight]]}]

# Cells by unit, from their instance paths
set unit_area {}
set named_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    if {![regexp {^\\?(u_[a-z_]+)[./]} [$inst getName] -> unit]} continue
    set area [scan_area $master]
    dict set unit_area $unit [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] + $area : $area}]
    set named_area [expr {$named_area + $area}]
}
if {![dict exists $unit_area u_array_bank]} { error "no cell names its unit, so the field cannot be sized" }

# The address and enable logic of a way sits between its two arrays
set slot_cells [expr {[dict get $unit_area u_array_bank] * $cell_area / $named_area / 8 + 2 * $array_reserve}]

# Every part of the field starts at the mean density outside the arrays, hold
# reserve included
set field_density [expr {($cell_area + 16 * $array_reserve) / ($core_w * $core_h - $array_area)}]
set channel_min [expr {$slot_cells / $field_density / $array_h + 2 * $halo_pin}]

# The columns of neighbouring pairs stand back to back and the outer columns at
# the core edges, so the width beside the arrays goes to the three channels.
# Bands along the long edges are left out, because rows narrower than a spare
# cluster leave the port registers there beyond the reach of spares.
set channel_w [expr {$site_width * floor(($core_w - 2 * $pairs * $array_w) / $pairs / $site_width)}]
if {$channel_w < $channel_min} {
    error [format "channels of %.2f um are narrower than the %.2f um their pins need" $channel_w $channel_min]
}

# Rows of arrays on a grid common to the cell rows and the M4 tracks. The field
# rests on the south edge of the core, and the band left at the north edge is
# thinner than one grid step. Where the middle row cannot be centred, the upper
# band gets the extra step. The length calculators spread from the pocket into
# both bands, and they lose more slack to a thin band than the resolver below
# gains from a wide one.
set stack_grid 2.16
set row_y [list $core_margin]
set top_y [expr {$core_margin + $stack_grid * floor(($core_h - $array_h) / $stack_grid)}]
lappend row_y [expr {$core_margin + $stack_grid * floor(($top_y - $core_margin) / 2 / $stack_grid)}] $top_y
set band_low  [expr {[lindex $row_y 1] - [lindex $row_y 0] - $array_h}]
set band_high [expr {[lindex $row_y 2] - [lindex $row_y 1] - $array_h}]
if {min($band_low, $band_high) < 2 * $halo_y + 4 * $row_height} {
    error [format "bands of %.2f and %.2f um leave too few rows between the arrays" $band_low $band_high]
}

stage_figure field_density_pct   [format %.1f [expr {100.0 * $field_density}]]
stage_figure channel_um          [format %.3f $channel_w]
stage_figure channel_min_um      [format %.3f $channel_min]
stage_figure east_gap_um         [format %.3f [expr {$core_w - 2 * $pairs * $array_w - $pairs * $channel_w}]]
stage_figure band_low_um         [format %.3f $band_low]
stage_figure band_high_um        [format %.3f $band_high]
stage_figure band_north_um       [format %.3f [expr {$core_margin + $core_h - $top_y - $array_h}]]
stage_figure slot_cells_um2      [format %.1f $slot_cells]

# =============================================================================
# Arrays
# =============================================================================

# Each pair: the even array of a way mirrored, the channel, the odd array upright
foreach inst $arrays {
    lassign [array_slot $inst] side way
    lassign [dict get $way_slots $way] pair level
    set x [expr {$core_margin + $pair * (2 * $array_w + $channel_w)}]
    if {$side eq "o"} { set x [expr {$x + $array_w + $channel_w}] }
    set y [lindex $row_y $level]

    # The arrays' pins are on their west edge, so the even array is mirrored to face the channel
    set orient [expr {$side eq "e" ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

foreach inst $arrays {
    set box [$inst getBBox]
    puts [format "array %-40s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# =============================================================================
# Rows and taps
# =============================================================================

# Rows are cut at the narrow keep-out, then shortened where they face an array's pins
cut_rows -halo_width_x $halo_side -halo_width_y $halo_y -row_min_width 0

# Rows within the vertical keep-out above and below an array are shortened too,
# since their ends would otherwise stand in front of its pins
set reach [dbu $halo_pin]
set above [dbu $halo_y]
foreach row [[block] getRows] {
    set box [$row getBBox]
    set x0  [$box xMin]
    set x1  [$box xMax]
    foreach inst $arrays {
        set array [$inst getBBox]
        if {[$box yMax] <= [$array yMin] - $above || [$box yMin] >= [$array yMax] + $above} continue
        if {[$inst getOrient] eq "MY" && $x0 >= [$array xMax] && $x0 < [$array xMax] + $reach} {
            set x0 [expr {[$array xMax] + $reach}]
        }
        if {[$inst getOrient] eq "R0" && $x1 <= [$array xMin] && $x1 > [$array xMin] - $reach} {
            set x1 [expr {[$array xMin] - $reach}]
        }
    }
    if {$x0 == [$box xMin] && $x1 == [$box xMax]} continue
    set site    [$row getSite]
    set spacing [$row getSpacing]
    set first   [expr {[$box xMin] + ($x0 - [$box xMin] + $spacing - 1) / $spacing * $spacing}]
    set count   [expr {($x1 - $first) / $spacing}]
    set name    [$row getName]
    set orient  [$row getOrient]
    set y       [$box yMin]
    odb::dbRow_destroy $row
    if {$count > 0} { odb::dbRow_create [block] $name $site $first $y $orient HORIZONTAL $count $spacing }
}

# Rows beside the arrays are kept however short; the taps cover them
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_side -halo_width_y $halo_y -row_min_width 0

set row_area 0.0
foreach row [[block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set tap_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tap_cell} { set tap_area [expr {$tap_area + [um [$master getWidth]] * [um [$master getHeight]]}] }
}
stage_figure rows            [llength [[block] getRows]]
stage_figure row_area_um2    [format %.1f $row_area]
stage_figure row_density_pct [format %.1f [expr {100.0 * $cell_area / ($row_area - $tap_area)}]]
stage_figure tap_cells     [llength [lsearch -all [lmap inst [[block] getInsts] { [$inst getMaster] getName }] $tap_cell]]

# =============================================================================
# Pins
# =============================================================================

proc bus_bits {name} {
    set bits {}
    foreach bterm [[block] getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} { return [list $port] }
        if {[regexp [format {^%s\[(\d+)\]$} $name] $port -> index]} { lappend bits [list $index $port] }
    }
    if {$bits eq {}} { error "no port of bus $name" }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc bytes_of {buses first last} {
    set pins {}
    for {set byte $first} {$byte <= $last} {incr byte} {
        foreach bus $buses { lappend pins [lindex [bus_bits $bus] $byte] }
    }
    return $pins
}

proc byte_range {bus first last} {
    lrange [bus_bits $bus] [expr {8 * $first}] [expr {8 * $last + 7}]
}

# West, north to south: fill channel in byte order with the clock and reset in the middle,
# then the configuration response and the fetch request
set fill_control {}
foreach bus {fill_valid fill_ready fill_cfg fill_beat fill_seq fill_set fill_way fill_entry} {
    lappend fill_control {*}[bus_bits $bus]
}
set west [concat $fill_control [byte_range fill_data 0 15] [bus_bits clk] [bus_bits rst_n] \
    [byte_range fill_data 16 31] [bus_bits rsp_valid] [bus_bits rsp_data] \
    [bus_bits fetch_valid] [bus_bits fetch_set] [bus_bits fetch_way] [bus_bits fetch_offset]]

# East, north to south: marks byte by byte, the starts and flags between the halves
set dec_flags {}
foreach bus {dec_valid dec_stale dec_parity_err dec_start_valid dec_start} {
    lappend dec_flags {*}[bus_bits $bus]
}
set east [concat [bytes_of {dec_begin dec_end dec_prefix} 0 15] $dec_flags [bytes_of {dec_begin dec_end dec_prefix} 16 31]]

# South, west to east: chain ports in pairs, the enable in the middle
set scan_in  [bus_bits scan_in]
set scan_out [bus_bits scan_out]
set south {}
for {set chain 0} {$chain < [llength $scan_in]} {incr chain} {
    if {$chain == [llength $scan_in] / 2} { lappend south {*}[bus_bits scan_en] }
    lappend south [lindex $scan_in $chain] [lindex $scan_out $chain]
}

set placed [concat $west $east $south]
foreach bterm [[block] getBTerms] {
    if {[$bterm getName] ni $placed} { error "port [$bterm getName] has no side" }
}

proc spread_pins {pins layer edge} {
    set core [[block] getCoreArea]
    set die  [[block] getDieArea]
    set count [llength $pins]
    if {$edge eq "south"} {
        set start [um [$core xMin]]
        set pitch [expr {[um [$core dx]] / $count}]
    } else {
        set start [um [$core yMax]]
        set pitch [expr {-[um [$core dy]] / $count}]
    }
    set index 0
    foreach pin $pins {
        set along [expr {$start + ($index + 0.5) * $pitch}]
        switch $edge {
            west  { set location [list [um [$die xMin]] $along] }
            east  { set location [list [um [$die xMax]] $along] }
            south { set location [list $along [um [$die yMin]]] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Horizontal pins on M4 at the long edges, vertical ones on M5 at the south
spread_pins $west  M4 west
spread_pins $east  M4 east
spread_pins $south M5 south

stage_figure pins_west  [llength $west]
stage_figure pins_east  [llength $east]
stage_figure pins_south [llength $south]

# =============================================================================
# Summary
# =============================================================================

set free_area [expr {$core_w * $core_h - $array_area}]
stage_figure utilization_pct [format %.1f [expr {100.0 * $cell_area / $free_area}]]

stage_save
stage_end
