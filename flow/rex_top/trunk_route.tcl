# Clock trunk route

# Route the trunks alone on the top metal, in a session of their own
# Left to the design's global route, the trunk went to Metal3 to Metal5 and its buffers saw
# 157 ps edges at slow. The global router stops (GRT-0226) when it is run a second time in one
# session, so the design's global route is a stage of its own, which keeps these guides.
source flow/stage.tcl
open_stage 5_cts
set block [ord::get_db_block]
set trunk_nets [lmap net [$block getNets] {
    set name [$net getName]
    expr {([string match clock_trunk_* $name] || [string match clock_register_trunk_* $name]) && ![string match *_pad_net_* $name] ? $name : [continue]}
}]
puts "trunk_route: [llength $trunk_nets] trunk nets"

# Close the thin layers to the trunk
# Given the top metal as its clock layers, the global router still put the root's net and one
# east net on Metal5, and the detailed router followed it there.
set_routing_layers -signal [join $signal_layers -] -clock TopMetal1-TopMetal2
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 1.0
}
pin_access
set_nets_to_route $trunk_nets
global_route -verbose

write_db $build/5_0_trunk.odb
puts "trunk_route: saved $build/5_0_trunk.odb"
