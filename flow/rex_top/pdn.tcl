# Top level power grid

source flow/kit.tcl
source flow/checks.tcl
source flow/rex_top/settings.tcl
set build $::env(BUILD_DIR)

read_db $build/2_floorplan.odb

# Connect cell, SRAM and partition supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, TopMetal1 straps over the strip and channels, TopMetal2 straps over the die
lassign $grid_layers lower_grid_layer upper_grid_layer
define_pdn_grid -name core_grid -voltage_domains CORE -pins $upper_grid_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer $lower_grid_layer -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core_grid -layer $upper_grid_layer -width 4.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core_grid -layers [list Metal1 $lower_grid_layer]
add_pdn_connect -grid core_grid -layers [list $lower_grid_layer $upper_grid_layer]

# Partitions: TopMetal2 joins their TopMetal1 supply pins
define_pdn_grid -name tap_grid -macro -cells $tap_master -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid tap_grid -layers [list $lower_grid_layer $upper_grid_layer]

# Mask SRAMs: Metal5 straps across the upright Metal4 supply pins
define_pdn_grid -name sram_grid -macro -cells $sram_master -grid_over_boundary -voltage_domains CORE -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.2 -pitch 20.16 -offset 10.08
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers [list Metal5 $lower_grid_layer]

# Build the grid and check that it is joined up
# The cells are not placed yet, so only the grid and the macros are checked here.
pdngen
check_supplies {VDD VSS} -floorplanning

# Save the grid
write_db $build/3_pdn.odb
puts "pdn: saved $build/3_pdn.odb"
