# Antenna ratios with the input pins' own Metal1
#
# OpenROAD's antenna check counts a net's routed metal against the LEF gate areas of its inputs,
# but not the Metal1 of each input pin inside its cell, since the kit's LEF gives no partial metal
# area for input pins. The kit's KLayout deck counts that metal. On the partition's routed
# database the deck read each gate's ratio higher than OpenROAD by the pin's Metal1 area over its
# gate area: 0.72 on sg13g2_buf_1's A (64 gates), 3.87 on sg13g2_dlygate4sd3_1's A (run record
# Strict antenna check, section Why the deck reads more than OpenROAD). A net that OpenROAD leaves
# just under Ant.b's ratio of 200 can therefore be over it in the deck. repair_antennas's
# -ratio_margin sets how far a repair goes but not which nets it finds (the same 173 violations at
# margins of 0 and 50 on the partition's global route), so these procedures find such gates
# themselves.
#
# An SRAM's LEF gives each input pin's antenna ratio inside the macro (ANTENNAMAXAREACAR), which
# OpenROAD's check leaves out as well, and the deck counts the macro's own metal with the net's.
# On the tenth release run's partition the deck read 206.88 at the gates behind
# u_linebuf.g_sram[0]'s B_MEN and B_REN (one net), where OpenROAD read 190.58 on Metal3 and the
# LEF gives B_MEN 15.97 inside (run record Release run, section Tenth release run). These
# procedures add that ratio at a macro's pins.

# Values of one antenna keyword in a LEF, as a list of master/pin and value
proc lef_pin_entries {lef keyword} {
    set entries {}
    set handle [open $lef]
    set master ""
    set pin ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
            set master $name
        } elseif {[regexp {^\s+PIN\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp "$keyword\\s+(\[0-9.\]+)" $line -> value] && $master ne "" && $pin ne ""} {
            lappend entries $master/$pin $value
        }
    }
    close $handle
    return $entries
}

# Gate area of each input pin by the kit's LEF: master/pin -> um2
proc lef_gate_areas {lef} {
    set areas [dict create]
    foreach {key area} [lef_pin_entries $lef ANTENNAGATEAREA] {
        set before [expr {[dict exists $areas $key] ? [dict get $areas $key] : 0}]
        dict set areas $key [expr {$before + $area}]
    }
    return $areas
}

# Antenna ratio inside a macro at each of its input pins by its LEF: master/pin -> ratio
# The largest of the pin's ANTENNAMAXAREACAR entries is taken, whatever its layer.
proc lef_inner_ratios {lef} {
    set ratios [dict create]
    foreach {key ratio} [lef_pin_entries $lef ANTENNAMAXAREACAR] {
        if {![dict exists $ratios $key] || $ratio > [dict get $ratios $key]} {
            dict set ratios $key $ratio
        }
    }
    return $ratios
}

# Inner ratios of every SRAM master that the kit gives the design
proc sram_inner_ratios {} {
    set ratios [dict create]
    foreach master $::sram_masters {
        set ratios [dict merge $ratios [lef_inner_ratios $::kit_srams/lef/$master.lef]]
    }
    if {![dict size $ratios]} { error "antenna margin: no ANTENNAMAXAREACAR in the SRAMs' LEFs" }
    return $ratios
}

# Metal1 area of a pin's shapes, in um2
proc pin_metal1_area {mterm} {
    set layer [[ord::get_db_tech] findLayer Metal1]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $layer} continue
            set area [expr {$area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
        }
    }
    return [expr {$area / ($micron * $micron)}]
}

# Gates whose ratio with their pin's Metal1, or at a macro's pin with the macro's inner ratio
# (inner_ratios, from lef_inner_ratios), reaches the limit less margin (a fraction), from a verbose
# report of check_antennas; returns a list of {pin net ratio required layer openroad_ratio} and
# prints a summary
# Only the metal layers' cumulative area ratios are read; the vias' limits have no pin metal in them.
proc antenna_margin_gates {report gate_areas margin {inner_ratios {}}} {
    check_antennas -verbose -report_file $report
    set block [ord::get_db_block]
    set offsets [dict create]
    set found {}
    set read 0
    set handle [open $report]
    set net ""
    set pin ""
    set layer ""
    set ratio ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
            set offset ""
            set layer ""
        } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
            set ratio ""
        } elseif {[regexp {^\s+Cumulative area ratio:\s+([0-9.]+)} $line -> value]} {
            set ratio $value
        } elseif {[regexp {^\s+Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required]} {
            if {$pin eq "" || $ratio eq "" || ![string match Metal* $layer] && ![string match TopMetal* $layer]} continue
            incr read
            if {$offset eq ""} {
                set name [lindex [split $pin /] end]
                if {![dict exists $offsets $master/$name] && [dict exists $inner_ratios $master/$name]} {
                    dict set offsets $master/$name [dict get $inner_ratios $master/$name]
                } elseif {![dict exists $offsets $master/$name]} {
                    set gate [expr {[dict exists $gate_areas $master/$name] ? [dict get $gate_areas $master/$name] : 0}]
                    set mterm [[[ord::get_db] findMaster $master] findMTerm $name]
                    dict set offsets $master/$name [expr {$gate > 0 && $mterm ne "NULL" ? [pin_metal1_area $mterm] / $gate : 0}]
                }
                set offset [dict get $offsets $master/$name]
            }
            set strict [expr {$ratio + $offset}]
            if {$required > 0 && $strict >= $required * (1.0 - $margin)} {
                lappend found [list $pin $net $strict $required $layer $ratio]
            }
            set ratio ""
        }
    }
    close $handle
    if {$read == 0} { error "antenna margin: no ratio read from $report" }

    # One entry per pin, its worst layer
    set worst [dict create]
    foreach entry $found {
        lassign $entry pin net strict required layer
        if {![dict exists $worst $pin] || $strict > [lindex [dict get $worst $pin] 2]} { dict set worst $pin $entry }
    }
    set gates [dict values $worst]
    set ::antenna_margin_worst [expr {[llength $gates] ? [tcl::mathfunc::max {*}[lmap entry $gates {lindex $entry 2}]] : 0}]
    puts "antenna margin: $read layer ratios read, [llength $gates] gates at or over [format %.0f%% [expr {100 * (1.0 - $margin)}]] of their limit with their pins' Metal1 or a macro's inner ratio"
    foreach entry [lrange [lsort -real -decreasing -index 2 $gates] 0 19] {
        lassign $entry pin net strict required layer
        puts [format "antenna margin: %-40s %-32s %7.2f of %7.2f on %s" $pin $net $strict $required $layer]
    }
    return $gates
}

