# Hand-off views as integration reads them

set level $::env(LEVEL)
set mode $::env(MODE)
set folder $::env(DELIVERY)/$level
set failures {}

# Note a failure and go on, so that one run shows every fault
proc fail {text} {
    lappend ::failures $text
    puts "handoff views FAIL: $text"
}

# Check that every delivered file of the level is there
set corners {slow typ fast}
set names [list $level.lef $level.v ${level}_power.v ${level}_func.sdc ${level}_shift.sdc]
set sides {max min}
foreach corner $corners {
    foreach side $sides {
        lappend names ${level}_${corner}_$side.lib
    }
}
if {$level eq "rex_top"} {
    lappend names ../rex_tap/rex_tap.lef
    foreach corner $corners {
        foreach side $sides {
            lappend names ../rex_tap/rex_tap_${corner}_$side.lib
        }
    }
}
foreach name $names {
    if {![file readable $folder/$name]} {
        error "handoff views: cannot read $folder/$name"
    }
}
puts "handoff views: $level in $folder, $mode constraints"

# Read a LEF abstract's pins as {NAME {DIRECTION USE}}
proc lef_pins {path cell} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    if {[lsearch -exact $lines "MACRO $cell"] < 0} {
        fail "$path has no MACRO $cell"
    }
    set pins {}
    set pin ""
    foreach line $lines {
        if {[regexp {^  PIN (\S+)$} $line -> pin]} {
            dict set pins $pin {"" SIGNAL}
        } elseif {$pin ne "" && [regexp {^    DIRECTION (\S+) ;} $line -> direction]} {
            dict set pins $pin [lreplace [dict get $pins $pin] 0 0 $direction]
        } elseif {$pin ne "" && [regexp {^    USE (\S+) ;} $line -> use]} {
            dict set pins $pin [lreplace [dict get $pins $pin] 1 1 $use]
        } elseif {$line eq "  END $pin"} {
            set pin ""
        }
    }
    return $pins
}

# Read the ports of a Verilog module as {NAME DIRECTION}, one entry for each bit
proc verilog_ports {path module} {
    set file [open $path]
    set inside 0
    set ports {}
    while {[gets $file line] >= 0} {
        if {!$inside} {
            set inside [string match "module $module (*" $line]
            continue
        }
        if {$line eq "endmodule"} break
        if {![regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction range msb lsb name]} continue
        if {$range eq ""} {
            dict set ports $name [string toupper $direction]
            continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            dict set ports "$name\[$bit\]" [string toupper $direction]
        }
    }
    close $file
    if {!$inside} {
        fail "$path has no module $module"
    }
    return $ports
}

# Compare the pins found in a view with those that another view expects, by name and direction
proc compare_pins {view other expected found} {
    set missing {}
    set extra {}
    set turned {}
    dict for {name direction} $expected {
        if {![dict exists $found $name]} {
            lappend missing $name
        } elseif {[dict get $found $name] ne $direction} {
            lappend turned "$name ($direction, [dict get $found $name])"
        }
    }
    dict for {name direction} $found {
        if {![dict exists $expected $name]} { lappend extra $name }
    }
    if {[llength $missing]} {
        fail "$view lacks [llength $missing] of $other, the first [lindex $missing 0]"
    }
    if {[llength $extra]} {
        fail "$view has [llength $extra] pins beyond $other, the first [lindex $extra 0]"
    }
    if {[llength $turned]} {
        fail "$view turns [llength $turned] of $other, the first [lindex $turned 0]"
    }
    if {![llength $missing] && ![llength $extra] && ![llength $turned]} {
        puts "handoff views: $view matches $other, [dict size $expected] pins"
    }
}

# Read the kit and, at the top, the partition's abstract
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
if {$level eq "rex_top"} {
    read_lef $::env(DELIVERY)/rex_tap/rex_tap.lef
}

# Link the delivered netlist
if {[catch {read_verilog $folder/$level.v; link_design $level} message]} {
    fail "the netlist does not link: $message"
    puts "handoff views FAILED for $level in $mode: [llength $failures] faults"
    exit 1
}
set block [ord::get_db_block]
set instances [$block getInsts]
puts "handoff views: linked $level.v, [llength $instances] instances"

# Check that every instance has a master with a layout view and every pin its net
set unresolved 0
set open_pins 0
foreach inst $instances {
    set master [$inst getMaster]
    if {$master eq "NULL" || [$master getWidth] == 0} {
        incr unresolved
        continue
    }
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { incr open_pins }
        }
    }
}
if {$unresolved} {
    fail "$unresolved instances have no layout view"
}
if {$open_pins} {
    fail "$open_pins signal pins of macros and partitions are on no net"
}

# Compare the abstract with the netlists and the timing views
set lef [lef_pins $folder/$level.lef $level]
set lef_signals {}
set lef_all {}
dict for {name pin} $lef {
    lassign $pin direction use
    dict set lef_all $name $direction
    if {$use ni {POWER GROUND}} { dict set lef_signals $name $direction }
}
set linked {}
foreach bterm [$block getBTerms] {
    dict set linked [$bterm getName] [$bterm getIoType]
}
compare_pins "the linked netlist" "the abstract's signal pins" $lef_signals $linked
compare_pins "the supply netlist" "the abstract's pins" $lef_all [verilog_ports $folder/${level}_power.v $level]

foreach corner $corners {
    foreach side $sides {
        set view ${level}_${corner}_$side
        if {[catch {read_liberty $folder/$view.lib} message]} {
            fail "$view.lib does not read: $message"
            continue
        }
        set ports {}
        foreach port [get_lib_pins $view/$level/*] {
            if {[$port is_bus] || [$port is_pwr_gnd]} continue
            dict set ports [get_name $port] [string toupper [get_property $port direction]]
        }
        compare_pins $view.lib "the abstract's signal pins" $lef_signals $ports
    }
}

# Read the mode's constraints on their own, with only the delivered and kit views
# Any warning fails, such as a pin or port that the netlist lacks.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
if {$level eq "rex_top"} {
    read_liberty -max $::env(DELIVERY)/rex_tap/rex_tap_slow_max.lib
    read_liberty -min $::env(DELIVERY)/rex_tap/rex_tap_slow_min.lib
}
tee -variable messages -quiet [list read_sdc $folder/${level}_$mode.sdc]
regsub -all {\[WARNING STA-1062\] generated clock aclk source pin aclk missing paths from master clock clk\.} $messages {} messages
if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $messages line]} {
    fail "${level}_$mode.sdc: $line"
} else {
    puts "handoff views: ${level}_$mode.sdc reads on its own"
}

if {[llength $failures]} {
    puts "handoff views FAILED for $level in $mode: [llength $failures] faults"
    exit 1
}
puts "handoff views PASSED for $level in $mode"
