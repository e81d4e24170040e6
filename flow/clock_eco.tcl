# Clock ECO on the routed database
# Mends two faults of the built clock trees that only the routed levels showed, then repairs the
# timing that the change moves, and routes the changed nets. It reads one saved stage (ECO_FROM)
# with the sign-off command's parasitics of it and saves another (ECO_TO).
#
# Far sinks. The tree builder can hang a register straight on a branch net whose buffer stands
# far away. On the fourth pass's partition, L1's read register rd_data[29] hung on a level-6
# branch whose buffer the legalizer had put north of the SRAM stack, 575 um away, and saw a
# 310 ps clock edge at typical against 150. On the top, the tracking loop's parity registers
# hung on a search gate's branch up to 1.1 mm away (304 ps). Each register clock pin farther
# than clock_sink_distance from its driver is moved to the nearest leaf net of the same clock
# root and polarity with room for it and an arrival close to the pin's; where none is near, a
# chain of buffers is laid from the driver to the register.
#
# Gated branches (the top). The tree builder balances gated branches against the ungated tree
# coarsely. On the fourth pass's top, the 1,821 registers behind the tracking loop's gate
# u_tracking.u_loop_gate arrived 0.54 ns ahead of the ungated registers' mean at slow (4.82
# against 5.36 ns), and the loop's curvature paths, launched from ungated registers, missed
# setup by 0.32 ns. Each clock gate of clk whose registers' mean arrives more than
# clock_balance_tolerance ahead of the ungated registers' mean gets buffers at its clock pin.

source flow/stage.tcl
source flow/eco_procs.tcl
source flow/clock.tcl
set from $::env(ECO_FROM)
set to $::env(ECO_TO)

# A register clock pin is mended when it stands farther than clock_sink_distance from its
# driver and its edge at slow is slower than clock_sink_slew (sign-off's limit is 150 ps at
# typical, where edges are about a quarter faster than at slow). The top's distance is 100 um:
# at 250 um, two search-gated registers of the tracking loop 215 um from a heavily loaded
# branch's buffer kept 209 ps at typical. It moves to a leaf within
# clock_leaf_reach whose driver arrives within clock_sink_window of the pin, or else gets a
# chain with buffers at most clock_chain_spacing apart. Gated branches are balanced to within
# clock_balance_tolerance in the top only: the partition's paths across its gated branches pass.
set clock_sink_distance [expr {$level eq "rex_top" ? 100.0 : 250.0}]
set clock_sink_slew 0.15
set clock_leaf_reach 150.0
set clock_chain_spacing 250.0
set clock_sink_window 0.30
set clock_balance_tolerance [expr {$level eq "rex_top" ? 0.10 : 0.0}]
set clock_buffer sg13g2_buf_8

# Cells that pass a clock on without gating it
proc clock_repeater {master} {
    foreach pattern {sg13g2_buf* sg13g2_inv* sg13g2_dlygate*} {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

# The root of a clock net: the gate cell or port above it past buffers and inverters, with the
# number of inverters on the way
proc clock_root {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list [$net getName] $inversions] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![clock_repeater $master]} { return [list [$inst getName] $inversions] }
        if {[string match sg13g2_inv* $master]} { incr inversions }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return [list [$inst getName] $inversions] }
    }
    error "clock: no root within 64 levels above [$net getName]"
}

proc location_um {iterm} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    return [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}

# The timer's pin of a database pin
proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_arrival {iterm} {
    return [get_property [sta_pin $iterm] arrival_max_rise]
}

# Register clock pins of the level's standard cells, as database pins
proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        if {[$iterm getNet] eq "NULL"} continue
        lappend pins $iterm
    }
    return $pins
}

# Leaf nets that can take one more load: driven by a clock buffer, within the fanout limit
proc leaf_nets {limit} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads >= $limit} continue
        lappend leaves [list $net [clock_root $net] [location_um $driver] [pin_arrival $driver] $loads]
    }
    return $leaves
}

proc rehang_far_clock_sinks {distance slew reach spacing window master} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set leaves [leaf_nets 8]
    set rehung {}
    set chained 0
    foreach iterm [register_clock_pins] {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [location_um $iterm] px py
        lassign [location_um $driver] dx dy
        set far [expr {abs($px - $dx) + abs($py - $dy)}]
        if {$far <= $distance} continue
        if {[get_property [sta_pin $iterm] slew_max_rise] <= $slew} continue
        set name [[$iterm getInst] getName]
        set root [clock_root $net]
        set arrival [pin_arrival $iterm]

        # The nearest leaf of the same root and polarity within the distance and the window
        set best {}
        set index 0
        foreach leaf $leaves {
            lassign $leaf leaf_net leaf_root location leaf_arrival loads
            lassign $location lx ly
            set near [expr {abs($px - $lx) + abs($py - $ly)}]
            if {$leaf_net ne $net && $leaf_root eq $root && $near <= $reach && abs($leaf_arrival - $arrival) <= $window
                && (![llength $best] || $near < [lindex $best 1])} {
                set best [list $index $near]
            }
            incr index
        }
        if {[llength $best]} {
            lassign $best index near
            set leaf_net [lindex $leaves $index 0]
            $iterm disconnect
            $iterm connect $leaf_net
            foreach changed [list $net $leaf_net] {
                if {[$changed getWire] ne "NULL"} { odb::dbWire_destroy [$changed getWire] }
            }
            lset leaves $index 4 [expr {[lindex $leaves $index 4] + 1}]
            if {[lindex $leaves $index 4] >= 8} { set leaves [lreplace $leaves $index $index] }
            puts "clock: $name stood [format %.0f $far] um from its driver; moved to [$leaf_net getName], [format %.0f $near] um away"
            lappend rehung [list $name leaf [format %.0f $far] [format %.0f $near]]
            continue
        }

        # No leaf near: a chain of buffers from the driver to the register, the last one beside it
        # Even steps at most the spacing apart: a register nearer than the spacing gets one buffer.
        $iterm disconnect
        set steps [expr {max(1, int(ceil($far / $spacing)))}]
        set chain [clock_chain $block [[ord::get_db] findMaster $master] $net [expr {int($px * $micron)}] [expr {int($py * $micron)}] \
            [expr {int($far / $steps * $micron) - 1}] clock_sink_chain_$chained]
        $iterm connect [lindex $chain 2]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        puts "clock: $name stood [format %.0f $far] um from its driver; fed through [llength [lindex $chain 0]] chain buffers"
        lappend rehung [list $name chain [format %.0f $far] [llength [lindex $chain 0]]]
        incr chained
    }
    puts "clock: [llength $rehung] register clock pins stood more than $distance um from their drivers with edges over $slew ns at slow"
    return $rehung
}

