# Timing ECO on the routed database

source flow/stage.tcl
open_stage 6_route

# Time the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

# Lock the routed cells, so that only new and resized cells move
set block [ord::get_db_block]
set before [llength [$block getInsts]]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# Repair the last setup and hold misses
remove_fillers
global_route -start_incremental
repair_timing -setup -skip_last_gasp -sequence "sizeup,swap,buffer"
repair_timing -hold -hold_margin $eco_hold_margin
legalize
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
global_route -end_incremental
puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added"

# Route the changed nets, fill and check
route_details $build/6_1_eco_drc.rpt
filler_placement $fill_cells
check_antennas -report_file $build/6_1_eco_antenna.rpt
check_cells

write_db $build/6_1_eco.odb
puts "eco: saved $build/6_1_eco.odb"
