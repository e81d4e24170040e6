# Global route

source flow/stage.tcl
set from [expr {[info exists ::env(GRT_FROM)] ? $::env(GRT_FROM) : "5_cts"}]
open_stage $from

# Keep the guides of nets that an earlier session routed alone
set kept_guides {}
foreach net [[ord::get_db_block] getNets] {
    set guides [lmap guide [$net getGuides] {list [$guide getLayer] [$guide getViaLayer] [$guide getBox]}]
    if {[llength $guides]} { dict set kept_guides [$net getName] $guides }
}
puts "global_route: [dict size $kept_guides] nets keep their own guides"

proc restore_guides {kept_guides} {
    set block [ord::get_db_block]
    dict for {name guides} $kept_guides {
        set net [$block findNet $name]
        foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
        foreach item $guides {
            lassign $item layer via_layer box
            odb::dbGuide_create $net $layer $via_layer $box false
        }
    }
}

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
# The port nets are kept from repair (flow/ports.tcl), and a diode joins them all the same
set kept_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        lappend kept_nets $net
        $net setDoNotTouch 0
    }
}
repair_antennas -iterations 5 -ratio_margin 20
foreach net $kept_nets { $net setDoNotTouch 1 }
check_antennas
check_cells

estimate_parasitics -global_routing
report_timing_summary
restore_guides $kept_guides
write_db $build/5_global_route.odb
write_guides $build/5_global_route.guide
puts "global_route: saved $build/5_global_route.odb"
