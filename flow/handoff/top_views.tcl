# Top level abstract for chip integration

source flow/kit.tcl
set views $::env(VIEWS_DIR)
file mkdir $views

# Write the abstract of the routed top, with the antenna areas behind each pin
# The partitions' areas come from their own abstract, which holds what their databases give.
read_db $::env(BUILD_DIR)/final.odb
write_abstract_lef -bloat_occupied_layers $views/rex_top.lef
source flow/rex_tap/abstract.tcl
set cell_lefs [list $kit_cells/lef/sg13g2_stdcell.lef $::env(TAP_VIEWS)/rex_tap.lef]
foreach master $sram_masters {
    lappend cell_lefs $kit_srams/lef/$master.lef
}
add_antenna_areas $views/rex_top.lef $cell_lefs
puts "top views: wrote rex_top.lef"
