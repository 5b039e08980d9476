# -----------------------------------------------------------------------------
# picture.tcl  Placement picture of a stage's DEF
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_lefs
read_def $::env(PICTURE_DEF)

# Cells and arrays only: the supply mesh and the wires would cover them
save_image -width 1600 \
    -display_option {{Layers/*} false} \
    -display_option {{Nets/*} false} \
    $::env(PICTURE_PNG)
