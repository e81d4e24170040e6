# Trial of the top's clock trunk, routed on the routed top
# Lays the planned trunk (flow/rex_top/trunk.tcl) on a saved routed stage (ECO_FROM) beside the
# built clock tree, moves the four partitions' clock pins from the tree to the trunk's drops, and
# legalizes and routes the new cells and nets as an ECO round does, with the clock nets on Metal3
# to TopMetal2. It saves the result as ECO_TO for the sign-off command's extraction; the trial's
# timing (flow/rex_top/trunk_time.tcl) reads that. The top's own registers stay on the built tree,
# whose root the feed buffer joins on the clk net. The plan's double spacing and its TopMetal2
# track are not set here. No stage reads the result.
#
# SPACING is the distance between trunk buffers in um. CLOCK_LAYERS, a range such as
# TopMetal1-TopMetal2, holds the changed clock nets to those layers; without it the router takes
# the flow's clock layers, Metal3 to TopMetal2.

source flow/stage.tcl
source flow/eco_procs.tcl
source flow/rex_top/trunk.tcl
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set spacing $::env(SPACING)

open_stage $from func
read_parasitics
set masters [begin_eco]

# Hold the changed clock nets to the layers asked for, in the global route and the detailed route
if {[info exists ::env(CLOCK_LAYERS)]} {
    set_routing_layers -signal [join $::signal_layers -] -clock $::env(CLOCK_LAYERS)
    proc route_details {report} {
        set_routing_layers -signal [join $::signal_layers -] -clock $::env(CLOCK_LAYERS)
        detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    }
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set before [llength [$block getInsts]]

# Free the partitions' clock pins; their old nets keep only their drivers, so their wires go
set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rex_tap"} continue
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] found x y
    lappend partition_pins [list $inst clk [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    set old [$iterm getNet]
    $iterm disconnect
    if {$old ne "NULL" && [$old getWire] ne "NULL"} { odb::dbWire_destroy [$old getWire] }
}
set trunk [lay_trunk [$block findNet clk] $partition_pins $spacing]
estimate_parasitics -placement
read_parasitics
end_eco $masters $to $before
