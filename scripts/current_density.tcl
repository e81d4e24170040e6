# Power grid current density

# Show progress in order with the tools' messages
fconfigure stdout -buffering line

set corner $::env(CORNER)
set failures {}

# Note a failure and go on, so that one run shows every fault
proc fail {text} {
    lappend ::failures $text
    puts "current density FAIL: $text"
}

# Find the inputs
foreach name {DATABASE REPORT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "current density: $name is not set"
    }
}
set limits_file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
if {[info exists ::env(LIMITS_LEF)]} {
    set limits_file $::env(LIMITS_LEF)
}
foreach file [list $::env(DATABASE) $limits_file] {
    if {![file readable $file]} {
        error "current density: cannot read $file"
    }
}
set reports $::env(REPORT_DIR)
file mkdir $reports

# Read the DC current limits of every layer
# Routing layers give mA per um of width. A cut layer's figure is taken as mA per cut, as the
# kit's process specification (section Maximum Current Densities) gives it, although the LEF
# standard would read it per um2 of cut area.
set handle [open $limits_file]
set text [read $handle]
close $handle
set limits {}
set layer_types {}
set layer ""
foreach line [split $text "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {$layer eq ""} {
        continue
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
        dict set layer_types $layer $type
    } elseif {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
        dict set limits $layer $value
    } elseif {[regexp {DCCURRENTDENSITY} $line]} {
        error "current density: the DCCURRENTDENSITY of $layer in $limits_file is in a form that this script does not read"
    }
}
if {![dict size $limits]} {
    error "current density: $limits_file gives no DCCURRENTDENSITY"
}
puts "current density: limits from $limits_file"
dict for {layer value} $limits {
    puts [format "  %-10s %-8s %6s %s" $layer [dict get $layer_types $layer] $value \
        [expr {[dict get $layer_types $layer] eq "CUT" ? "mA per cut" : "mA/um"}]]
}

# Read the design and the kit's timing views of one corner
source flow/kit.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set design [$block getName]
if {$design eq "rex_top"} {
    source flow/rex_top/views.tcl
}
puts "current density: $design from $::env(DATABASE), corner $corner"

# Read the constraints for clocks and port loads
set constraints constraints/${design}_func.sdc
if {[info exists ::env(SDC)]} {
    set constraints $::env(SDC)
}
read_sdc $constraints
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    puts "current density: parasitics from $::env(SPEF)"
} else {
    estimate_parasitics -placement
    puts "current density: parasitics estimated from the placement"
}

# Read the hardened blocks' power
# A block's Liberty view carries no power, so its own run's total is given in MACRO_POWER as
# master and milliwatt pairs (rex_tap 90.1). It replaces whatever the timer or a table gives.
set macro_power {}
if {[info exists ::env(MACRO_POWER)]} {
    set macro_power $::env(MACRO_POWER)
}

# Read the power table of sign-off's workload run
# Without one, the timer's default activity of 0.1 toggles a cycle at every input is
# propagated through the logic.
set table {}
if {[info exists ::env(POWER_TABLE)]} {
    if {![file readable $::env(POWER_TABLE)]} {
        error "current density: cannot read the power table $::env(POWER_TABLE)"
    }
    set handle [open $::env(POWER_TABLE)]
    gets $handle header
    if {[lindex [split $header \t] 5] ne "total_w"} {
        error "current density: $::env(POWER_TABLE) has no total_w column"
    }
    while {[gets $handle line] >= 0} {
        dict set table [lindex [split $line \t] 0] [lindex [split $line \t] 5]
    }
    close $handle
    if {[dict size $table] != [llength [$block getInsts]]} {
        error "current density: the power table has [dict size $table] instances, the design [llength [$block getInsts]]"
    }
    puts "current density: power of [dict size $table] instances from $::env(POWER_TABLE)"
} else {
    set_power_activity -input -activity 0.1

    # Hold the tie cells' outputs still
    # The timer otherwise gives these constant nets an infinite activity at the top level.
    set ties [get_cells -quiet -filter "ref_name =~ sg13g2_tie*"]
    if {[llength $ties]} {
        set_power_activity -pins [get_pins -of_objects $ties -filter "direction == output"] -density 0
    }
    puts "current density: power from the default activity, 0.1 at every input, with no workload"
}

