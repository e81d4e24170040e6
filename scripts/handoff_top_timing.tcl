# Top timing views against the top's netlist and parasitics

set corner $::env(CORNER)
set views $::env(VIEWS)
set delivery $::env(DELIVERY)
set reports $::env(REPORT_DIR)
set failures {}
file mkdir $reports

# Note a failure and go on, so that one run shows every fault
proc fail {text} {
    lappend ::failures $text
    puts "handoff top timing FAIL: $text"
}

# Run a command and stop on any warning or error among its messages
proc quiet {label command} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} result]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    regsub -all {Warning 1062: generated clock aclk source pin aclk missing paths from master clock clk\.\n?} $text {} text
    if {$failed || [regexp -line {^.*(Warning|Error).*$} $text line]} {
        if {$failed} { set line $result }
        error "handoff top timing: $label: $line"
    }
}

# List the inputs of this corner
if {$views ni {liberty netlist}} {
    error "handoff top timing: VIEWS must be liberty or netlist, not $views"
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib]
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    lappend libraries $kit/sg13g2_sram/lib/${master}_$sram_suffix.lib
}
set top_view $delivery/rex_top/rex_top_$corner
if {[info exists ::env(TOP_VIEW)]} {
    set top_view $::env(TOP_VIEW)
}
set partition_view $delivery/rex_tap/rex_tap_$corner
set files [concat $libraries ${top_view}_max.lib ${top_view}_min.lib ${partition_view}_max.lib ${partition_view}_min.lib $delivery/rex_top/rex_top.v \
    $delivery/rex_top/rex_top_$corner.spef constraints/rex_top_func.sdc]
foreach file $files {
    if {![file readable $file]} {
        error "handoff top timing: cannot read $file"
    }
}
puts "handoff top timing: the top at $corner as its $views view"

# Read the kit, then the top as its netlist on the partitions' views, or as its own view
# A view comes as a pair, the late one for setup and the early one for hold.
foreach file $libraries {
    quiet "read_liberty [file tail $file]" [list read_liberty $file]
}
if {$views eq "netlist"} {
    foreach side {max min} {
        set file ${partition_view}_$side.lib
        quiet "read_liberty -$side [file tail $file]" [list read_liberty -$side $file]
    }
    quiet "read_verilog rex_top.v" [list read_verilog $delivery/rex_top/rex_top.v]
    quiet "link_design" {link_design rex_top}
    quiet "read_spef rex_top_$corner.spef" [list read_spef $delivery/rex_top/rex_top_$corner.spef]
} else {
    foreach side {max min} {
        set file ${top_view}_$side.lib
        quiet "read_liberty -$side [file tail $file]" [list read_liberty -$side $file]
    }

    # Wrap the view in a module with the top's own ports
    set netlist [open $delivery/rex_top/rex_top.v]
    set declarations {}
    set names {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
            lappend declarations " $direction $range$name;"
            lappend names $name
        } elseif {[string match " wire *" $line]} {
            break
        }
    }
    close $netlist
    set wrapper [open $reports/rex_chip.v w]
    puts $wrapper "module rex_chip ([join $names {, }]);"
    puts $wrapper [join $declarations \n]
    puts $wrapper " rex_top u_top ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    quiet "read_verilog rex_chip.v" [list read_verilog $reports/rex_chip.v]
    quiet "link_design" {link_design rex_chip}
}

# Read the function constraints with every budget from the clock ports
# The view holds the top's clock tree in its arcs, so both sides count port budgets from the
# clock's edge at its port, and the netlist's clocks are then propagated.
quiet "read_sdc rex_top_func.sdc" {read_sdc constraints/rex_top_func.sdc}
set_propagated_clock [all_clocks]

# Check the edges at the view's inputs against its max_transition
# The view bounds the netlist only while every edge at its inputs stays within its limit.
if {$views eq "liberty"} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set over [regexp -all -inline -line {^u_top/\S+} $text]
    if {[llength $over]} {
        fail "[llength $over] inputs have edges beyond the view's max_transition, the first [lindex $over 0]"
    } else {
        puts "handoff top timing: every edge at the view's inputs is within its max_transition"
    }
}

# Find the worst slack of each interface's ports
# The resets are left out: their bound ignores clock latency, which a view holds inside its arcs.
set groups {
    pixel input {pix?_valid pix?_line_start pix?_data[*]}
    record input {rec_ready}
    record output {rec_valid rec_data[*]}
    axi input {axi_awaddr[*] axi_awprot[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arprot[*] axi_arvalid axi_rready}
    axi output {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}
    scan input {scan_in[*]}
    scan output {scan_out[*]}
}
set results {}
foreach {group direction patterns} $groups {
    set ports [get_ports $patterns]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths $option $ports -path_delay $delay -sort_by_slack]
        if {![llength $paths]} {
            fail "no $check path $option the $group ${direction}s"
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        dict set results "$group $direction $check" $slack
        set file [open $reports/${views}_${corner}_${group}_${direction}_$check.rpt w]
        puts $file "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        puts $file [format "slack %.3f ns" $slack]
        close $file
    }
}

# Write the results of this view
set file [open $reports/${views}_$corner.txt w]
dict for {item slack} $results {
    puts $file [format "%-24s %8.3f" $item $slack]
}
close $file
puts "handoff top timing: [dict size $results] port slacks with the $views view in $reports/${views}_$corner.txt"

if {[llength $failures]} {
    puts "handoff top timing FAILED at $corner ($views): [llength $failures] faults"
    exit 1
}
puts "handoff top timing PASSED at $corner ($views)"
