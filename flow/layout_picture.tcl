# -----------------------------------------------------------------------------
# layout_picture.tcl  Picture of the routed layout
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_lefs
read_def $::env(PICTURE_DEF)

# Signal and clock wires over the cells; the supply mesh would cover them
save_image -width 600 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Misc/Instances/Names} false} \
    $::env(PICTURE_PNG)
