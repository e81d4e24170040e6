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
# It skips clock ports, which the tree builder drives, and nets kept from repair and ports tied
# to a constant, which get a buffer of their own here. Nets that were kept stay kept.
proc buffer_ports_at_pins {master clock_ports {held_ports {}}} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    set kept_nets {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch] && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
            lappend kept_nets [$net getName]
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
            if {$net ne "NULL" && [llength [$net getBTerms]]} { $net setDoNotTouch 1 }
        }
    }
    foreach name $kept_nets { [$block findNet $name] setDoNotTouch 1 }
    puts "ports: [llength $buffers] port buffers of $master at their pins, $alone of them beside buffer_ports"
    return [llength $buffers]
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
