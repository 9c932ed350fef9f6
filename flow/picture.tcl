# ===========================================================================
# picture.tcl : pictures of the placed design
# ===========================================================================

set picture_stem [file rootname $::env(PICTURE_DEF)]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# Cell density, without taps and the grid
save_image -width 800 \
    -display_option {Instances/Physical/* false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list "Heat Maps/Placement Density" true] \
    $picture_stem.png

# Congestion estimate from pin and wire density
save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] \
    ${picture_stem}_congestion.png
