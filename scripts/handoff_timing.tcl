# Timing views against netlists and parasitics

set corner $::env(CORNER)
set views $::env(VIEWS)
set delivery $::env(DELIVERY)
set reports $::env(REPORT_DIR)
set instances {u_tap0 u_tap1 u_tap2 u_tap3}
set failures {}
file mkdir $reports

# Note a failure and go on, so that one run shows every fault
proc fail {text} {
    lappend ::failures $text
    puts "handoff timing FAIL: $text"
}

# Run a command and stop on any warning or error among its messages
proc quiet {label command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} result]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    regsub -all {Warning 1062: generated clock aclk source pin aclk missing paths from master clock clk\.\n?} $text {} text
    if {$failed || [regexp -line {^.*(Warning|Error).*$} $text line]} {
        if {$failed} { set line $result }
        error "handoff timing: $label: $line"
    }
}

if {$views ni {liberty netlist compare}} {
    error "handoff timing: VIEWS must be liberty, netlist or compare, not $views"
}

if {$views ne "compare"} {
    # List the inputs of this corner
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib]
    foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
        lappend libraries $kit/sg13g2_sram/lib/${master}_$sram_suffix.lib
    }
    set partition_view $delivery/rex_tap/rex_tap_$corner
    if {[info exists ::env(PARTITION_VIEW)]} {
        set partition_view $::env(PARTITION_VIEW)
    }
    set files [concat $libraries ${partition_view}_max.lib ${partition_view}_min.lib $delivery/rex_top/rex_top.v $delivery/rex_tap/rex_tap.v \
        $delivery/rex_top/rex_top_$corner.spef $delivery/rex_tap/rex_tap_$corner.spef $delivery/rex_top/rex_top_func.sdc]
    foreach file $files {
        if {![file readable $file]} {
            error "handoff timing: cannot read $file"
        }
    }
    puts "handoff timing: the top at $corner with the partitions as their $views views"

    # Read the kit, then the partitions as Liberty views or as netlists
    # A view comes as a pair, the late one for setup and the early one for hold.
    foreach file $libraries {
        quiet "read_liberty [file tail $file]" [list read_liberty $file]
    }
    if {$views eq "liberty"} {
        foreach side {max min} {
            set file ${partition_view}_$side.lib
            quiet "read_liberty -$side [file tail $file]" [list read_liberty -$side $file]
        }
    } else {
        quiet "read_verilog rex_tap.v" [list read_verilog $delivery/rex_tap/rex_tap.v]
    }
    quiet "read_verilog rex_top.v" [list read_verilog $delivery/rex_top/rex_top.v]
    quiet "link_design" {link_design rex_top}

    # Read the parasitics of the top, and of each partition copy
    quiet "read_spef rex_top_$corner.spef" [list read_spef $delivery/rex_top/rex_top_$corner.spef]
    if {$views eq "netlist"} {
        foreach instance $instances {
            quiet "read_spef -path $instance" [list read_spef -path $instance $delivery/rex_tap/rex_tap_$corner.spef]
        }
    }
    quiet "read_sdc rex_top_func.sdc" [list read_sdc $delivery/rex_top/rex_top_func.sdc]

    # Check the edges at the partitions' inputs against the views' max_transition
    # The views bound the netlists only while every edge at their inputs stays within its limit.
    if {$views eq "liberty"} {
        sta::redirect_string_begin
        report_check_types -max_slew -violators
        set text [sta::redirect_string_end]
        set over [regexp -all -inline -line {^u_tap\d/\S+} $text]
        if {[llength $over]} {
            fail "[llength $over] partition inputs have edges beyond the views' max_transition, the first [lindex $over 0]"
        } else {
            puts "handoff timing: every edge at the partitions' inputs is within the views' max_transition"
        }
    }

    # Find the worst slack of each kind of path across each partition's edge
    # A Liberty view ends an input's path at its pin with a setup or hold check, and starts an
    # output's path at its clock pin, so inputs are taken with -to there and with -through in the
    # netlist.
    set results {}
    foreach instance $instances {
        foreach direction {input output} {
            set pins [get_pins -quiet $instance/* -filter "direction == $direction"]
            if {![llength $pins]} {
                fail "$instance has no $direction pins"
                continue
            }
            set option -through
            if {$views eq "liberty" && $direction eq "input"} {
                set option -to
            }
            foreach {check delay} {setup max hold min} {
                set paths [find_timing_paths $option $pins -path_delay $delay -sort_by_slack]
                if {![llength $paths]} {
                    fail "no $check path $option the ${direction}s of $instance"
                    continue
                }
                set path [lindex $paths 0]
                set slack [get_property $path slack]
                dict set results "$instance $direction $check" $slack
                set file [open $reports/${views}_${corner}_${instance}_${direction}_$check.rpt w]
                puts $file "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
                puts $file [format "slack %.3f ns" $slack]
                close $file
            }
        }
    }

    # Write the results of this view
    set file [open $reports/${views}_$corner.txt w]
    dict for {item slack} $results {
        puts $file [format "%-24s %8.3f" $item $slack]
    }
    close $file
    puts "handoff timing: [dict size $results] crossing slacks with the $views views in $reports/${views}_$corner.txt"
}

if {$views eq "compare"} {
    # Compare the Liberty views with the netlists
    # A view may read more pessimistic than the netlist, but not more optimistic than 10 ps, which
    # would hide a miss that the integrated chip has.
    proc read_results {path} {
        if {![file readable $path]} {
            fail "no results in $path"
            return {}
        }
        set results {}
        set file [open $path]
        while {[gets $file line] >= 0} {
            if {[regexp {^(\S+ \S+ \S+)\s+(\S+)$} $line -> item slack]} {
                dict set results $item $slack
            }
        }
        close $file
        return $results
    }

    set liberty [read_results $reports/liberty_$corner.txt]
    set netlist [read_results $reports/netlist_$corner.txt]
    if {![dict size $netlist]} {
        fail "the netlists have no slacks at $corner"
    }
    foreach item [dict keys $liberty] {
        if {![dict exists $netlist $item]} {
            fail "the netlists have no $item slack"
        }
    }
    set table [open $reports/difference_$corner.txt w]
    puts $table [format "%-24s %10s %10s %12s" item liberty netlist difference]
    set worst 0.0
    dict for {item slack} $netlist {
        if {![dict exists $liberty $item]} {
            fail "the Liberty views have no $item slack"
            continue
        }
        set view_slack [dict get $liberty $item]
        set difference [expr {$view_slack - $slack}]
        puts $table [format "%-24s %10.3f %10.3f %12.3f" $item $view_slack $slack $difference]
        if {abs($difference) > abs($worst)} {
            set worst $difference
        }
        if {$difference > 0.010} {
            fail [format "%s: the Liberty view reads %.3f ns, %.3f ns more than the netlist's %.3f ns" $item $view_slack $difference $slack]
        }
    }
    close $table
    puts "handoff timing: largest difference at $corner [format %.3f $worst] ns (Liberty view less netlist), table in $reports/difference_$corner.txt"
}

if {[llength $failures]} {
    puts "handoff timing FAILED at $corner ($views): [llength $failures] faults"
    exit 1
}
puts "handoff timing PASSED at $corner ($views)"
