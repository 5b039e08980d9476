# -----------------------------------------------------------------------------
# congestion_picture.tcl  Routing congestion map of a placed DEF
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_lefs
read_def $::env(PICTURE_DEF)
set_routing_layers -signal $signal_layers -clock $clock_layers

# The map takes its data only from a route run after the viewer has started, so a
# small first picture starts it
save_image -width 100 $::env(PICTURE_PNG)
global_route -allow_congestion -congestion_report_file [file rootname $::env(PICTURE_PNG)].rpt
gui::set_heatmap Routing rebuild

save_image -width 1200 \
    -display_option {{Layers/*} false} \
    -display_option {{Nets/*} false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $::env(PICTURE_PNG)
