# Partition edge diodes

# Place a diode beside each partition input and each gate that a partition output drives
# The partition's abstract carries its pins' gate and diffusion areas but none of its metal, so the
# top's antenna repair misses these nets, and the kit's deck passes them because it counts a
# driver that only a higher metal joins. The stricter deck (make antenna-strict) found three over
# Ant.b on the release top, each from a partition output to a hold cell just outside the
# partition. A later call adds a diode only where the pin or gate has none within reach. Clock
# nets get none, since their only top gates are the tree's own buffers.
source flow/antenna_margin.tcl
set partition_diode_master $diode_master
set partition_diode_reach 10.0
# A diode for a partition pin stands this far outside the partition's edge, before legalizing
set partition_diode_offset 3.0
# Nets whose pins all lie within a box of this half perimeter get none. At the kit's Ant.b ratio
# of 200, the smallest gate in the library (about 0.1 um2 of poly on sg13g2_dlygate4sd3_1's input,
# by its LEF's ANTENNAGATEAREA) takes 20 um2 of one metal, 100 um of a minimum-width Metal2 wire;
# a net within this span can't come near that. The pixel ports' buffers stand at the partitions'
# pins (flow/rex_top/ports.tcl), and diodes crowded into the one row between a partition's south
# edge and the core's edge were legalized up to 53 um away, lengthening the nets they were for.
set partition_diode_min_span 40.0

# Half perimeter of the box round a net's pins, in database units
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    if {[llength $xs] < 2} { return 0 }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Add the missing diodes around every instance of tap_master; returns the number added
proc add_partition_diodes {tap_master} {
    global partition_diode_reach partition_diode_offset partition_diode_master
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set reach [expr {round($partition_diode_reach * $micron)}]
    set offset [expr {round($partition_diode_offset * $micron)}]
    set min_span [expr {round($::partition_diode_min_span * $micron)}]
    set short 0
    set at_inputs 0
    set at_gates 0
    set partitions 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tap_master} continue
        incr partitions
        set box [$inst getBBox]
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[net_span $net] < $min_span} {
                incr short
                continue
            }
            if {[$iterm isInputSignal]} {
                # Beside the input pin, just outside the partition's nearest edge
                lassign [$iterm getAvgXY] found x y
                if {!$found} { error "partition diodes: no shape for [$inst getName]/[[$iterm getMTerm] getName]" }
                set gaps [list [expr {$x - $x0}] [expr {$x1 - $x}] [expr {$y - $y0}] [expr {$y1 - $y}]]
                set edge [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
                switch $edge {
                    0 { set x [expr {$x0 - $offset - 2 * $micron}] }
                    1 { set x [expr {$x1 + $offset}] }
                    2 { set y [expr {$y0 - $offset - 4 * $micron}] }
                    3 { set y [expr {$y1 + $offset}] }
                }
                if {[diode_near $net $x $y [expr {$reach + $offset + 4 * $micron}]]} continue
                place_diode $net $x $y partition_diode
                incr at_inputs
            } elseif {[$iterm isOutputSignal]} {
                # Beside each standard cell's input on the net that the pin drives
                foreach load [$net getITerms] {
                    set load_inst [$load getInst]
                    if {[[$load_inst getMaster] isBlock] || ![$load isInputSignal]} continue
                    if {[[$load_inst getMaster] getName] eq $partition_diode_master} continue
                    lassign [$load_inst getLocation] x y
                    if {[diode_near $net $x $y $reach]} continue
                    place_diode $net $x $y partition_diode
                    incr at_gates
                }
            }
        }
    }
    if {!$partitions} { error "partition diodes: no instance of $tap_master" }
    puts "partition diodes: $at_inputs added at partition inputs, $at_gates beside gates that partitions drive, $short partition pins on nets spanning under $::partition_diode_min_span um left without"
    return [expr {$at_inputs + $at_gates}]
}
