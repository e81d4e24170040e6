# Test-control distribution: a buffer tree by recursive bisection of the sinks

# Sinks of a net, looking through buffers, and the buffers passed on the way
proc tree_sinks {net sinks_name buffers_name} {
    upvar $sinks_name sinks $buffers_name buffers
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] && ![$inst isDoNotTouch] && ![string match port_buffer_* [$inst getName]]
            && [[$inst findITerm X] getNet] ne "NULL"} {
            lappend buffers $inst
            tree_sinks [[$inst findITerm X] getNet] sinks buffers
        } else {
            lappend sinks $iterm
        }
    }
}

# Centre of a list of pins or cells, in database units
proc centre_of {items} {
    set sx 0
    set sy 0
    foreach item $items {
        set box [$item getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]]
}

# Split items into groups of at most fanout, halving the longer side at the median each time
proc bisect {items fanout} {
    if {[llength $items] <= $fanout} { return [list $items] }
    set xs [lmap item $items { set box [$item getBBox]; expr {[$box xMin] + [$box xMax]} }]
    set ys [lmap item $items { set box [$item getBBox]; expr {[$box yMin] + [$box yMax]} }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set keyed {}
    foreach item $items x $xs y $ys { lappend keyed [list [expr {$axis ? $y : $x}] $item] }
    set sorted [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $fanout] [bisect [lrange $sorted $half end] $fanout]]
}

# Drive each group of loads from a new buffer at its centre, and return the buffers' inputs
proc buffer_groups {groups master prefix level} {
    set block [ord::get_db_block]
    set inputs {}
    set index 0
    foreach group $groups {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_${level}_$index]
        set net [odb::dbNet_create $block ${prefix}_net_${level}_$index]
        foreach load $group {
            if {[$load getNet] ne "NULL"} { $load disconnect }
            $load connect $net
        }
        [$buffer findITerm X] connect $net
        lassign [centre_of $group] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
        incr index
    }
    return $inputs
}

# Rebuild the distribution of one test control from its port buffer's output
# The old tree's buffers are taken out, and the sinks are bisected into groups of at most
# fanout, level by level, until one group is left for the port buffer to drive.
proc build_test_tree {port fanout leaf_master trunk_master} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} { set driver [[$iterm getInst] findITerm X] }
    }
    if {$driver eq "" || [$driver getNet] eq "NULL"} { error "test_tree: port $port has no buffer" }
    set root [$driver getNet]
    set sinks {}
    set buffers {}
    tree_sinks $root sinks buffers
    set old_nets {}
    foreach buffer $buffers {
        lappend old_nets [[$buffer findITerm X] getNet]
        foreach iterm [$buffer getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
        odb::dbInst_destroy $buffer
    }

    # Name the new tree apart from any earlier one
    set prefix test_tree_[regsub -all {[^A-Za-z0-9_]} $port _]
    set round 0
    while {[$block findInst ${prefix}_${round}_0_0] ne "NULL" || [$block findNet ${prefix}_${round}_net_0_0] ne "NULL"} { incr round }
    set prefix ${prefix}_$round
    set level 0
    set loads $sinks
    while {[llength $loads] > $fanout} {
        set master [expr {$level == 0 ? $leaf_master : $trunk_master}]
        set loads [buffer_groups [bisect $loads $fanout] $master $prefix $level]
        incr level
    }
    foreach load $loads {
        if {[$load getNet] ne "NULL"} { $load disconnect }
        $load connect $root
    }
    foreach net [lsort -unique $old_nets] {
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
    puts "test_tree: $port drives [llength $sinks] sinks through $level levels, [llength $buffers] old buffers taken out"
    return [llength $sinks]
}

# Count the pins of the test controls' trees over their slew limit, and report the worst
proc test_tree_violators {ports limit} {
    set block [ord::get_db_block]
    set count 0
    set worst 0.0
    foreach port $ports {
        set pins {}
        set sinks {}
        set buffers {}
        set driver ""
        foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
            if {[$iterm isInputSignal]} { set driver [[$iterm getInst] findITerm X] }
        }
        tree_sinks_all [$driver getNet] pins
        foreach pin $pins {
            set slew [get_property [get_pins $pin] slew_max]
            set worst [expr {max($worst, $slew)}]
            if {[[[[sta::sta_to_db_pin [get_pins $pin]] getInst] getMaster] isBlock]} {
                puts "test_tree: $pin (a partition's pin, held to its own limit by sign-off) slew $slew ns"
                continue
            }
            if {$slew > $limit} {
                incr count
                if {$count <= 10} { puts "test_tree: $pin slew $slew ns" }
            }
        }
        puts "test_tree: $port reaches [llength $pins] pins, worst slew [format %.3f $worst] ns against $limit"
    }
    return $count
}

# Every input pin below a net, through buffers
proc tree_sinks_all {net pins_name} {
    upvar $pins_name pins
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        lappend pins [$iterm getName]
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            tree_sinks_all [[$inst findITerm X] getNet] pins
        }
    }
}
