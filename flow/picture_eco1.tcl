# ===========================================================================
# picture_eco1.tcl : nets of the change over the layout
# ===========================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# The DEF holds only the nets that the change routed again, drawn over the
# macros without the cells
save_image -width 1200 \
    -display_option {Instances/StdCells/* false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
