# Time the routed trunk trial (flow/rex_top/trunk_route_trial.tcl) with the sign-off command's
# extraction of it, one corner (CORNER) at a time

source flow/kit.tcl
source flow/rex_top/trunk.tcl
read_db $::env(BUILD_DIR)/$::env(STAGE).odb
source flow/rex_top/views.tcl
read_spef $::env(SPEF_DIR)/[dict get $corner_suffix $::env(CORNER)].spef
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set trunk {}
set partition_pins {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {[$inst getName] eq "trial_root" || [string match trial_trunk_* [$inst getName]]} {
        lappend trunk [list $inst [expr {double($x) / $micron}]]
    }
    if {[[$inst getMaster] getName] eq "rex_tap"} {
        lassign [[$inst findITerm clk] getAvgXY] found px py
        lappend partition_pins [list $inst clk [expr {double($px) / $micron}] [expr {double($py) / $micron}]]
    }
}
create_clock -name clk -period 8.47 [get_ports clk]
set_propagated_clock [all_clocks]
puts "trunk trial: corner $::env(CORNER), the sign-off command's extraction of $::env(STAGE)"
report_trunk [lsort -real -index 1 $trunk] $partition_pins $::env(SPACING)
