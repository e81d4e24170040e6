# Tap partition views for the top level

source flow/kit.tcl
source flow/checks.tcl
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set stage $::env(STAGE)
set views $::env(VIEWS_DIR)
file mkdir $views

# Time the routed database with the sign-off command's parasitics of this corner, or the clock
# tree with estimated ones
read_db $build/$stage.odb
if {$stage eq "final"} {
    read_spef $::env(SPEF_DIR)/[dict get $corner_suffix $corner].spef
}

# Leave out the port drivers
# write_timing_model would count the clock port's driver into every arc.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints constraints/rex_tap_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$stage ne "final"} {
    estimate_parasitics -placement
}

# Record the registers' mean clock latency, which the top's tree allows for
set latency [mean_clock_arrival clk]
set file [open $views/clock_latency_$corner.txt w]
puts $file $latency
close $file
puts "views: mean register latency at $corner $latency ns"

# Write the Liberty view of this corner, and the abstract once
write_timing_model -library_name rex_tap_$corner -cell_name rex_tap $views/rex_tap_$corner.lib

# Limit the edge at every data input
# The arcs are characterized with an ideal edge at the pin, and the top drove the third pass's
# pins with edges of 0.76 ns (median) to 2.24 ns at slow, where the view read input setup up to
# 0.55 ns better than the netlist with its parasitics. The limit makes the top's repair keep
# the edges near the ones that the arcs assume.
set file [open $views/rex_tap_$corner.lib]
set lines [split [read $file] "\n"]
close $file
set limited {}
foreach line $lines next [lrange $lines 1 end] {
    lappend limited $line
    if {[string trim $line] eq "direction : input;" && [string trim $next] ne "clock : true;"} {
        lappend limited [regsub {direction : input;} $line {max_transition : 0.6;}]
    }
}
set file [open $views/rex_tap_$corner.lib w]
puts -nonewline $file [join $limited "\n"]
close $file
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/rex_tap.lef
}

# Clear the TopMetal1 obstruction, and widen the others to the outline
# The TopMetal1 obstruction covered the supply pins, so the top's grid could not drop vias onto
# them; TopMetal1 holds only those pins here. The others ended where the routing happened to
# end (0.815 um from the west edge after the ECO, 4.8 um after the clock tree), so every new
# route of the partition changed the abstract under the top's layout. Over the outline they
# stay the same, and the halo keeps the top's cells and wires out of that edge anyway.
if {$corner eq "slow"} {
    source flow/rex_tap/abstract.tcl
    normalize_abstract $views/rex_tap.lef

    # Add the antenna areas behind each pin
    set cell_lefs [list $kit_cells/lef/sg13g2_stdcell.lef]
    foreach master $sram_masters {
        lappend cell_lefs $kit_srams/lef/$master.lef
    }
    add_antenna_areas $views/rex_tap.lef $cell_lefs
}
puts "views: wrote the $corner view"
