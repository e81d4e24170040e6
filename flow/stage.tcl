# Stage procedures shared by both levels

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/kit.tcl
source flow/checks.tcl
source flow/fence.tcl
source flow/$level/settings.tcl

# Open a saved stage with one mode's constraints, against the built clock tree
proc open_stage {name {mode func}} {
    global level build
    read_db $build/$name.odb
    if {$level eq "rex_top"} {
        uplevel #0 source flow/rex_top/views.tcl
    }
    set ::clock_tree_built 1
    read_constraints constraints/${level}_$mode.sdc
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
}

# Legalize, with the line buffer's fence where the level has one
proc legalize {} {
    if {[info exists ::fences]} {
        foreach fence $::fences { adopt_fenced_cells $fence }
    }
    detailed_placement
}

# Route the nets that need it on the level's layers
# The router can end two paths of a net at one point with neither starting there, and the extractor
# then reads the net as open (a partition net in the ninth release run), so every such net is routed
# again from its guides until the extraction finds none.
proc route_details {report} {
    set_routing_layers -signal [join $::signal_layers -] -clock Metal3-[lindex $::signal_layers end]
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    for {set round 1} {$round <= 3} {incr round} {
        set nets [extracted_opens]
        if {![llength $nets]} return
        puts "route: round $round routes again [llength $nets] nets that the extraction reads as open:\
              [join [lmap net $nets {$net getName}]]"
        foreach net $nets { odb::dbWire_destroy [$net getWire] }
        detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    }
    if {[llength [extracted_opens]]} {
        error "route: nets still read as open by the extraction after three rounds"
    }
}

# Return the nets with a load that the sign-off command's extraction leaves apart from the driver
# The extraction runs on a saved copy in a session of its own, because it rewrites the wires that it
# reads, and the router then stopped on the non-orthogonal pieces that it left (DRT-1010).
proc extracted_opens {} {
    global build
    write_db $build/route_opens.odb
    set text [exec openroad -no_init -exit -threads $::env(FLOW_THREADS) flow/route_opens.tcl 2>@1]
    file delete $build/route_opens.odb
    set nets {}
    foreach line [split $text \n] {
        if {[regexp {^route opens: net (.+)$} $line -> name]} {
            lappend nets [[ord::get_db_block] findNet $name]
        }
    }
    if {![regexp {route opens: [0-9]+ nets} $text]} {
        error "route: the extraction of the routed wires gave no result"
    }
    return $nets
}

# Check the placement and every supply pin
proc check_cells {} {
    check_placement -verbose
    global_connect
    check_supplies {VDD VSS}
}

# Report timing at both corners
proc report_timing_summary {} {
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_checks -path_delay max -group_path_count 10 -format end
    report_checks -path_delay min -group_path_count 10 -format end
    report_checks -path_delay max -group_path_count 2 -fields {fanout capacitance slew}
    report_design_area
}