# Set the power of each instance
set scene [sta::cmd_scene]
set watts 0.0
set negligible 0
foreach inst [get_cells *] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set db_inst [sta::sta_to_db_inst $inst]
    set master [get_property $inst ref_name]
    if {[dict exists $macro_power $master]} {
        set power [expr {[dict get $macro_power $master] / 1000.0}]
        puts "current density: $name draws [dict get $macro_power $master] mW"
    } elseif {[dict size $table]} {
        if {![dict exists $table $name]} {
            error "current density: the power table has no row for $name"
        }
        set power [dict get $table $name]
    } else {
        set power [lindex [sta::instance_power $inst $scene] 3]
    }
    set macro [[$db_inst getMaster] isBlock]

    # Count the antenna diodes' slightly negative leakage as none
    if {![catch {expr {$power < 0 && $power > -1e-9 && !$macro}} small] && $small} {
        incr negligible
        set power 0.0
    }
    if {[catch {expr {$power > 0 || ($power == 0 && !$macro)}} valid] || !$valid} {
        error "current density: $name ($master) has a power of $power W; a hardened block needs MACRO_POWER"
    }
    if {[dict exists $macro_power $master] || [dict size $table]} {
        set_pdnsim_inst_power -inst [$db_inst getName] -power $power -corner $corner
    }
    set watts [expr {$watts + $power}]
}

if {$negligible} {
    puts "current density: $negligible cells with a negative power above -1 nW counted as drawing none"
}

# Write the total for the level above
set handle [open [file join $reports power_mw] w]
puts $handle [format %.2f [expr {$watts * 1000}]]
close $handle
puts "current density: $design draws [format %.2f [expr {$watts * 1000}]] mW in all"

# Index the shapes of a supply net by layer and 20 um tile
proc index_shapes {net} {
    global micron tile wires vias
    set wires {}
    set vias {}
    set count 0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set cuts 0
                set layers {}
                foreach shape [$via getBoxes] {
                    set layer [$shape getTechLayer]
                    if {[$layer getType] eq "CUT"} {
                        incr cuts
                        set cut_layer [$layer getName]
                    } else {
                        lappend layers [$layer getRoutingLevel] [$layer getName]
                    }
                }
                set ordered [lsort -integer -index 0 -stride 2 $layers]
                set key "[lindex $ordered 1] [lindex $ordered 3]"
                set item [list {*}$box $cuts $cut_layer $count]
                set store vias
            } else {
                set key [[$sbox getTechLayer] getName]
                set item [list {*}$box $count]
                set store wires
            }
            for {set i [expr {[lindex $box 0] / $tile}]} {$i <= [lindex $box 2] / $tile} {incr i} {
                for {set j [expr {[lindex $box 1] / $tile}]} {$j <= [lindex $box 3] / $tile} {incr j} {
                    dict lappend $store "$key $i $j" $item
                }
            }
            incr count
        }
    }
    return $count
}

# List the indexed shapes that hold a point
proc shapes_at {store key x y} {
    global tile
    set found {}
    set bucket "$key [expr {$x / $tile}] [expr {$y / $tile}]"
    if {![dict exists $store $bucket]} {
        return {}
    }
    foreach item [dict get $store $bucket] {
        lassign $item x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            lappend found $item
        }
    }
    return $found
}

# Find the indexed via nearest a point, within 5 um of it
proc via_near {store key x y} {
    global tile micron
    set best {}
    set reach [expr {5 * $micron}]
    set bucket "$key [expr {$x / $tile}] [expr {$y / $tile}]"
    if {![dict exists $store $bucket]} {
        return {}
    }
    foreach item [dict get $store $bucket] {
        lassign $item x1 y1 x2 y2
        set distance [expr {hypot(max($x1 - $x, 0, $x - $x2), max($y1 - $y, 0, $y - $y2))}]
        if {$distance <= $reach} {
            set reach $distance
            set best [list $item]
        }
    }
    return $best
}

# Number the routing layers from the bottom
set levels {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set levels [$layer getName] [$layer getRoutingLevel]
    }
}