# Each clock gate's registers and their mean arrival at slow, with the ungated registers of a
# port as the reference; the gates are those whose own clock comes from the port ungated
proc clock_groups {port} {
    set groups {}
    foreach iterm [register_clock_pins] {
        set root [lindex [clock_root [$iterm getNet]] 0]
        dict lappend groups $root [pin_arrival $iterm]
    }
    set means {}
    dict for {root arrivals} $groups {
        set sum 0.0
        foreach arrival $arrivals { set sum [expr {$sum + $arrival}] }
        dict set means $root [list [expr {$sum / [llength $arrivals]}] [llength $arrivals]]
    }
    return $means
}

proc gate_clock_pin {gate} {
    set inst [[ord::get_db_block] findInst $gate]
    if {$inst eq "NULL"} { return NULL }
    return [$inst findITerm CLK]
}

proc balance_gated_clocks {port tolerance master} {
    set means [clock_groups $port]
    if {![dict exists $means $port]} { error "clock: no register hangs ungated on $port" }
    set reference [lindex [dict get $means $port] 0]
    puts "clock: ungated registers of $port at a mean of [format %.3f $reference] ns"
    set counts {}
    for {set round 0} {$round < 3} {incr round} {
        set inserted 0
        dict for {gate entry} $means {
            lassign $entry mean registers
            set pin [gate_clock_pin $gate]
            if {$pin eq "NULL"} continue
            if {[lindex [clock_root [$pin getNet]] 0] ne $port} continue
            set early [expr {$reference - $mean}]
            if {$early <= $tolerance} continue
            # About 0.10 ns a buffer at slow, as the tree's own delay buffers; a round adds at
            # most what the lateness asks for and the next round measures again
            set count [expr {max(1, int($early / 0.10))}]
            lassign [location_um $pin] x y
            set done [expr {[dict exists $counts $gate] ? [dict get $counts $gate] : 0}]
            for {set i 0} {$i < $count} {incr i} {
                set n [expr {$done + $i}]
                set tag [regsub -all {[^A-Za-z0-9]} $gate _]
                insert_buffer -buffer_cell $master -load_pins [sta_pin $pin] \
                    -location [list [expr {$x - 4.0 * ($n + 1)}] $y] \
                    -buffer_name clock_balance_${tag}_$n -net_name clock_balance_net_${tag}_$n
            }
            dict set counts $gate [expr {$done + $count}]
            incr inserted $count
            puts "clock: $gate, $registers registers at [format %.3f $mean] ns, [format %.3f $early] ns early: $count buffers"
        }
        if {!$inserted} break
        estimate_parasitics -placement
        read_parasitics
        set means [clock_groups $port]
    }
    dict for {gate entry} $means {
        lassign $entry mean registers
        puts "clock: [format %-48s $gate] [format %5d $registers] registers at a mean of [format %.3f $mean] ns"
    }
    return $counts
}

# Open the stage in shift mode, as the timing ECO does: the clock changes and shift-mode hold
# come first, then the func constraints are read over the shift ones
open_stage $from shift
read_parasitics
report_worst_slack -max
report_worst_slack -min

set masters [begin_eco]
set block [ord::get_db_block]
set before [llength [$block getInsts]]

rehang_far_clock_sinks $clock_sink_distance $clock_sink_slew $clock_leaf_reach $clock_chain_spacing $clock_sink_window $clock_buffer
# insert_buffer stops on nets that changed since the last estimate (EST-0104)
estimate_parasitics -placement
read_parasitics
if {$clock_balance_tolerance > 0} {
    balance_gated_clocks clk $clock_balance_tolerance $clock_buffer
}
estimate_parasitics -placement
read_parasitics

# Repair shift-mode hold, then setup and hold in func
report_worst_slack -min
repair_timing -hold -hold_margin $eco_hold_margin
read_constraints constraints/${level}_func.sdc
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -sequence "sizeup,buffer"
repair_timing -hold -hold_margin $eco_hold_margin
report_worst_slack -max
report_worst_slack -min
end_eco $masters $to $before
