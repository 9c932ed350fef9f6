# ===========================================================================
# handoff.tcl : abstract, netlist and spare cells of the final layout
# ===========================================================================

set handoff_dir $::env(HANDOFF_DIR)
set design $::env(DESIGN)

read_db $::env(FINAL_DB)

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# Signals fill met1 to met4 and the power straps cover met5, so every layer
# is blocked over the whole outline rather than shape by shape, which keeps
# the abstract small and leaves the chip nothing to route across the block.
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

write_verilog -remove_cells $::env(PHYSICAL_CELLS) $handoff_dir/$design.v

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# A region comes from the instance's own region, or else from a string
# property named region. The file is written with its header and count also
# when the layout has no spare cell.
set spares {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    set box [$inst getBBox]
    set line [format "%-40s %-32s %10.3f %10.3f" $name [[$inst getMaster] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    set region [$inst getRegion]
    set property [odb::dbStringProperty_find $inst region]
    if {$region ne "NULL"} {
        append line " [$region getName]"
    } elseif {$property ne "NULL"} {
        append line " [$property getValue]"
    }
    lappend spares [list $name $line]
}

set stream [open $handoff_dir/spare_cells.txt w]
puts $stream "# Spare cells of $design"
puts $stream "# Count: [llength $spares]"
puts $stream "# Instance, master, x and y of the lower left corner in um, region where one is set"
foreach spare [lsort -dictionary -index 0 $spares] {
    puts $stream [lindex $spare 1]
}
close $stream
