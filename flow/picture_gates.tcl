# ===========================================================================
# picture_gates.tcl : routed design over the whole die, for gate marks
# ===========================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# The die fills the picture exactly, so that mark_gates.py can map die
# coordinates to pixels.
set die [[ord::get_db_block] getDieArea]
set scale [expr {[[ord::get_db] getDbuPerMicron] * 1.0}]
save_image -width $::env(PICTURE_WIDTH) \
    -area [list [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] \
                [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]] \
    -display_option {Instances/Physical/* false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    $::env(PICTURE_FILE)
