# Floorplan and scan targets

set level $::env(LEVEL)
set settings $::env(SETTINGS)
set failures 0

# Read the open rows of the pending list
# A miss whose key is listed there is reported as open and does not fail the run.
set pending_keys {}
set open_keys {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(targets/\S+)\s+\S} $line -> key]} {
            lappend pending_keys $key
        }
    }
    close $handle
}

# Report one target and count a miss
proc target {ok text {key ""}} {
    global failures pending_keys
    if {$ok} {
        puts "target met: $text"
    } elseif {$key ne "" && [lsearch -exact $pending_keys $key] >= 0} {
        puts "target OPEN ($key in signoff/pending): $text"
        lappend ::open_keys $key
    } else {
        puts "target MISSED: $text"
        incr failures
    }
}

# Hold the settings to the specification's targets
puts "targets: reading $settings"
source $settings
foreach orientation $macro_orientations {
    target [expr {$orientation in {R0 MX}}] "allowed macro orientation $orientation is R0 or MX"
}
if {$level eq "rex_tap"} {
    set places $sram_places
    target [expr {$scan_chains == 4}] "scan chain count setting $scan_chains is 4"
    target [expr {[lindex $signal_layers 1] eq "Metal5"}] "top signal layer [lindex $signal_layers 1] is Metal5"
    target [expr {$grid_layer eq "TopMetal1"}] "grid layer $grid_layer is TopMetal1"
    target [expr {abs($utilization_target - 0.56) < 0.005}] "utilization target $utilization_target is 0.56"
    target [expr {$utilization_limit <= 0.60}] "utilization limit $utilization_limit is at most 0.60"
    target [expr {$sram_halo > 0}] "SRAM halo $sram_halo um is set"
} else {
    set places [concat $tap_places $sram_places]
    target [expr {[llength $core_scan_chains] == 3 && [llength $axi_scan_chains] == 1}] \
        "top scan chains [llength $core_scan_chains] on clk and [llength $axi_scan_chains] on aclk are 3 and 1"
    target [expr {[lindex $signal_layers 1] eq "TopMetal2"}] "top signal layer [lindex $signal_layers 1] is TopMetal2"
    target [expr {[lindex $grid_layers end] eq "TopMetal2"}] "top grid layer [lindex $grid_layers end] is TopMetal2"
    target [expr {$tap_halo > 0 && $sram_halo > 0}] "macro halos $tap_halo and $sram_halo um are set"
}
foreach place $places {
    target [expr {[lindex $place 2] in {R0 MX}}] "macro placed [lindex $place 2] at [lrange $place 0 1]"
}

# Stop here when no placed database is given
if {![info exists ::env(DATABASE)] || $::env(DATABASE) eq ""} {
    if {$failures} { error "targets: $failures missed in the settings" }
    puts "targets: settings met, no database given"
    return
}

# Read the placed design
read_db $::env(DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "targets: reading $::env(DATABASE)"

# Area of the overlap of two boxes {x1 y1 x2 y2}
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set w [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set h [expr {min($ay2, $by2) - max($ay1, $by1)}]
    if {$w <= 0 || $h <= 0} { return 0.0 }
    return [expr {double($w) * $h}]
}

# Collect macros with their keep-outs, and the standard cells but fill
set keepouts {}
set cells {}
set partitions {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$inst getMaster] isBlock]} {
        set name [$inst getName]
        target [expr {[$inst getOrient] in {R0 MX}}] "macro $name is placed [$inst getOrient]"
        set master [[$inst getMaster] getName]
        set halo [expr {round(($master eq "rex_tap" ? $tap_halo : $sram_halo) * $micron)}]
        lassign $corners x1 y1 x2 y2
        lappend keepouts [list $name [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]]
        if {$master eq "rex_tap"} { lappend partitions [list $x1 $x2 $name] }
    } elseif {![string match sg13g2_fill* [[$inst getMaster] getName]] && ![string match sg13g2_decap* [[$inst getMaster] getName]]} {
        lappend cells [list [$inst getName] $corners]
    }
}

# Every pair of macros stands at least 1 um apart
# Abutting SRAMs put their edge shapes closer than the kit's Metal2 and NWell spacing, which the
# partition's own checks, taking SRAMs as black boxes, cannot see.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set closest ""
for {set i 0} {$i < [llength $macro_boxes]} {incr i} {
    lassign [lindex $macro_boxes $i] a ax1 ay1 ax2 ay2
    for {set j [expr {$i + 1}]} {$j < [llength $macro_boxes]} {incr j} {
        lassign [lindex $macro_boxes $j] b bx1 by1 bx2 by2
        set gap [expr {double(max($bx1 - $ax2, $ax1 - $bx2, $by1 - $ay2, $ay1 - $by2)) / $micron}]
        if {$closest eq "" || $gap < [lindex $closest 0]} { set closest [list $gap $a $b] }
        target [expr {$gap >= 1.0}] "macros $a and $b stand [format %.2f $gap] um apart, at least 1 um"
    }
}
if {$closest ne ""} {
    puts "targets: closest macros [lindex $closest 1] and [lindex $closest 2] at [format %.2f [lindex $closest 0]] um"
}

