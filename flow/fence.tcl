# Placement fences

# Registers whose names match a pattern, leaving out those that match an exception
proc registers_matching {pattern exception} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isBlock]} continue
        if {[$inst findITerm D] eq "NULL"} continue
        if {[string match $pattern $name] && ![string match $exception $name]} {
            lappend registers $inst
        }
    }
    return $registers
}

# Logic and tie cells that drive the data pins of registers and the inputs of macros, back
# to the registers, macros and ports before them
# Clock, reset and scan pins are not followed, so that their shared trees stay outside.
proc fan_in_cone {registers macros} {
    set skipped {CLK RESET_B SCD SCE}
    set nets {}
    foreach register $registers {
        lappend nets [[$register findITerm D] getNet]
    }
    foreach macro $macros {
        foreach iterm [$macro getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
    }
    set cone [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [$driver getMaster]
            if {[dict exists $cone [$driver getName]]} continue
            if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"} continue
            dict set cone [$driver getName] $driver
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] ni $skipped} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return [dict values $cone]
}

# Hold instances inside boxes, which no other cell may enter unless the fence is inclusive
proc fence_instances {name boxes instances {type EXCLUSIVE}} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
        lassign [lmap value $box {expr {round($value * $micron)}}] x1 y1 x2 y2
        odb::dbBox_create $region $x1 $y1 $x2 $y2
    }
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    foreach inst $instances {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    }
    puts "fence: $name holds [llength $instances] cells, [format %.0f $area] um2"
}

# Add the cells that lie in a fence but in no group, such as buffers made after it was drawn
# The legalizer would otherwise move them out of the fence, up to hundreds of microns.
proc adopt_fenced_cells {name} {
    set block [ord::get_db_block]
    set group [$block findGroup $name]
    set boxes [[$block findRegion $name] getBoundaries]
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach fence $boxes {
            if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts "fence: $name takes in $count cells placed inside it"
}
