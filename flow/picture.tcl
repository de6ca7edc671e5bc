# =============================================================================
# picture.tcl : picture of the placed level
# =============================================================================

source flow/common.tcl
read_def $out/7_placed.def

# Cells and macros only: the supply straps would cover them.
save_image -resolution 0.25 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $out/7_placed.png
