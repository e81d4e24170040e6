# Time the routed trunk trial (flow/rex_top/trunk_route_trial.tcl) with the sign-off command's
# extraction of it, one corner (CORNER) at a time

source flow/kit.tcl
source flow/rex_top/trunk.tcl
read_db $::env(BUILD_DIR)/$::env(STAGE).odb
source flow/rex_top/views.tcl
read_spef $::env(SPEF_DIR)/[dict get $corner_suffix $::env(CORNER)].spef
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

lassign [find_trunk] trunk partition_pins
create_clock -name clk -period 8.47 [get_ports clk]
set_propagated_clock [all_clocks]
puts "trunk trial: corner $::env(CORNER), the sign-off command's extraction of $::env(STAGE)"
report_trunk $trunk $partition_pins $::env(SPACING)
