# Trial of the top's clock trunk on the floorplan, timed with estimated wires
# The specification's plan for the top clock distribution (section Top clock distribution) picks
# the trunk buffers' spacing from a sweep, for the fewest buffers at which the edge at each buffer
# input stays under 100 ps at slow. This trial lays the feed, the trunk and a drop to each
# partition's clock pin (flow/rex_top/trunk.tcl) on the saved grid stage (3_pdn) in memory, and
# saves nothing. The wires are estimated from placement with the TopMetal2 resistance and
# capacitance, vias and the feed's TopMetal1 left out, and the trunk's buffers stand where the
# plan puts them whether or not a site is free there. The plan's own sweep uses the sign-off
# command's extraction of a routed trunk (flow/rex_top/trunk_route_trial.tcl); this trial only
# bounds it.
#
# SPACING is the distance between trunk buffers in um; CORNER the one corner to time.

source flow/kit.tcl
source flow/rex_top/trunk.tcl
read_db $::env(BUILD_DIR)/3_pdn.odb
source flow/rex_top/views.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set spacing $::env(SPACING)

# Take every sink off the clock net, keeping the partitions' pins for the drops
set clock_net [$block findNet clk]
set partition_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "rex_tap"} {
        lassign [$iterm getAvgXY] found x y
        lappend partition_pins [list $inst [[$iterm getMTerm] getName] [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    }
    $iterm disconnect
}
puts "trunk trial: corner $::env(CORNER), estimated wires"
set trunk [lay_trunk $clock_net $partition_pins $spacing]

create_clock -name clk -period 8.47 [get_ports clk]
set_propagated_clock [all_clocks]
set_wire_rc -signal -layer TopMetal2
set_wire_rc -clock -layer TopMetal2
estimate_parasitics -placement
report_trunk $trunk $partition_pins $spacing
