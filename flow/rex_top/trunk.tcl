# Top clock trunk procedures
# The trunk's sg13g2_buf_16 cells stand on a line about 90 um above the partitions' north edges,
# from x = 300 to 4,700 um, fed from the clk pin in the middle of the north edge, with one drop
# 40 um above each partition's clock pin taken from the nearest trunk buffer. The trials and the
# trunk build of the clock stage (flow/rex_top/clock_trunk_build.tcl) lay it with these
# procedures; the trials name its cells trial_*, the clock stage clock_trunk_*.

set trunk_partition_north [expr {10.08 + 1632.96}]
set trunk_y [expr {$trunk_partition_north + 90.0}]
set trunk_ends {300.0 4700.0}
set trunk_drop_height 40.0
set trunk_master sg13g2_buf_16
set trunk_prefix [expr {[info exists ::env(TRUNK_PREFIX)] ? $::env(TRUNK_PREFIX) : "trial"}]
set trunk_split_root [info exists ::env(TRUNK_SPLIT_ROOT)]

proc place_trunk_buffer {name x y} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_master] $name]
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# The net on a buffer's output, made on first use
proc trunk_output_net {driver name} {
    set output [$driver findITerm X]
    if {[$output getNet] ne "NULL"} { return [$output getNet] }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    $output connect $net
    return $net
}

proc trunk_drive {driver load name} {
    [$load findITerm A] connect [trunk_output_net $driver $name]
}

# Lay the feed from the clock net's port, the trunk both ways and a drop to each partition pin
# (a list of {instance pin x y}, the pins already free); returns the trunk's buffers as {inst x}
proc lay_trunk {clock_net partition_pins spacing} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set port_box [[lindex [$clock_net getBTerms] 0] getBBox]
    set pin_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $micron}]
    set pin_y [expr {[[$block getDieArea] yMax] / double($micron)}]
    puts "trunk trial: clk pin at ($pin_x, $pin_y) um, trunk at y = $::trunk_y um, buffers every $spacing um"

    set feed [place_trunk_buffer ${::trunk_prefix}_feed $pin_x [expr {$pin_y - 20.0}]]
    [$feed findITerm A] connect $clock_net

    # One root, or with TRUNK_SPLIT_ROOT one for each side, 10 um apart
    if {$::trunk_split_root} {
        set roots [list -1 [place_trunk_buffer ${::trunk_prefix}_root_west [expr {$pin_x - 5.0}] $::trunk_y] \
            1 [place_trunk_buffer ${::trunk_prefix}_root_east [expr {$pin_x + 5.0}] $::trunk_y]]
    } else {
        set root [place_trunk_buffer ${::trunk_prefix}_root $pin_x $::trunk_y]
        set roots [list -1 $root 1 $root]
    }
    set trunk {}
    foreach root [lsort -unique [dict values $roots]] {
        trunk_drive $feed $root ${::trunk_prefix}_feed_net
        lassign [$root getLocation] x y
        lappend trunk [list $root [expr {double($x) / $micron}]]
    }
    foreach {direction end} [list -1 [lindex $::trunk_ends 0] 1 [lindex $::trunk_ends 1]] {
        set previous [dict get $roots $direction]
        set x $pin_x
        for {set n 0} {$direction * ($end - $x) > 1e-6} {incr n} {
            set x [expr {$direction < 0 ? max($end, $x - $spacing) : min($end, $x + $spacing)}]
            set inst [place_trunk_buffer ${::trunk_prefix}_trunk_${direction}_$n $x $::trunk_y]
            trunk_drive $previous $inst ${::trunk_prefix}_trunk_net_${direction}_$n
            lappend trunk [list $inst $x]
            set previous $inst
        }
    }

    foreach item $partition_pins {
        lassign $item inst pin x y
        set nearest [lindex [lsort -real -index 1 [lmap buffer $trunk {list [lindex $buffer 0] [expr {abs([lindex $buffer 1] - $x)}]}]] 0]
        lassign $nearest source distance
        set drop [place_trunk_buffer ${::trunk_prefix}_drop_[$inst getName] $x [expr {$y + $::trunk_drop_height}]]
        trunk_drive $source $drop ${::trunk_prefix}_drop_net_[$inst getName]
        [$inst findITerm $pin] connect [trunk_output_net $drop ${::trunk_prefix}_pin_net_[$inst getName]]
        puts [format "trunk trial: %s clock pin at (%.1f, %.1f) um, fed from %s %.0f um along the trunk" [$inst getName] $x $y [$source getName] $distance]
    }
    return $trunk
}

# The arrival and edge at each trunk buffer's input and each partition pin, at one corner
proc report_trunk {trunk partition_pins spacing} {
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
}

# The trunk's buffers, west to east, and the partitions' clock pins of a saved trial
proc find_trunk {} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set trunk {}
    set partition_pins {}
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        if {[string match ${::trunk_prefix}_root* [$inst getName]] || [string match ${::trunk_prefix}_trunk_* [$inst getName]]} {
            lappend trunk [list $inst [expr {double($x) / $micron}]]
        }
        if {[[$inst getMaster] getName] eq "rex_tap"} {
            lassign [[$inst findITerm clk] getAvgXY] found px py
            lappend partition_pins [list $inst clk [expr {double($px) / $micron}] [expr {double($py) / $micron}]]
        }
    }
    return [list [lsort -real -index 1 $trunk] $partition_pins]
}
