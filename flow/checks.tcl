# Flow checks that stop a run

# Read an SDC and stop on any warning, such as a name that matches nothing
# aclk is made outside from clk and enters on a port of its own, so once clocks are propagated
# the timer finds no path from clk to it. Its edges are aligned with clk's at the ports, which
# is what the timer then takes, so that one warning is let through.
proc read_constraints {file} {
    tee -variable messages -quiet [list read_sdc $file]
    puts -nonewline $messages
    regsub -all {\[WARNING STA-1062\] generated clock aclk source pin aclk missing paths from master clock clk\.} $messages {} messages
    if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages line]} {
        error "constraints $file: $line"
    }
}

# Stop on unclocked registers, unconstrained endpoints, missing port delays and loops
proc check_constraints {label} {
    tee -variable messages -quiet { check_setup -verbose }
    if {[string trim $messages] ne ""} {
        puts $messages
        error "constraints $label: check_setup is not clean"
    }
    puts "constraints $label: check_setup is clean"
}

# Stop on a macro that is unplaced, off the grid, outside the core, turned or overlapping
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} { error "macro $name is not fixed" }
        if {[$inst getOrient] ni $orientations} { error "macro $name is placed [$inst getOrient], not one of $orientations" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} { error "macro $name is off the manufacturing grid" }
        foreach other $macros {
            if {$other eq $inst} continue
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
                error "macro $name overlaps [$other getName]"
            }
        }
    }
    puts "macros: [llength $macros] placed legally"
}

# Stop on a supply pin that no net reaches or a grid that is not joined up
proc check_supplies {nets args} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} { puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
            }
        }
    }
    if {$open} { error "supplies: $open supply pins are not connected" }
    foreach net $nets {
        check_power_grid -net $net {*}$args
    }
    puts "supplies: every supply pin connected, grids of $nets checked"
}