# Index the instances, whose own pins carry the current between the grid and their supply nodes
set tile [expr {20 * $micron}]
set instance_tiles {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set item [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set i [expr {[$box xMin] / $tile}]} {$i <= [$box xMax] / $tile} {incr i} {
        for {set j [expr {[$box yMin] / $tile}]} {$j <= [$box yMax] / $tile} {incr j} {
            dict lappend instance_tiles "$i $j" $item
        }
    }
}

# Tell whether a point lies in an instance
proc inside_instance {x y} {
    set bucket "[expr {$x / $::tile}] [expr {$y / $::tile}]"
    if {![dict exists $::instance_tiles $bucket]} {
        return 0
    }
    foreach box [dict get $::instance_tiles $bucket] {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 1
        }
    }
    return 0
}

# Solve each supply net and judge every segment and via
set summary [open [file join $reports summary.txt] w]
puts $summary [format "%-6s %-10s %8s %12s %12s %10s %8s" net layer items worst_mA worst_density limit used_pct]
set over [open [file join $reports over_limit.txt] w]
puts $over "net layer x_um y_um current_mA density limit"
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "the design has no net $net_name"
        continue
    }

    # Solve the grid and write the current in every resistor
    # The sources are the net's block pins on their highest layer, which is TopMetal1 in the
    # partition and TopMetal2 at the top.
    set currents [file join $reports $net_name.current.csv]
    file delete $currents
    analyze_power_grid -net $net_name -corner $corner -enable_em -em_outfile $currents \
        -voltage_file [file join $reports $net_name.voltage.csv]
    if {![file readable $currents]} {
        fail "analyze_power_grid wrote no currents for $net_name"
        continue
    }

    # Index the net's straps and vias
    puts "current density: $net_name has [index_shapes $net] straps and vias"

    # Read the resistors, and sum the current of each via
    set worst {}
    set via_current {}
    set via_items {}
    set pin_resistors 0
    set unplaced {}
    set unsolved {}
    set handle [open $currents]
    gets $handle header
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amperes
        if {[string match -nocase *nan* $amperes] || [string match -nocase *inf* $amperes]} {
            lappend unsolved $line
            continue
        }
        set x0 [expr {round($x0 * $micron)}]
        set y0 [expr {round($y0 * $micron)}]
        set x1 [expr {round($x1 * $micron)}]
        set y1 [expr {round($y1 * $micron)}]
        set milliamperes [expr {abs($amperes) * 1000.0}]

        # Find the via that a resistor between layers crosses
        if {$layer0 ne $layer1} {
            if {[dict get $levels $layer0] > [dict get $levels $layer1]} {
                lassign [list $layer1 $x1 $y1 $layer0 $x0 $y0] layer0 x0 y0 layer1 x1 y1
            }
            set found [shapes_at $vias "$layer0 $layer1" $x1 $y1]
            if {![llength $found]} {
                set found [shapes_at $vias "$layer0 $layer1" $x0 $y0]
            }
            if {![llength $found]} {
                set found [via_near $vias "$layer0 $layer1" [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
            }
            if {[llength $found]} {
                set item [lindex $found 0]
                set id [lindex $item end]
                if {[dict exists $via_current $id]} {
                    set milliamperes [expr {$milliamperes + [dict get $via_current $id]}]
                }
                dict set via_current $id $milliamperes
                dict set via_items $id $item
            } elseif {[inside_instance $x0 $y0] || [inside_instance $x1 $y1]} {
                incr pin_resistors
            } else {
                lappend unplaced $line
            }
            continue
        }

        # Find the width of a strap segment across its direction
        # A slanted resistor joins two nodes of a strap, or a cell pin to its rail, and takes
        # the narrow side of the strap.
        set widths {}
        foreach point [list [list $x0 $y0] [list $x1 $y1]] {
            foreach item [shapes_at $wires $layer0 {*}$point] {
                lassign $item bx1 by1 bx2 by2
                if {$y0 == $y1} {
                    lappend widths [expr {$by2 - $by1}]
                } elseif {$x0 == $x1} {
                    lappend widths [expr {$bx2 - $bx1}]
                } else {
                    lappend widths [expr {min($bx2 - $bx1, $by2 - $by1)}]
                }
            }
        }
        if {![llength $widths]} {
            if {[inside_instance $x0 $y0] || [inside_instance $x1 $y1]} {
                incr pin_resistors
            } else {
                lappend unplaced $line
            }
            continue
        }
        set width [expr {[tcl::mathfunc::min {*}$widths] / double($micron)}]
        set density [expr {$milliamperes / $width}]
        if {![dict exists $limits $layer0]} {
            fail "$layer0 carries $net_name current but $limits_file gives it no limit"
            dict set limits $layer0 0
        }
        set used [expr {[dict get $limits $layer0] > 0 ? $density / [dict get $limits $layer0] : 1e9}]
        if {![dict exists $worst $layer0] || $used > [lindex [dict get $worst $layer0] 3]} {
            dict set worst $layer0 [list $milliamperes $density [dict get $limits $layer0] $used [expr {$x0 / double($micron)}] [expr {$y0 / double($micron)}]]
        }
        dict incr counts $net_name,$layer0
        if {$used > 1.0} {
            puts $over [format "%s %s %.3f %.3f %.4g %.4g %s" $net_name $layer0 [expr {$x0 / double($micron)}] [expr {$y0 / double($micron)}] $milliamperes $density [dict get $limits $layer0]]
        }
    }
    close $handle

    # Judge the current per cut of every via
    dict for {id milliamperes} $via_current {
        lassign [dict get $via_items $id] bx1 by1 bx2 by2 cuts cut_layer
        set per_cut [expr {$milliamperes / $cuts}]
        if {![dict exists $limits $cut_layer]} {
            fail "$cut_layer carries $net_name current but $limits_file gives it no limit"
            dict set limits $cut_layer 0
        }
        set used [expr {[dict get $limits $cut_layer] > 0 ? $per_cut / [dict get $limits $cut_layer] : 1e9}]
        set x [expr {($bx1 + $bx2) / 2.0 / $micron}]
        set y [expr {($by1 + $by2) / 2.0 / $micron}]
        if {![dict exists $worst $cut_layer] || $used > [lindex [dict get $worst $cut_layer] 3]} {
            dict set worst $cut_layer [list $milliamperes $per_cut [dict get $limits $cut_layer] $used $x $y]
        }
        dict incr counts $net_name,$cut_layer
        if {$used > 1.0} {
            puts $over [format "%s %s %.3f %.3f %.4g %.4g %s" $net_name $cut_layer $x $y $milliamperes $per_cut [dict get $limits $cut_layer]]
        }
    }

    # Report each layer's worst item
    puts "current density: $net_name, worst item of each layer"
    foreach layer [lsort [dict keys $worst]] {
        lassign [dict get $worst $layer] milliamperes density limit used x y
        set row [format "%-6s %-10s %8d %12.4g %12.4g %10s %8.1f" $net_name $layer [dict get $counts $net_name,$layer] $milliamperes $density $limit [expr {100 * $used}]]
        puts $summary $row
        puts "  $row at ($x, $y)"
        if {$used > 1.0} {
            set unit [expr {[dict exists $layer_types $layer] && [dict get $layer_types $layer] eq "CUT" ? "mA per cut" : "mA/um"}]
            fail "$net_name on $layer carries [format %.4g $density] against a limit of $limit $unit at ($x, $y)"
        }
    }
    puts "current density: $net_name has $pin_resistors resistors in cell and macro pins, which their own layouts answer for"
    if {[llength $unsolved]} {
        fail "analyze_power_grid gave no current for [llength $unsolved] resistors of $net_name, the first: [lindex $unsolved 0]"
    }
    if {[llength $unplaced]} {
        fail "[llength $unplaced] resistors of $net_name lie on no strap or via of the net, the first: [lindex $unplaced 0]"
    }
    if {![dict size $worst]} {
        fail "no segment or via of $net_name was judged"
    }
}
close $summary
close $over

if {[llength $failures]} {
    puts "current density FAILED on $design: [llength $failures] faults"
    exit 1
}
puts "current density PASSED on $design"
