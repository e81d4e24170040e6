# Global route

source flow/stage.tcl
open_stage 5_cts

# Route with room left on the crowded lower layers
# Overflow that remains after the set iterations is reported and left to detailed routing.
set_routing_layers -signal [join $signal_layers -] -clock Metal3-[lindex $signal_layers end]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access

# Take the tree's non-default rules off the clock nets where the level asks for it
if {!$clock_wire_rules} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
    }
}
global_route -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $build/5_1_congestion.rpt -verbose

# Repair with global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build/5_1_congestion_timing.rpt

# Repair antennas with diodes
repair_antennas -iterations 5 -ratio_margin 20
check_antennas
check_cells

estimate_parasitics -global_routing
report_timing_summary
write_db $build/5_global_route.odb
write_guides $build/5_global_route.guide
puts "global_route: saved $build/5_global_route.odb"
