source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] pin_order.tcl]
source [file join [file dirname [info script]] spare_list.tcl]

# LZE_VIEWS writes the views to another folder, as the repeat check does.
if {[info exists ::env(LZE_VIEWS)]} {
    set views_dir [file normalize $::env(LZE_VIEWS)]
} else {
    set views_dir [file join $build_dir views]
}
file mkdir $views_dir
read_db [file join $build_dir final lze.odb]

# The abstract obstructs every layer that the block uses over the whole outline, the keep-out
# included, so the chip routes nothing across the block.
write_abstract_lef -bloat_occupied_layers [file join $views_dir lze.lef]

write_verilog -remove_cells {FILLER* TAPCELL*} [file join $views_dir lze.v]

puts "pin order: [write_pin_order [file join $views_dir lze_pins.csv]] pins"
puts "spare list: [write_spare_list [file join $views_dir lze_spares.csv]] cells"
