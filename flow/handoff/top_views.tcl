# Top level views for chip integration

source flow/kit.tcl
source flow/checks.tcl
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# Read the routed top with the partitions' views of this corner and the sign-off command's parasitics
read_db $::env(BUILD_DIR)/final.odb
set ::env(TAP_DIR) $::env(TAP_VIEWS)
source flow/rex_top/views.tcl
read_spef $::env(SPEF_DIR)/[dict get $corner_suffix $corner].spef

# Leave out the port drivers
# write_timing_model would count the clock port's driver into every arc.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints constraints/rex_top_func.sdc

# Write the Liberty view of this corner
write_timing_model -library_name rex_top_$corner -cell_name rex_top $views/rex_top_$corner.lib
puts "top views: wrote rex_top_$corner.lib"

# Write the abstract once, with the antenna areas behind each pin
# The partitions' areas come from their own abstract, which holds what their databases give.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/rex_top.lef
    source flow/rex_tap/abstract.tcl
    set cell_lefs [list $kit_cells/lef/sg13g2_stdcell.lef $::env(TAP_VIEWS)/rex_tap.lef]
    foreach master $sram_masters {
        lappend cell_lefs $kit_srams/lef/$master.lef
    }
    add_antenna_areas $views/rex_top.lef $cell_lefs
    puts "top views: wrote rex_top.lef"
}
