# -----------------------------------------------------------------------------
# floorplan_turned.tcl  Outline, turned array field, pins and rows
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
if {![$array_master getSymmetryR90]} { error "$array_cell may not be turned" }

# Turned, an array is as wide as it was high
set array_w    [um [$array_master getHeight]]
set array_h    [um [$array_master getWidth]]
set array_area [expr {16 * $array_w * $array_h}]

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
# Array field
# =============================================================================

# Two columns of eight turned arrays, ways 0 to 3 in the west column and 4 to 7 in
# the east one. The two arrays of a way face each other across a channel, the even
# array above with its pins down and the odd one below with its pins up, so that
# both share the way's address and enables. Pairs stand back to back.
set pair_h    [expr {2 * $array_h}]
# Each pair loses up to two M4 pitches to the pin alignment below
set channel_h [expr {($core_h - 4 * $pair_h) / 4 - 0.1}]
if {$channel_h < 2.0} { error [format "channels of %.2f um leave no rows" $channel_h] }

# The arrays' M4 supply rails run upright once turned. The M5 straps repeat every
# seven rail pitches, so each array stands where its rails lie under the straps of
# the same supply, and its pins then also lie on M5 tracks.
set rail_centers {}
foreach mpin [[$array_master findMTerm VDD] getMPins] {
    foreach shape [$mpin getGeometry] {
        lappend rail_centers [expr {[um [$shape yMin]] / 2 + [um [$shape yMax]] / 2}]
    }
}
set rail_centers [lsort -real $rail_centers]
set rail_pitch   [expr {[lindex $rail_centers 1] - [lindex $rail_centers 0]}]
set rail_phase   [expr {fmod($array_w - [lindex $rail_centers 0], $rail_pitch)}]
set strap_offset 0.3
set strap_width  0.12
set column_gap   1.5
set column_pitch [expr {$rail_pitch * ceil(($array_w + $column_gap) / $rail_pitch)}]
set field_w      [expr {$column_pitch + $array_w}]

# Band widths in proportion to the cells of each band; the channels hold their own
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
set scale         [expr {$cell_area / $named_area}]
set channel_cells [expr {[dict get $band_area channel] * $scale}]
set east_cells    [expr {[dict get $band_area east] * $scale}]
set west_cells    [expr {$cell_area - $channel_cells - $east_cells}]

set rows_w [expr {$core_w - $field_w}]
set east_w [expr {$site_width * ceil($rows_w * $east_cells / ($west_cells + $east_cells) / $site_width)}]
set west_w [expr {$rows_w - $east_w}]

# Column x on the rail grid, counted from the first VDD strap
set first_vdd [expr {$core_margin + $strap_offset + $strap_width / 2}]
set x_min [expr {$core_margin + $west_w}]
set x0 [expr {$first_vdd - $rail_phase + $rail_pitch * ceil(($x_min - $first_vdd + $rail_phase) / $rail_pitch)}]
set column_x [list $x0 [expr {$x0 + $column_pitch}]]
set west_w [expr {$x0 - $core_margin}]
set east_w [expr {$core_w - $west_w - $field_w}]
if {$east_w < 1.0} { error [format "the east band is %.2f um wide" $east_w] }

stage_figure west_band_um        [format %.3f $west_w]
stage_figure field_width_um      [format %.3f $field_w]
stage_figure east_band_um        [format %.3f $east_w]
stage_figure channel_height_um   [format %.3f $channel_h]
stage_figure west_cells_um2      [format %.1f $west_cells]
stage_figure channel_cells_um2   [format %.1f $channel_cells]
stage_figure east_cells_um2      [format %.1f $east_cells]

# Pins down is R90 (even array, north of its channel); pins up is MYR90 (odd array).
# A turned array cannot be snapped by place_macro, so each is set where its pins lie
# on M4 tracks: the router reaches no pin between them.
set m4_pitch  0.048
set m4_offset 0.012
set pin_w     [um [[[$array_master findMTerm clk] getBBox] dx]]
proc on_track {y pin_offset} {
    set phase [expr {$::m4_offset - $pin_offset - $::pin_w / 2}]
    expr {$phase + $::m4_pitch * ceil(($y - $phase) / $::m4_pitch - 1e-9)}
}

set array_y {}
set y $core_margin
for {set level 0} {$level < 4} {incr level} {
    set y [on_track $y [expr {$array_h - $pin_w}]]
    dict set array_y o $level $y
    set y [on_track [expr {$y + $array_h + $channel_h}] 0]
    dict set array_y e $level $y
    set y [expr {$y + $array_h}]
}
if {$y > $core_margin + $core_h + 1e-6} { error [format "the array field ends at %.3f um, above the core" $y] }

foreach inst $arrays {
    lassign [array_slot $inst] side way
    set column [expr {$way / 4}]
    set level  [expr {3 - $way % 4}]
    set x [lindex $column_x $column]
    set y [dict get $array_y $side $level]
    set orient [expr {$side eq "e" ? "R90" : "MYR90"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# Every array must face its channel, with the read data at the east end
foreach inst $arrays {
    lassign [array_slot $inst] side way
    set box   [$inst getBBox]
    set clock [[$inst findITerm clk] getBBox]
    set read  [[$inst findITerm {rd_out[0]}] getBBox]
    set down  [expr {[$clock yMin] == [$box yMin]}]
    set up    [expr {[$clock yMax] == [$box yMax]}]
    if {($side eq "e" && !$down) || ($side eq "o" && !$up) || [$read xMin] < [$clock xMin]} {
        error "array [$inst getName] ([$inst getOrient]) does not face its channel"
    }
    puts [format "array %-40s %-6s %8.3f %8.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# =============================================================================
# Rows and taps
# =============================================================================

# Pins are reached from M5 above them, so the keep-out at the pin edges is two rows
set halo_side 0.216
set halo_y    0.54
cut_rows -halo_width_x $halo_side -halo_width_y $halo_y -row_min_width 0

# Rows left between the columns are too short to use
set gap_x0 [dbu [expr {[lindex $column_x 0] + $array_w}]]
set gap_x1 [dbu [lindex $column_x 1]]
foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $gap_x0 && [$box xMax] <= $gap_x1} { odb::dbRow_destroy $row }
}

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
