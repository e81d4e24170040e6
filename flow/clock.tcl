# Clock tree procedures

# Take the macros' clock pins off the clock net before the tree is built
# The tree builder would balance them with the registers. Each pin is hung back on an early
# branch afterwards instead.
proc detach_macro_clocks {pins} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name $pins {
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            lappend detached [list $inst $name [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
    puts "clock: took [llength $detached] macro clock pins off the tree"
    return $detached
}

# A net of the clock port's tree that no clock gate feeds
# A macro hung on a gated branch would lose its clock whenever the gate closes.
proc ungated_clock_net {net port} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq $port}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set master [[[$driver getInst] getMaster] getName]
        if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master] && ![string match sg13g2_dlygate* $master]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

# Clock a macro from a buffer of its own on an early branch of the tree
# The branch is first the ungated tree net whose driver arrives closest to the target latency,
# among those with room for one more load, and the nearest of them to the macro. That left out
# the buffer and the wire to it: on the top laid out on the routed partition's views, tap 3's
# clock pin arrived at 2.18 ns for a target of 1.38 (slow, placement parasitics), 0.67 ns of it
# in the new buffer and its wire, and the pixel inputs then missed hold by 0.61 ns. So the
# arrival at the macro's pin is measured after each hook-up, and the buffer is moved to a
# branch that much earlier or later until the pin is within 50 ps of the target, for up to
# five tries; the closest try is kept. A branch farther than the tree's buffer distance feeds
# the buffer through a chain of buffers at that distance: unbuffered, the 2.1 mm from the root
# to tap 0's pin took 1.5 ns, and no branch was early enough.
proc macro_pin_arrival {inst name} {
    estimate_parasitics -placement
    return [get_property [get_pins [$inst getName]/$name] arrival_max_rise]
}

# Where a net is driven: its driver pin, or its port
proc net_source {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found x y
        return [list $x $y]
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers every spacing along the path from a branch's driver to a point, x first; returns the
# new instances, their nets and the net that reaches the point
proc clock_chain {block master branch px py spacing name} {
    lassign [net_source $branch] x0 y0
    set dx [expr {$px - $x0}]
    set dy [expr {$py - $y0}]
    set length [expr {abs($dx) + abs($dy)}]
    set count [expr {int($length / $spacing)}]
    set insts {}
    set nets {}
    set net $branch
    for {set i 1} {$i <= $count} {incr i} {
        set along [expr {$i * $spacing}]
        if {$along <= abs($dx)} {
            set x [expr {$x0 + ($dx < 0 ? -$along : $along)}]
            set y $y0
        } else {
            set x $px
            set rest [expr {$along - abs($dx)}]
            set y [expr {$y0 + ($dy < 0 ? -$rest : $rest)}]
        }
        set inst [odb::dbInst_create $block $master ${name}_$i]
        set next [odb::dbNet_create $block ${name}_net_$i]
        $next setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $next
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
        lappend insts $inst
        lappend nets $next
        set net $next
    }
    return [list $insts $nets $net]
}

# Feed a macro's clock buffer from a branch, through a new chain when spacing is set, in place
# of its old feed and chain; returns the new chain
proc hook_macro_buffer {buffer chain branch x y spacing name} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    remove_clock_chain $chain
    set chain {{} {} {}}
    set feed $branch
    if {$spacing > 0} {
        set chain [clock_chain [ord::get_db_block] [$buffer getMaster] $branch $x $y $spacing $name]
        set feed [lindex $chain 2]
    }
    $input connect $feed
    return $chain
}

proc remove_clock_chain {chain} {
    lassign $chain insts nets
    foreach inst $insts { odb::dbInst_destroy $inst }
    foreach net $nets { odb::dbNet_destroy $net }
}

proc attach_macro_clocks {detached target_ns buffer_master {spacing_um 0}} {
    set block [ord::get_db_block]
    set candidates {}
    foreach net [$block getNets] {
        if {[llength [$net getITerms]] > 8} continue
        if {![ungated_clock_net $net clk]} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
            set arrival [get_property $pin arrival_max_rise]
        } else {
            # The port's own net, ahead of any delay at the tree's root
            set arrival 0.0
        }
        lassign [net_source $net] x y
        lappend candidates [list $net $arrival $x $y]
    }
    if {![llength $candidates]} { error "clock: no ungated tree net to hang the macros on" }

    set macros {}
    foreach entry $detached {
        lassign $entry inst name
        dict lappend macros $inst $name
    }
    set master [[ord::get_db] findMaster $buffer_master]
    set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] macro_clock_buffer_*]]
    set attached {}
    dict for {inst names} $macros {
        set box [$inst getBBox]
        set pin [$inst findITerm [lindex $names 0]]
        lassign [$pin getAvgXY] found px py

        # Insert the macro's own buffer beside its clock pins
        set buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
        set net [odb::dbNet_create $block macro_clock_$index]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        foreach name $names { [$inst findITerm $name] connect $net }
        set bx [expr {$px - 2000}]
        set by [expr {$py < [$box yMin] + 1000 ? [$box yMin] - 8000 : [$box yMax] + 4000}]
        $buffer setLocation $bx $by
        $buffer setPlacementStatus PLACED

        # Hook the buffer to the branch whose driver arrives at the wanted time, measure the
        # macro's pin, and correct the wanted time by the error
        set wanted $target_ns
        set tried {}
        set best {}
        set chain {{} {} {}}
        set spacing [expr {int($spacing_um * [$block getDbUnitsPerMicron])}]
        for {set try 0} {$try < 5} {incr try} {
            set ranked {}
            foreach candidate $candidates {
                lassign $candidate branch arrival x y
                if {$branch in $tried} continue
                set off [expr {abs($arrival - $wanted)}]
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                lappend ranked [list [expr {round($off / 0.05)}] $distance $branch $arrival]
            }
            if {![llength $ranked]} break
            lassign [lindex [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] 0] off distance chosen arrival
            set chain [hook_macro_buffer $buffer $chain $chosen $bx $by $spacing macro_clock_chain_$index]
            lappend tried $chosen
            set reached [macro_pin_arrival $inst [lindex $names 0]]
            set error [expr {$reached - $target_ns}]
            puts "clock: [$inst getName] try $try on [$chosen getName] (driver [format %.2f $arrival] ns, [llength [lindex $chain 0]] chain buffers): pin [format %.2f $reached] ns, target [format %.2f $target_ns] ns"
            if {![llength $best] || abs($error) < abs([lindex $best 1])} {
                set best [list $chosen $error $reached]
            }
            if {abs($error) <= 0.05} break
            set wanted [expr {$wanted - $error}]
        }
        if {![llength $best]} { error "clock: no ungated tree net left to hang [$inst getName] on" }
        lassign $best chosen error reached
        if {[lindex $tried end] ne $chosen} {
            set chain [hook_macro_buffer $buffer $chain $chosen $bx $by $spacing macro_clock_chain_$index]
            set reached [macro_pin_arrival $inst [lindex $names 0]]
        }
        puts "clock: [$inst getName] [join $names {, }] on [$chosen getName] through [llength [lindex $chain 0]] chain buffers and [$buffer getName], pin at [format %.2f $reached] ns for a target of [format %.2f $target_ns] ns"
        if {[llength [$chosen getITerms]] >= 8} {
            set candidates [lsearch -all -inline -not -index 0 $candidates $chosen]
        }
        lappend attached [list $inst $names $buffer $net $chain [expr {$reached - $target_ns}]]
        incr index
    }
    estimate_parasitics -placement
    return $attached
}