# Keep-outs around macros hold no cells
# A cell counts by its centre, because global placement leaves cells overlapping row ends. The
# top's rows under the partitions' pixel pins are laid inside the halo on purpose, for the pixel
# ports' buffers, so a cell on one of them is counted apart.
set row_boxes {}
foreach row [$block getRows] {
    if {[string match pixel_row_* [$row getName]]} {
        set box [$row getBBox]
        lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set intruders 0
set on_pixel_rows 0
foreach cell $cells {
    lassign $cell name box
    lassign $box x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set on_row 0
    foreach row $row_boxes {
        if {[overlap [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $row] > 0} { set on_row 1 }
    }
    if {$on_row} {
        incr on_pixel_rows
        continue
    }
    foreach keepout $keepouts {
        if {[overlap [list $x $y [expr {$x + 1}] [expr {$y + 1}]] [lindex $keepout 1]] > 0} {
            incr intruders
            if {$intruders <= 5} { puts "cell $name lies in the keep-out of [lindex $keepout 0]" }
        }
    }
}
target [expr {$intruders == 0}] "$intruders cells in macro keep-outs"
if {[llength $row_boxes]} { puts "targets: $on_pixel_rows cells on the pixel rows under the partitions" }

# Channels between partitions are no wider than 30 um
set partitions [lsort -integer -index 0 $partitions]
for {set i 1} {$i < [llength $partitions]} {incr i} {
    set gap [expr {double([lindex $partitions $i 0] - [lindex $partitions [expr {$i - 1}] 1]) / $micron}]
    target [expr {$gap > 0 && $gap <= 30.0}] "channel of [format %.2f $gap] um west of [lindex $partitions $i 2]"
}

# Utilization of each partition region
# Tree and repair add 15 to 20% to the cell area after placement, so a placed region may
# sit up to 10 points under the target and still reach it at routing.
if {$level eq "rex_tap"} {
    foreach {region corners} $regions {
        set box {}
        foreach value $corners { lappend box [expr {round($value * $micron)}] }
        lassign $box x1 y1 x2 y2
        set free [expr {double($x2 - $x1) * ($y2 - $y1)}]
        foreach keepout $keepouts {
            set free [expr {$free - [overlap $box [lindex $keepout 1]]}]
        }
        set used 0.0
        foreach cell $cells {
            set used [expr {$used + [overlap $box [lindex $cell 1]]}]
        }
        set utilization [expr {$used / $free}]
        target [expr {$utilization <= $utilization_limit}] \
            "region $region at [format %.1f [expr {100 * $utilization}]]% is at most [format %.0f [expr {100 * $utilization_limit}]]%"
        target [expr {$utilization >= $utilization_target - 0.10}] \
            "region $region at [format %.1f [expr {100 * $utilization}]]% is within 10 points under [format %.0f [expr {100 * $utilization_target}]]%" \
            targets/$level/region_$region
    }
}

# Pins: pixel ports on the south edge, the rest on the north edge
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[string match pix* $name]} {
        set ok [expr {[$box yMin] == [$die yMin]}]
        set side south
    } else {
        set ok [expr {[$box yMax] == [$die yMax]}]
        set side north
    }
    if {!$ok} { target 0 "pin $name is on the $side edge" }
}
target 1 "every pixel pin on the south edge and every other pin on the north edge, if no pin was named above"

# Routing layers
set top_layer [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
target [expr {$top_layer eq [lindex $signal_layers 1]}] "signals route up to $top_layer"
foreach net {VDD VSS} {
    set layers {}
    foreach pin [[$block findBTerm $net] getBPins] {
        foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
    set expected [expr {$level eq "rex_tap" ? $grid_layer : [lindex $grid_layers end]}]
    target [expr {[lsort -unique $layers] eq $expected}] "$net pins are on [lsort -unique $layers]"
}

# The flop whose scan input a net reaches, through at most depth buffers
proc next_scan_flop {net depth} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
    }
    if {$depth == 0} { return "" }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
            set flop [next_scan_flop [[$inst findITerm X] getNet] [expr {$depth - 1}]]
            if {$flop ne ""} { return $flop }
        }
    }
    return ""
}

# Whether a net reaches a port, through at most depth buffers
proc reaches_port {net name depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} { return 1 }
    }
    if {$depth == 0} { return 0 }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            if {[reaches_port [[$inst findITerm X] getNet] $name [expr {$depth - 1}]]} { return 1 }
        }
    }
    return 0
}

# Scan chains: each of the flow's chains runs from its scan_in port to its scan_out port
# Repair can string several buffers on a long scan wire: the release run's top has five between
# scan_in[16] and its first flop, where this check once allowed four.
set scan_buffer_depth 12
set chains [expr {$level eq "rex_tap" ? [lsort -integer [concat [lrange {0 1 2 3 4 5 6 7} 0 [expr {$scan_chains - 1}]]]] : [concat $core_scan_chains $axi_scan_chains]}]
foreach index $chains {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    while {[set flop [next_scan_flop $net $scan_buffer_depth]] ne ""} {
        incr length
        set net [[$flop findITerm Q] getNet]
    }
    set ends [reaches_port $net "scan_out\[$index\]" $scan_buffer_depth]
    target [expr {$length > 0 && $ends}] "scan chain $index runs $length flops from scan_in\[$index\] to scan_out\[$index\]"
}

# Fail a pending row of this level under which nothing is open
foreach key $pending_keys {
    if {[string match "targets/$level/*" $key] && [lsearch -exact $open_keys $key] < 0} {
        puts "target MISSED: $key stands in signoff/pending but nothing under it is open; remove the row"
        incr failures
    }
}

if {$failures} { error "targets: $failures missed" }
if {[llength $open_keys]} {
    puts "targets: all met but [llength $open_keys] open in signoff/pending"
} else {
    puts "targets: all met"
}
