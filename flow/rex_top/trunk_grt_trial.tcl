# Trial of the top's clock trunk, laid before global routing
# The trunk routed alone met the plan's edge limit, and laid as an ECO after the design was
# routed it did not. This trial lays it on the top's clock-tree stage (5_cts), where the plan
# builds it, moves the partitions' clock pins from their hook-up buffers to the trunk's drops, and
# routes the whole design globally as the global route stage does. It reports the layers of each
# trunk net's guides and times the trunk at CORNER with global-route parasitics. It saves the
# database as TRIAL, which no stage reads.
#
# With TRUNK_GUIDES, a layer range such as TopMetal1-TopMetal2, a first session (PHASE trunk)
# routes the trunk's nets alone on those layers and saves them with their guides, and the second
# (PHASE design) routes the design and gives the trunk's nets their own guides back. The global
# router stops (GRT-0226) when it is run a second time in one session on other nets. A third
# session (PHASE route) routes the result in detail and saves it as TRIAL_routed.

source flow/stage.tcl
source flow/rex_top/trunk.tcl
set spacing $::env(SPACING)
set trial $::env(TRIAL)

proc trunk_nets {} {
    lmap net [[ord::get_db_block] getNets] {expr {[string match trial_* [$net getName]] ? $net : [continue]}}
}

# Lay the trunk, and route its nets alone when asked
if {$::env(PHASE) eq "trunk"} {
    open_stage 5_cts
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]

    # Free the partitions' clock pins; their hook-up buffers are left without loads
    set partition_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tap_master} continue
        set iterm [$inst findITerm clk]
        lassign [$iterm getAvgXY] found x y
        lappend partition_pins [list $inst clk [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
        $iterm disconnect
    }
    lay_trunk [$block findNet clk] $partition_pins $spacing
    legalize

    if {[info exists ::env(TRUNK_GUIDES)]} {
        set_routing_layers -signal [join $signal_layers -] -clock $::env(TRUNK_GUIDES)

        # Leave the trunk no room on the thin layers
        # Given the top metal as its clock layers, the global router still put the root's net
        # and one east net on Metal5, and the detailed router followed it there.
        foreach layer {Metal2 Metal3 Metal4 Metal5} {
            set_global_routing_layer_adjustment $layer 1.0
        }
        pin_access
        set_nets_to_route [lmap net [trunk_nets] {$net getName}]
        global_route -verbose
    }
    write_db $build/${trial}_trunk.odb
    exit
}

# Route the result in detail as the detailed route stage does, when asked
if {$::env(PHASE) eq "route"} {
    open_stage $trial
    filler_placement $fill_cells
    route_details $build/${trial}_route_drc.rpt
    write_db $build/${trial}_routed.odb
    exit
}

# Route the design globally as the global route stage does
open_stage ${trial}_trunk
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set kept_guides {}
foreach net [trunk_nets] {
    set guides [lmap guide [$net getGuides] {list [$guide getLayer] [$guide getViaLayer] [$guide getBox]}]
    if {[llength $guides] > 0} {
        dict set kept_guides [$net getName] $guides
    }
}
set_routing_layers -signal [join $signal_layers -] -clock Metal3-[lindex $signal_layers end]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose

# Give the trunk's nets their own guides back
dict for {name guides} $kept_guides {
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach item $guides {
        lassign $item layer via_layer box
        odb::dbGuide_create $net $layer $via_layer $box false
    }
}
puts "trunk trial: [dict size $kept_guides] trunk nets keep the guides of their own route"
write_db $build/$trial.odb

# Report the layers of each trunk net's guides
foreach net [trunk_nets] {
    set lengths [dict create]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {max([$box dx], [$box dy]) / double($micron)}]
        dict incr lengths [[$guide getLayer] getName] [expr {round($length)}]
    }
    puts "trunk trial: guides of [$net getName]: $lengths"
}

# Time the trunk with global-route parasitics
lassign [find_trunk] trunk partition_pins
estimate_parasitics -global_routing
puts "trunk trial: corner $::env(CORNER), laid on 5_cts and routed globally with the design"
report_trunk $trunk $partition_pins $spacing
