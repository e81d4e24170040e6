# Antenna margin trial on a routed database
# Reads one saved stage (ECO_FROM) and runs the ECO rounds' antenna loop on it alone, with the
# diodes for gates that reach Ant.b with their pins' Metal1 (flow/antenna_margin.tcl), then saves
# another (ECO_TO). Nothing is resized or buffered, so the timing is the stage's own but for the
# diodes' load and the rerouted nets.

source flow/stage.tcl
source flow/eco_procs.tcl
set from $::env(ECO_FROM)
set to $::env(ECO_TO)

open_stage $from func
remove_fillers
set block [ord::get_db_block]
set before [llength [$block getInsts]]
set masters [lock_cells]
set_routing_layers -signal [join $::signal_layers -] -clock Metal3-[lindex $::signal_layers end]
foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
end_eco $masters $to $before
