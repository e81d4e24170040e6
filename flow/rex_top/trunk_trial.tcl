# Trial of the top's clock trunk on the floorplan, timed with estimated wires
# The specification's plan for the top clock distribution (section Top clock distribution) picks
# the trunk buffers' spacing from a sweep, for the fewest buffers at which the edge at each buffer
# input stays under 100 ps at slow. This trial lays the feed, the trunk and a drop to each
# partition's clock pin on the saved grid stage (3_pdn) in memory, and saves nothing. The wires are
# estimated from placement with the TopMetal2 resistance and capacitance, vias and the feed's
# TopMetal1 left out, and the trunk's buffers stand where the plan puts them whether or not a site
# is free there. The plan's own sweep uses the sign-off command's extraction of a routed trunk;
# this trial only bounds it.
#
# SPACING is the distance between trunk buffers in um; CORNER the one corner to time.

source flow/kit.tcl
read_db $::env(BUILD_DIR)/3_pdn.odb
source flow/rex_top/views.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set spacing $::env(SPACING)
set trunk_buffer [[ord::get_db] findMaster sg13g2_buf_16]

# The plan's places: the trunk about 90 um above the partitions' north edges, from x = 300 to
# 4,700 um, and each drop 40 um above its partition's clock pin
set partition_north [expr {10.08 + 1632.96}]
set trunk_y [expr {$partition_north + 90.0}]
set trunk_ends {300.0 4700.0}
set drop_height 40.0

proc place_buffer {name x y} {
    global block trunk_buffer micron
    set inst [odb::dbInst_create $block $trunk_buffer $name]
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# The net on a buffer's output, made on first use
proc output_net {driver name} {
    global block
    set output [$driver findITerm X]
    if {[$output getNet] ne "NULL"} { return [$output getNet] }
    set net [odb::dbNet_create $block $name]
    $output connect $net
    return $net
}

proc drive {driver load name} {
    [$load findITerm A] connect [output_net $driver $name]
}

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
set port_box [[lindex [$clock_net getBTerms] 0] getBBox]
set pin_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $micron}]
set pin_y [expr {[[$block getDieArea] yMax] / double($micron)}]
puts "trunk trial: clk pin at ($pin_x, $pin_y) um, trunk at y = $trunk_y um, buffers every $spacing um, corner $::env(CORNER)"

# Feed from the pin down to the trunk's root, then the trunk both ways
set feed [place_buffer trial_feed $pin_x [expr {$pin_y - 20.0}]]
[$feed findITerm A] connect $clock_net
set root [place_buffer trial_root $pin_x $trunk_y]
drive $feed $root trial_feed_net
set trunk [list [list $root $pin_x]]
foreach {direction end} [list -1 [lindex $trunk_ends 0] 1 [lindex $trunk_ends 1]] {
    set previous $root
    set x $pin_x
    for {set n 0} {$direction * ($end - $x) > 1e-6} {incr n} {
        set x [expr {$direction < 0 ? max($end, $x - $spacing) : min($end, $x + $spacing)}]
        set inst [place_buffer trial_trunk_${direction}_$n $x $trunk_y]
        drive $previous $inst trial_trunk_net_${direction}_$n
        lappend trunk [list $inst $x]
        set previous $inst
    }
}

# A drop beside each partition's clock pin, from the nearest trunk buffer
foreach item $partition_pins {
    lassign $item inst pin x y
    set nearest [lindex [lsort -real -index 1 [lmap buffer $trunk {list [lindex $buffer 0] [expr {abs([lindex $buffer 1] - $x)}]}]] 0]
    lassign $nearest source distance
    set drop [place_buffer trial_drop_[$inst getName] $x [expr {$y + $drop_height}]]
    drive $source $drop trial_drop_net_[$inst getName]
    [$inst findITerm $pin] connect [output_net $drop trial_pin_net_[$inst getName]]
    puts [format "trunk trial: %s clock pin at (%.1f, %.1f) um, fed from %s %.0f um along the trunk" [$inst getName] $x $y [$source getName] $distance]
}

create_clock -name clk -period 8.47 [get_ports clk]
set_propagated_clock [all_clocks]
set_wire_rc -signal -layer TopMetal2
set_wire_rc -clock -layer TopMetal2
estimate_parasitics -placement

set worst_edge 0.0
foreach buffer $trunk {
    lassign $buffer inst x
    set pin [get_pins [$inst getName]/A]
    set edge [get_property $pin slew_max_rise]
    set worst_edge [expr {max($worst_edge, $edge)}]
    puts [format "trunk trial: %-18s x %7.1f um  arrival %.3f ns  edge %.3f ns" [$inst getName] $x [get_property $pin arrival_max_rise] $edge]
}
set latest 0.0
foreach item $partition_pins {
    lassign $item inst pin x y
    set sta_pin [get_pins [$inst getName]/$pin]
    set arrival [get_property $sta_pin arrival_max_rise]
    set latest [expr {max($latest, $arrival)}]
    puts [format "trunk trial: %-18s pin arrival %.3f ns  edge %.3f ns" [$inst getName] $arrival [get_property $sta_pin slew_max_rise]]
}
puts [format "trunk trial: spacing %s um, %d trunk buffers, worst buffer input edge %.3f ns, latest partition pin %.3f ns" \
    $spacing [expr {[llength $trunk] - 1}] $worst_edge $latest]
