# -----------------------------------------------------------------------------
# floorplan.tcl  Outline, array field, pins and rows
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
set aspect      1.3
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
set cell_area 0.0
set flop_count 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    if {[is_flop $master] && ![is_scan_flop $master]} {
        set twin [scan_twin [$master getName]]
        if {$twin eq {}} { error "flop [$inst getName] ([$master getName]) has no scan twin" }
        set master [[ord::get_db] findMaster [lindex $twin 0]]
        incr flop_count
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set core_area [expr {$array_area + $cell_area / $target_util}]
set core_w    [expr {$site_width * ceil(sqrt($core_area / $aspect) / $site_width)}]
set core_h    [expr {$row_height * ceil($aspect * $core_w / $row_height)}]

# Four arrays must stack in a column; a core too short for them is made taller at
# the same area, and the aspect gives way
set stack_grid 2.16
# An array's lowest pin lies 0.048 um from its edge, closer than M4's wide-metal
# spacing to the obstruction of an array abutted below, so arrays stand one grid
# step apart
set stack_h [expr {4 * $array_h + 3 * $stack_grid}]
if {$core_h < $stack_h} {
    puts [format "note: the array stack needs %.2f um of height, not %.2f; the core is made taller" $stack_h $core_h]
    set core_h [expr {$row_height * ceil($stack_h / $row_height)}]
    set core_w [expr {$site_width * ceil($core_area / $core_h / $site_width)}]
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
stage_figure aspect              [format %.2f [expr {$core_h / $core_w}]]

# =============================================================================
# Bands
# =============================================================================

# Cells by unit, from their instance paths
set band_units {
    channel {u_write_buffer u_mark_gen u_array_bank}
    east    {u_fetch u_start_extract}
}
set named_area 0.0
set band_area  {channel 0.0 east 0.0}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set name [$inst getName]
    if {![regexp {^\\?(u_[a-z_]+)[./]} $name -> unit]} continue
    set named_area [expr {$named_area + $area}]
    dict for {band units} $band_units {
        if {$unit in $units} { dict set band_area $band [expr {[dict get $band_area $band] + $area}] }
    }
}
if {$named_area == 0.0} { error "no cell names its unit, so the bands cannot be sized" }

# Unnamed cells are shared out like the named ones
set scale [expr {$cell_area / $named_area}]
set channel_cells [expr {[dict get $band_area channel] * $scale / 2}]
set east_cells    [expr {[dict get $band_area east] * $scale}]
set west_cells    [expr {$cell_area - 2 * $channel_cells - $east_cells}]

# Room in each channel for about five hold buffers on every array input
set array_inputs 0
foreach mterm [$array_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr array_inputs }
}
set hold_buffer  [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set hold_reserve [expr {8 * $array_inputs * 5 * [um [$hold_buffer getWidth]] * [um [$hold_buffer getHeight]]}]

# Keep-outs: wide at the arrays' pin edges, narrow at the others
set halo_pin  1.08
set halo_side 0.216
set halo_y    0.54

# The row width beside the arrays and their keep-outs is shared in proportion to
# each band's cells, so that every band starts at the same density
set rows_w     [expr {$core_w - 4 * $array_w - 4 * $halo_pin - 2 * $halo_side}]
set band_cells [expr {$west_cells + 2 * ($channel_cells + $hold_reserve) + $east_cells}]
set channel_w  [expr {$site_width * ceil(($rows_w * ($channel_cells + $hold_reserve) / $band_cells + 2 * $halo_pin) / $site_width)}]
set east_w     [expr {$site_width * ceil(($rows_w * $east_cells / $band_cells + $halo_side) / $site_width)}]
set west_w     [expr {$core_w - 4 * $array_w - 2 * $channel_w - $east_w}]
if {$west_w < 2 * $halo_pin} { error "no room left for the west band" }

stage_figure west_band_um        [format %.3f $west_w]
stage_figure channel_um          [format %.3f $channel_w]
stage_figure east_band_um        [format %.3f $east_w]
stage_figure west_cells_um2      [format %.1f $west_cells]
stage_figure channel_cells_um2   [format %.1f $channel_cells]
stage_figure channel_reserve_um2 [format %.1f $hold_reserve]
stage_figure east_cells_um2      [format %.1f $east_cells]
stage_figure row_density_pct     [format %.1f [expr {100.0 * $band_cells / ($rows_w * $core_h)}]]

# =============================================================================
# Array field
# =============================================================================

# Columns west to east: E(0-3) mirrored, channel, O(0-3), E(4-7) mirrored, channel, O(4-7)
set x0 [expr {$core_margin + $west_w}]
set column_x [list \
    $x0 \
    [expr {$x0 + $array_w + $channel_w}] \
    [expr {$x0 + 2 * $array_w + $channel_w}] \
    [expr {$x0 + 3 * $array_w + 2 * $channel_w}]]

# Way 0 of each pair at the north; equal gaps, on a grid common to rows and M4 tracks
set gap [expr {$stack_grid * floor(($core_h - 4 * $array_h) / 3 / $stack_grid)}]
set spare_h [expr {$core_h - 4 * $array_h - 3 * $gap}]
set y_bottom [expr {$core_margin + $stack_grid * floor($spare_h / 2 / $stack_grid)}]

foreach inst $arrays {
    lassign [array_slot $inst] side way
    set pair   [expr {$way / 4}]
    set column [expr {2 * $pair + ($side eq "o")}]
    set level  [expr {3 - $way % 4}]
    set x [lindex $column_x $column]
    set y [expr {$y_bottom + $level * ($array_h + $gap)}]

    # The arrays' pins are on their west edge, so the west column is mirrored to face the channel
    set orient [expr {$side eq "e" ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

foreach inst $arrays {
    set box [$inst getBBox]
    puts [format "array %-40s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
stage_figure array_gap_um [format %.3f $gap]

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

stage_figure rows        [llength [[block] getRows]]
stage_figure tap_cells   [llength [lsearch -all [lmap inst [[block] getInsts] { [$inst getMaster] getName }] $tap_cell]]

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
