# Trial of the top's clock trunk, routed alone
# The routed trials beside the full design left the trunk on thin metal. Here the same trunk
# (flow/rex_top/trunk.tcl) is laid on the grid stage with every standard cell and every signal
# net taken out, so that nothing competes for the top metal, and routed with the clock nets held
# to CLOCK_LAYERS. It is extracted with the platform's OpenRCX rules (nominal, not the sign-off
# command's extraction) and timed at CORNER. The database is saved under TRIAL for a picture and
# is read by no stage.

source flow/kit.tcl
source flow/rex_top/settings.tcl
source flow/rex_top/trunk.tcl
read_db $::env(BUILD_DIR)/3_pdn.odb
source flow/rex_top/views.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set spacing $::env(SPACING)
set trial $::env(BUILD_DIR)/$::env(TRIAL)

# Keep the macros, the grid and the clock net
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getName] ne "clk"} {
        $net setDoNotTouch false
        odb::dbNet_destroy $net
    }
}

# Free the partitions' clock pins for the drops and leave the mask SRAMs off
set clock_net [$block findNet clk]
$clock_net setSigType CLOCK
set partition_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $tap_master} {
        lassign [$iterm getAvgXY] found x y
        lappend partition_pins [list $inst [[$iterm getMTerm] getName] [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    }
    $iterm disconnect
}
set trunk [lay_trunk $clock_net $partition_pins $spacing]
detailed_placement
check_placement

# Route the trunk alone on the layers asked for
set_routing_layers -signal [join $signal_layers -] -clock $::env(CLOCK_LAYERS)
global_route -verbose
detailed_route -droute_end_iter 30 -verbose 0
puts "trunk trial: [detailed_route_num_drvs] routing violations left"
write_db $trial.odb

# Extract it and report each net's resistance and capacitance
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $trial.spef
read_spef $trial.spef
foreach net [lsort [lmap net [$block getNets] {expr {[$net isSpecial] ? [continue] : [$net getName]}}]] {
    set resistance 0.0
    foreach resistor [[$block findNet $net] getRSegs] {
        set resistance [expr {$resistance + [$resistor getResistance]}]
    }
    puts [format "trunk trial: net %-32s %8.1f Ohm %8.1f fF" $net $resistance \
        [expr {[[$block findNet $net] getTotalCapacitance] * 1e15}]]
}

# Time it at the one corner loaded
create_clock -name clk -period 8.47 [get_ports clk]
set_propagated_clock [all_clocks]
puts "trunk trial: corner $::env(CORNER), routed alone on $::env(CLOCK_LAYERS), OpenRCX extraction"
report_trunk $trunk $partition_pins $spacing
