# Procedures shared by the ECO stages on a routed database

source flow/antenna_margin.tcl

# Time the routed wires with the sign-off command's parasitics of each corner
# Its slow corner takes 1.12 times the extracted capacitance, where the flow's own extraction
# takes it once and showed 0.75 ns more setup slack on the line buffer's long read wires.
# Extracting here would also drop the router's minimum-area patches.
proc read_parasitics {} {
    foreach corner $::corners {
        read_spef -corner $corner $::env(SPEF_DIR)/[dict get $::corner_suffix $corner].spef
    }
}

# Lock every placed cell, so that only new and resized cells move
# Macros keep their own status: the top's partitions are LOCKED from the floorplan, and
# unlocking them with the cells failed the top's placement check (DPL-0011, padding).
proc lock_cells {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    return $masters
}

# Legalize the new and resized cells, then clear the wires of every net on them
# A resized cell may no longer fit where it stands. A net that repair split or that got a diode
# keeps its old wire, which no longer meets its pins.
proc place_changed_cells {masters} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
        }
    }
    legalize
    set cleared 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
            continue
        }
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
    }
    puts "eco: cleared the wires of $cleared nets"
}

# Take the fill out, lock the placed cells and open the incremental global route; returns the
# cells' masters for place_changed_cells
# The fill comes out first, since a locked filler can't be removed.
proc begin_eco {} {
    remove_fillers
    set masters [lock_cells]
    set_routing_layers -signal [join $::signal_layers -] -clock Metal3-[lindex $::signal_layers end]
    foreach {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental

    # Estimate every net from the placement, and read the extracted wires over them again
    # The estimates stay the source for nets that repair makes or splits. Without them, the timer
    # judged those nets with no wire (EST-0027), and a first round's buf_1 drove 450 um to two
    # line-buffer SRAMs' data inputs at 1.78 ns of slew. With both, the slack read is the extracted
    # one (0.28 ns setup and 0.03 ns hold on the partition's first round, the same as without).
    # Ahead of the incremental global route, the estimate stopped repair with EST-0104.
    estimate_parasitics -placement
    read_parasitics
    return $masters
}

# Legalize the changes, close the incremental global route, route the changed nets, protect
# the gates over the antenna ratio, fill, check and save the stage
proc end_eco {masters to before} {
    global build fill_cells
    set block [ord::get_db_block]
    place_changed_cells $masters
    global_route -end_incremental -allow_congestion -congestion_report_file $build/${to}_congestion.rpt
    puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added"

    # Route the changed nets
    route_details $build/${to}_drc.rpt

    # Protect the gates that the new wires leave over the antenna ratio, and route again
    # One round left a net on the partition over the ratio, so up to three are run. Gates that
    # OpenROAD passes but that reach the limit with their pins' Metal1 (flow/antenna_margin.tcl)
    # get a diode beside them in the same rounds, as do the SRAMs' pins whose ratio reaches it with
    # the SRAM's own.
    set gate_areas [lef_gate_areas $::kit_cells/lef/sg13g2_stdcell.lef]
    set inner_ratios [sram_inner_ratios]
    for {set round 0} {$round < 3} {incr round} {
        set over [check_antennas -report_file $build/${to}_antenna.rpt]
        set near [antenna_margin_gates $build/${to}_antenna_margin.rpt $gate_areas $::antenna_margin $inner_ratios]
        if {$over == 0 && ![llength $near]} break
        set masters [lock_cells]
        global_route -start_incremental
        if {$over > 0} { repair_antennas -iterations 1 -ratio_margin 10 }
        add_antenna_margin_diodes $near
        global_connect
        place_changed_cells $masters
        global_route -end_incremental -allow_congestion -congestion_report_file $build/${to}_congestion.rpt
        route_details $build/${to}_drc.rpt
    }
    check_antennas -report_file $build/${to}_antenna.rpt
    set near [antenna_margin_gates $build/${to}_antenna_margin.rpt $gate_areas $::antenna_margin $inner_ratios]
    if {[llength $near]} { puts "antenna margin: [llength $near] gates still at or over the margin after $round rounds" }

    # Fill and check
    filler_placement $fill_cells
    check_cells

    write_db $build/$to.odb
    puts "eco: saved $build/$to.odb"
}