# Undo attach_macro_clocks, and return the macros' pins as detach_macro_clocks gave them
proc release_macro_clocks {attached} {
    set detached {}
    foreach entry $attached {
        lassign $entry inst names buffer net chain
        foreach name $names {
            [$inst findITerm $name] disconnect
            lappend detached [list $inst $name [$net getName]]
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        remove_clock_chain $chain
    }
    return $detached
}

# Delay a clock's tree at its port until its registers' mean latency reaches a target
# aclk's tree is far smaller than clk's, and the two are timed against each other, so its root
# is delayed by delay cells placed beside the port, then trimmed with buffers.
proc delay_clock_root {port target_ns {masters {sg13g2_dlygate4sd3_1 sg13g2_buf_8}} {steps {0.5 0.0}}} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
    set y [expr {[[$bterm getBBox] yMin] - 20000}]
    set index 0
    foreach master $masters step $steps {
        while {[set latency [mean_clock_arrival $port slow]] < $target_ns - $step - 0.05} {
            set port_net [$bterm getNet]
            set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${port}_root_delay_$index]
            set net [odb::dbNet_create $block ${port}_root_delay_net_$index]
            $net setSigType CLOCK
            foreach iterm [$port_net getITerms] { $iterm disconnect; $iterm connect $net }
            [$cell findITerm A] connect $port_net
            [$cell findITerm X] connect $net
            $cell setLocation [expr {$x + $index * 6000}] $y
            $cell setPlacementStatus PLACED
            estimate_parasitics -placement
            incr index
            if {$index > 40} { error "clock: $port needs more than 40 cells to reach $target_ns ns" }
        }
    }
    puts "clock: $port delayed by $index cells to a mean register latency of [format %.2f $latency] ns (target [format %.2f $target_ns] ns)"
}

# Split the tree's buffers that drive more loads than the kit's fanout limit
# The tree builder leaves some gated leaves with up to twice the limit. Such a buffer gets twins
# of its own size on the same input, each taking a run of loads along the longer spread, so the
# latency hardly moves. The nets whose loads changed are returned.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set changed {}
    for {set round 0} {$round < 4} {incr round} {
        set split 0
        foreach net [$block getNets] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {![string match sg13g2_buf* [$master getName]]} continue
            if {[$net getSigType] ne "CLOCK" && ![string match clkbuf* [$inst getName]]} continue
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $iterm $x $y]
            }
            if {[llength $loads] <= $limit} continue

            # Cut the loads into runs along the longer spread
            set xs [lsort -real [lmap load $loads {lindex $load 1}]]
            set ys [lsort -real [lmap load $loads {lindex $load 2}]]
            set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
            set loads [lsort -real -index $axis $loads]
            set groups [expr {([llength $loads] + $limit - 1) / $limit}]
            set size [expr {([llength $loads] + $groups - 1) / $groups}]
            set input [[$inst findITerm A] getNet]
            lappend changed $net $input

            # Give every run but the first a twin
            for {set group 1} {$group < $groups} {incr group} {
                set index 0
                while {[$block findInst [$inst getName]_split_$index] ne "NULL"} { incr index }
                set twin [odb::dbInst_create $block $master [$inst getName]_split_$index]
                set twin_net [odb::dbNet_create $block [$net getName]_split_$index]
                $twin_net setSigType CLOCK
                [$twin findITerm A] connect $input
                [$twin findITerm X] connect $twin_net
                set moved [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
                set sum_x 0
                set sum_y 0
                foreach load $moved {
                    lassign $load iterm x y
                    $iterm disconnect
                    $iterm connect $twin_net
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                }
                set count [llength $moved]
                $twin setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
                $twin setPlacementStatus PLACED
                lappend changed $twin_net
                puts "clock: [$inst getName] drove [llength $loads] loads; [$twin getName] takes $count of them"
            }
            incr split
        }
        if {!$split} break
    }
    return [lsort -unique $changed]
}