# The kit's antenna diode, and how near an existing one must stand to serve a gate
set diode_master sg13g2_antennanp
set antenna_margin_reach 10.0
# Gates at this fraction of their limit or over get a diode, which leaves 1% for the rounding of
# the two tools' areas; OpenROAD's ratios with the pins' Metal1 matched the deck's to 0.01
set antenna_margin 0.01

# Place a diode at (x, y) in database units, joined to net, named prefix_N; returns the new instance
proc place_diode {net x y prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::diode_master]
    if {$master eq "NULL"} { error "diodes: no master $::diode_master" }
    if {![info exists ::diode_count($prefix)]} { set ::diode_count($prefix) 0 }
    set name "${prefix}_[incr ::diode_count($prefix)]"
    while {[$block findInst $name] ne "NULL"} { set name "${prefix}_[incr ::diode_count($prefix)]" }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    # The top's pixel nets are kept from repair (flow/rex_top/floorplan.tcl); a diode joins them all the same
    set kept [$net isDoNotTouch]
    if {$kept} { $net setDoNotTouch 0 }
    [$inst findITerm A] connect $net
    if {$kept} { $net setDoNotTouch 1 }
    return $inst
}

# Whether a diode on net stands within reach of (x, y), in database units
proc diode_near {net x y reach} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $::diode_master} continue
        lassign [$inst getLocation] dx dy
        if {abs($dx - $x) <= $reach && abs($dy - $y) <= $reach} { return 1 }
    }
    return 0
}

# Where a diode for an input pin of inst goes before legalizing, in database units
# A standard cell's diode goes at the cell. A macro's goes beside the pin in the first row past
# the macro's nearest edge and its halo, where no row is cut; the macro's origin can lie hundreds
# of microns from the pin. Nearer the edge, the legalizer moved such a diode in the partition
# 96 um along the halo, since the line buffer's fenced band starts where the halo ends and
# takes in only cells placed inside it (flow/fence.tcl). The halo is the level's sram_halo.
proc diode_spot {inst pin_name} {
    if {![[$inst getMaster] isBlock]} { return [$inst getLocation] }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "antenna margin: no pin $pin_name on [$inst getName]" }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "antenna margin: no shape for [$inst getName]/$pin_name" }
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set offset [expr {round(($::sram_halo + 1.0) * $micron)}]
    set box [$inst getBBox]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set x [expr {[$box xMin] - $offset - 2 * $micron}] }
        1 { set x [expr {[$box xMax] + $offset}] }
        2 { set y [expr {[$box yMin] - $offset - 4 * $micron}] }
        3 { set y [expr {[$box yMax] + $offset}] }
    }
    return [list $x $y]
}

# Place a diode beside each gate that antenna_margin_gates found and OpenROAD's own check passed
# (repair_antennas takes those that it fails); returns the number placed
proc add_antenna_margin_diodes {gates} {
    set block [ord::get_db_block]
    set reach [expr {round($::antenna_margin_reach * [$block getDbUnitsPerMicron])}]
    set placed 0
    foreach entry $gates {
        lassign $entry pin net_name strict required layer ratio
        if {$ratio >= $required} continue
        set net [$block findNet $net_name]
        set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
        if {$net eq "NULL" || $inst eq "NULL"} { error "antenna margin: no net $net_name or instance for $pin" }
        lassign [diode_spot $inst [lindex [split $pin /] end]] x y
        if {[diode_near $net $x $y $reach]} continue
        place_diode $net $x $y antenna_margin_diode
        incr placed
    }
    puts "antenna margin: $placed diodes placed"
    return $placed
}
