# -----------------------------------------------------------------------------
# floorplan_picture.tcl  Arrays, cells and pins of the final layout
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_lefs
read_def $::env(PICTURE_DEF)

# Highlight groups
# The highlights need the viewer, so this script runs under -gui with the
# offscreen platform and -exit, which also ends the session on an error.
# Group 2 draws cyan and group 3 magenta.
set array_count [select -type Inst -name *.u_ram -highlight 2]
set length_count [select -type Inst -name u_length_unit* -highlight 3]
puts "floorplan picture: $array_count arrays, $length_count length unit cells"
if {$array_count == 0 || $length_count == 0} {
    error "floorplan picture: no arrays or no length unit cells in $::env(PICTURE_DEF)"
}

# Die with a margin for the pin markers
set block  [ord::get_db_block]
set die    [$block getDieArea]
set dbu    [expr {double([$block getDefUnits])}]
set margin 4.0
set area   [list [expr {[$die xMin] / $dbu - $margin}] [expr {[$die yMin] / $dbu - $margin}] \
                 [expr {[$die xMax] / $dbu + $margin}] [expr {[$die yMax] / $dbu + $margin}]]

# Wires and vias off, nets on
# The pin markers are drawn only for visible nets and only with the pin names
# control, so both stay on. No names are drawn at this width. The arrays'
# obstructions are hidden because they would cover the edge between two
# abutted arrays.
save_image -area $area -width 800 \
    -display_option {{Shape Types/Routing/*} false} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {{Misc/Instances/Names} false} \
    -display_option {{Misc/Instances/Blockages} false} \
    $::env(PICTURE_PNG)
