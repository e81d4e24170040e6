# Port buffers: one buffer between each port and the logic, standing at the port's pin

# Centre of a port's first pin shape, in database units
proc port_pin_centre {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    error "ports: port [$bterm getName] has no pin shape"
}

# Put a cell inside the core as near to a point as it fits
proc place_near {inst x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set master [$inst getMaster]
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Put a buffer of its own between one port and its net
# The port moves to a new net, and the buffer joins that net to the old one, which keeps its
# name and its other pins.
proc buffer_port_alone {bterm master} {
    set block [ord::get_db_block]
    set net [$bterm getNet]
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set port_net [odb::dbNet_create $block port_net_$name]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] port_buffer_$name]
    $bterm connect $port_net
    if {[$bterm getIoType] eq "INPUT"} {
        [$inst findITerm A] connect $port_net
        [$inst findITerm X] connect $net
    } else {
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $port_net
    }
    return $inst
}

# Buffer every signal port at its pin, and keep its port net from repair
# buffer_ports skips inputs under case analysis, so the test controls are freed around it.
# It skips clock ports, which the tree builder drives, and ports tied to a constant, which get a
# buffer of their own here. A port whose net was kept from repair keeps both of its buffer's nets kept.
proc buffer_ports_at_pins {master clock_ports {held_ports {}}} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    set kept_ports {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch] && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
            foreach bterm [$net getBTerms] { lappend kept_ports [$bterm getName] }
            $net setDoNotTouch 0
        }
    }
    if {[llength $held_ports]} { unset_case_analysis [get_ports $held_ports] }
    buffer_ports -inputs -outputs -buffer_cell $master
    if {[llength $held_ports]} { set_case_analysis 0 [get_ports $held_ports] }
    set alone 0
    foreach name [unbuffered_ports $clock_ports] {
        buffer_port_alone [$block findBTerm $name] $master
        incr alone
    }
    # Stand each new buffer at its port
    set buffers {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} { continue }
        set placed 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] == 0} { continue }
            lassign [port_pin_centre [lindex [$net getBTerms] 0]] x y
            place_near $inst $x $y
            set placed 1
        }
        if {!$placed} { error "ports: new cell [$inst getName] drives no port and is driven by none" }
        lappend buffers $inst
    }
    # Connect their supplies, then keep each port net from repair
    # The buffers themselves stay free, so that repair can size them and buffer the logic side;
    # a buffer whose output or input net is kept cannot be removed.
    global_connect
    foreach inst $buffers {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} { $net setDoNotTouch 1 }
        }
    }
    foreach name $kept_ports {
        foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
            foreach other [[$iterm getInst] getITerms] {
                set net [$other getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 1 }
            }
        }
    }
    puts "ports: [llength $buffers] port buffers of $master at their pins, $alone of them beside buffer_ports"
    return $buffers
}

# Ports but the clocks whose net reaches anything but one buffer
proc unbuffered_ports {clock_ports} {
    set block [ord::get_db_block]
    set missing {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} { continue }
        set others [$net getITerms]
        if {[llength $others] == 0} { continue }
        set buffered [expr {[llength $others] == 1}]
        foreach iterm $others {
            if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set buffered 0 }
        }
        if {!$buffered} { lappend missing [$bterm getName] }
    }
    return $missing
}

# Set cells down on free sites of the rows nearest to where they stand, and fix them there
# Global placement keeps fixed cells where they are, so the port and macro-pin buffers stay at
# their pins; the cells are set down in order of x and move along their row past each other.
proc fix_near_pins {insts} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    set taken [dict create]
    set order [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [$inst getLocation] 0] }]]
    foreach entry $order {
        set inst [lindex $entry 0]
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set best ""
        foreach row $rows {
            lassign $row west south east site orient
            if {$east - $west < $width} { continue }
            set distance [expr {abs($south - $y) + max(0, $west - $x) + max(0, $x + $width - $east)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row] }
        }
        if {$best eq ""} { error "ports: no row takes [$inst getName]" }
        lassign [lindex $best 1] west south east site orient
        set sx [expr {$west + round(double(min(max($x, $west), $east - $width) - $west) / $site) * $site}]
        set spans [expr {[dict exists $taken $south] ? [dict get $taken $south] : {}}]
        set free 0
        for {set step 0} {$step < 4000 && !$free} {incr step} {
            set candidate [expr {$sx + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $site}]
            if {$candidate < $west || $candidate + $width > $east} { continue }
            set free 1
            foreach span $spans {
                lassign $span a b
                if {$candidate < $b && $candidate + $width > $a} { set free 0; break }
            }
        }
        if {!$free} { error "ports: no free site near [$inst getName]" }
        dict lappend taken $south [list $candidate [expr {$candidate + $width}]]
        $inst setOrient $orient
        $inst setLocation $candidate $south
        $inst setPlacementStatus FIRM
    }
}

# Buffer a macro's outputs at their pins
# Each output then drives one short wire to its buffer, which drives the macro's loads.
proc buffer_macro_outputs {master pin_pattern buffer_master} {
    set block [ord::get_db_block]
    set buffers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} { continue }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal] || ![string match $pin_pattern [[$iterm getMTerm] getName]]} { continue }
            if {[llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0} { continue }
            set name [regsub -all {[^A-Za-z0-9_]} "[$inst getName]_[[$iterm getMTerm] getName]" _]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] macro_buffer_$name]
            set out_net [odb::dbNet_create $block macro_net_$name]
            foreach load [$net getITerms] {
                if {$load ne $iterm} { $load connect $out_net }
            }
            foreach port [$net getBTerms] { $port connect $out_net }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $out_net
            set box [$iterm getBBox]
            $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend buffers $buffer
        }
    }
    puts "ports: [llength $buffers] buffers of $buffer_master at the outputs $pin_pattern of $master"
    return $buffers
}
