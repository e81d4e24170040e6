# Top clock trunk

source flow/rex_top/trunk.tcl
set trunk_prefix clock_trunk
set trunk_split_root 1

# The register trunk runs one strap gap above the clock trunk
set register_trunk_y [expr {$trunk_y + 60.0}]
set clock_pad_master sg13g2_buf_8

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A balanced buffer tree along a line from x0 to x1, fed from a net: each buffer drives two
# children at the middles of its span's halves, so that every leaf lies the same wire length
# and number of buffers from the root; returns the leaves as {inst x}, west to east
proc lay_buffer_tree {source_net prefix x0 x1 y levels} {
    set x [expr {($x0 + $x1) / 2.0}]
    set inst [place_trunk_buffer $prefix $x $y]
    [$inst findITerm A] connect $source_net
    if {$levels == 0} { return [list [list $inst $x]] }
    set net [trunk_output_net $inst ${prefix}_net]
    return [concat [lay_buffer_tree $net ${prefix}_0 $x0 $x $y [expr {$levels - 1}]] \
        [lay_buffer_tree $net ${prefix}_1 $x $x1 $y [expr {$levels - 1}]]]
}

# Input pins of a net's loads
proc net_loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] || ![$iterm isOutputSignal] ? $iterm : [continue]}}
}

proc is_clock_gate {inst} {
    return [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
}

# Nearest buffer of a line to a point, by x
proc nearest_line_buffer {line x} {
    return [lindex [lsort -real -index 1 [lmap buffer $line {list [lindex $buffer 0] [expr {abs([lindex $buffer 1] - $x)}]}]] 0 0]
}

# A root buffer at a point, fed from a line buffer, driving the given pins; returns its net
proc hang_clock_root {source name x y pins} {
    set root [place_trunk_buffer $name $x $y]
    trunk_drive $source $root ${name}_feed
    set net [trunk_output_net $root ${name}_net]
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    return [list $root $net]
}

# Centroid of pins, in database units
proc pin_centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}

# Give a clock gate a copy for each line buffer that its registers lie nearest to, each copy
# taking those registers, at their centroid; returns the new copies
proc clone_clock_gate {gate line} {
    set block [ord::get_db_block]
    set output [[$gate findITerm GCLK] getNet]
    set groups [dict create]
    foreach iterm [net_loads $output] {
        lassign [$iterm getAvgXY] found x y
        dict lappend groups [[nearest_line_buffer $line [um $x]] getName] $iterm
    }

    # Leave the largest group on the gate, moved to its registers' centroid
    set largest [lindex [lsort -integer -decreasing -index 1 [lmap {name pins} $groups {list $name [llength $pins]}]] 0 0]
    $gate setLocation {*}[pin_centroid [dict get $groups $largest]]
    set clones {}
    dict for {name pins} $groups {
        if {$name eq $largest} continue
        set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$name]
        foreach iterm [$gate getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isOutputSignal] || [$net isSpecial]} continue
            [$clone findITerm [[$iterm getMTerm] getName]] connect $net
        }
        set gated [odb::dbNet_create $block [$output getName]_$name]
        $gated setSigType CLOCK
        [$clone findITerm GCLK] connect $gated
        $clone setLocation {*}[pin_centroid $pins]
        $clone setPlacementStatus PLACED
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $gated
        }
        lappend clones $clone
    }
    if {[llength $clones]} {
        puts "clock trunk: [$gate getName] split over [dict size $groups] register trunk leaves"
    }
    return $clones
}

