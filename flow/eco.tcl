# Timing ECO on the routed database

source flow/stage.tcl
open_stage 6_route

# Time the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

# Lock the routed cells, so that only new and resized cells move
# The fill comes out first, since a locked filler can't be removed.
remove_fillers
set block [ord::get_db_block]
set before [llength [$block getInsts]]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# Repair the last setup and hold misses, on the global route's layers and reserves
set_routing_layers -signal [join $signal_layers -] -clock Metal3-[lindex $signal_layers end]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_timing -setup -skip_last_gasp -sequence "sizeup,swap,buffer"
repair_timing -hold -hold_margin $eco_hold_margin
legalize
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Clear the wires of every net on a new or resized cell, and of every net on a macro pin
# A net that repair split keeps its old wire, which no longer meets its pins. The router's own
# jogs onto the SRAMs' off-track pins are not upright, and it refuses to read them back
# (DRT-1010). Both are routed again.
set cleared 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set kept [expr {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]}]
    if {$kept && ![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
}
puts "eco: cleared the wires of $cleared nets"
global_route -end_incremental -allow_congestion -congestion_report_file $build/6_1_eco_congestion.rpt
puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added"

# Route the changed nets, fill and check
route_details $build/6_1_eco_drc.rpt
filler_placement $fill_cells
check_antennas -report_file $build/6_1_eco_antenna.rpt
check_cells

write_db $build/6_1_eco.odb
puts "eco: saved $build/6_1_eco.odb"