# Hang the registers on a root beside the nearest line buffer, at their centroid, and each clock
# gate on a root of its own beside it; returns {root net pins kind} for each branch
proc hang_clock_branches {sinks line prefix} {
    set pieces [dict create]
    set branches {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        set source [nearest_line_buffer $line [um $x]]
        set inst [$iterm getInst]
        if {[is_clock_gate $inst]} {
            set name ${prefix}_gate_[llength $branches]
            lassign [hang_clock_root $source $name [um $x] [expr {[um $y] + 4.0}] [list $iterm]] root net
            lappend branches [list $root $net [list $iterm] gate]
        } else {
            dict lappend pieces [$source getName] $iterm
        }
    }
    set index 0
    foreach buffer $line {
        lassign $buffer source x
        if {![dict exists $pieces [$source getName]]} continue
        set members [dict get $pieces [$source getName]]
        set count [llength $members]
        lassign [pin_centroid $members] cx cy
        set cx [um $cx]
        set cy [um $cy]
        lassign [hang_clock_root $source ${prefix}_$index $cx $cy $members] root net
        puts [format "clock trunk: region %d of %d registers at x %.0f um, rooted at (%.0f, %.0f) um" $index $count $x $cx $cy]
        lappend branches [list $root $net $members region]
        incr index
    }
    return $branches
}

# Output nets of the clock gates below the given nets, to any depth
proc gated_clock_nets {nets} {
    set gated {}
    set pending $nets
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            set output [[$inst findITerm GCLK] getNet]
            if {$output eq "NULL" || $output in $gated} continue
            lappend gated $output
            lappend pending $output
        }
    }
    return $gated
}

proc pin_arrival_max {name} {
    return [get_property [get_pins $name] arrival_max_rise]
}

# Register clock pins below a net, through clock buffers and gates
proc clock_tree_registers {net} {
    set registers {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf* $master] || [string match sg13g2_*lgcp* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            } elseif {![[$inst getMaster] isBlock]} {
                lappend registers $iterm
            }
        }
    }
    return $registers
}

# Mean slow arrival at the register clock pins among a list of pins
proc mean_pin_arrival {iterms} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
        set sum [expr {$sum + [pin_arrival_max [$inst getName]/[[$iterm getMTerm] getName]]}]
        incr count
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# Put buffers in front of each instance's input until its measure reaches the target
# Each item is {inst target measure prefix}, the measure a script that returns ns. All items are
# padded together, one estimate of the parasitics a round, at a step first taken as 0.1 ns a
# buffer and then as each item's own last step.
proc pad_clock_inputs {items} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::clock_pad_master]
    set state {}
    foreach item $items {
        lassign $item inst target measure prefix
        lappend state [list 0 [eval $measure] 0.1]
    }
    set starts [lmap entry $state {lindex $entry 1}]
    for {set round 0} {$round < 6} {incr round} {
        set added 0
        set next {}
        foreach item $items entry $state {
            lassign $item inst target measure prefix
            lassign $entry count now step
            set batch 0
            if {$now < $target - 0.05} {
                set batch [expr {max(1, int(round(($target - $now) / $step)))}]
            }
            lassign [$inst getLocation] x y
            for {set i 0} {$i < $batch} {incr i} {
                set input [$inst findITerm A]
                set cell [odb::dbInst_create $block $master ${prefix}_$count]
                set padded [odb::dbNet_create $block ${prefix}_net_$count]
                $padded setSigType CLOCK
                [$cell findITerm A] connect [$input getNet]
                [$cell findITerm X] connect $padded
                $input disconnect
                $input connect $padded
                $cell setLocation [expr {$x - [dbu [expr {6.0 * ($count % 8 + 1)}]]}] [expr {$y - [dbu [expr {8.0 * ($count / 8 + 1)}]]}]
                $cell setPlacementStatus PLACED
                incr count
            }
            incr added $batch
            lappend next [list $count $now $step $batch]
        }
        if {!$added} break
        estimate_parasitics -placement
        set state {}
        foreach item $items entry $next {
            lassign $item inst target measure prefix
            lassign $entry count before step batch
            set now [eval $measure]
            if {$batch > 0 && $now > $before} { set step [expr {max(0.03, ($now - $before) / $batch)}] }
            lappend state [list $count $now $step]
        }
    }
    foreach item $items entry $state start $starts {
        lassign $item inst target measure prefix
        lassign $entry count now
        puts [format "clock trunk: %s padded by %d buffers from %.3f to %.3f ns (target %.3f ns)" [$inst getName] $count $start $now $target]
    }
}
