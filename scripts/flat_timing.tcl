# Flat timing across the partitions

set corner $::env(CORNER)
set mode $::env(MODE)
set instances {u_tap0 u_tap1 u_tap2 u_tap3}
set failures {}

# Note a failure and go on, so that one run shows every fault
proc fail {text} {
    lappend ::failures $text
    puts "flat timing FAIL: $text"
}

# Run a command and return its messages, printing them unless told not to
proc captured {command {show 1}} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} result]
    set text [sta::redirect_string_end]
    if {$show} { puts -nonewline $text }
    if {$failed} { error $result }
    return $text
}

# Drop the one warning that the flow's checks let through
# aclk is made outside from clk and enters on a port of its own, so with propagated clocks the
# timer finds no path from clk to it, and takes the two aligned at the ports.
proc expected {text} {
    regsub -all {Warning 1062: generated clock aclk source pin aclk missing paths from master clock clk\.\n?} $text {} text
    return $text
}

# Fail on a warning or error among a command's messages
proc clean {label command} {
    set text [expected [captured $command]]
    set faults [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR)[^\n]*} $text]
    if {[llength $faults]} {
        fail "$label gave [llength $faults] warnings, the first: [lindex $faults 0]"
    }
}

# Find the inputs
# Every path comes from the environment, so the same script times the placed stand-ins and the sign-off runs.
foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF REPORT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat timing: $name is not set"
    }
}
set sdc constraints/rex_top_$mode.sdc
if {[info exists ::env(SDC)]} {
    set sdc $::env(SDC)
}

# Take the corner as slow or fast, or as sign-off names it (slow_1p08V_125C)
set kind [lindex [split $corner _] 0]
if {$kind ni {slow fast}} {
    error "flat timing: corner $corner is neither slow nor fast"
}
set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $kind]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $kind]

# List the Liberty files and check that every input can be read
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty_files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib]
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    lappend liberty_files $kit/sg13g2_sram/lib/${master}_$sram_suffix.lib
}
foreach file [concat $liberty_files $::env(TOP_NETLIST) $::env(PARTITION_NETLIST) $::env(TOP_SPEF) $::env(PARTITION_SPEF) $sdc] {
    if {![file readable $file]} {
        error "flat timing: cannot read $file"
    }
}
set reports [file join $::env(REPORT_DIR) ${mode}_$corner]
file mkdir $reports
puts "flat timing: mode $mode, corner $corner, reports in $reports"

# Read the cells and SRAMs of this corner
foreach file $liberty_files {
    clean "read_liberty [file tail $file]" [list read_liberty $file]
}

# Link the top with the partitions' own netlists
# The partitions' Liberty views are not read, so every u_tap instance links to the netlist.
clean "read_verilog of the top" [list read_verilog $::env(TOP_NETLIST)]
clean "read_verilog of the partition" [list read_verilog $::env(PARTITION_NETLIST)]
clean "link_design" {link_design rex_top}
foreach instance $instances {
    set found [get_cells -quiet $instance]
    if {![llength $found] || [get_property $found ref_name] ne "rex_tap"} {
        fail "$instance is not a linked rex_tap"
    }
}

# Read the parasitics of the top and of each partition copy
clean "read_spef of the top" [list read_spef $::env(TOP_SPEF)]
foreach instance $instances {
    clean "read_spef of $instance" [list read_spef -path $instance $::env(PARTITION_SPEF)]
}

# Read the top's constraints of this mode
# With propagated clocks the SDC measures port budgets from the mean arrival of every register,
# the partitions' included. Set FLAT_CLOCKS to ideal for a layout without a clock tree.
set clocks propagated
if {[info exists ::env(FLAT_CLOCKS)]} {
    set clocks $::env(FLAT_CLOCKS)
}
if {$clocks eq "propagated"} {
    set clock_tree_built 1
} elseif {$clocks ne "ideal"} {
    error "flat timing: FLAT_CLOCKS must be propagated or ideal, not $clocks"
}
clean "read_sdc $sdc" [list read_sdc $sdc]
puts "flat timing: $clocks clocks"

# Count the loaded nets that no SPEF annotates
# Drivers with no load, such as the SRAMs' unused port A outputs, carry no parasitics and are left out.
set annotation [captured {report_parasitic_annotation -report_unannotated} 0]
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers.} $annotation -> count names partial]} {
    fail "report_parasitic_annotation gave no count of unannotated drivers"
} else {
    set unannotated {}
    foreach name [split [string trim $names] "\n"] {
        set name [string trim $name]
        set driver [get_pins -quiet $name]
        if {[llength $driver]} {
            set net [get_nets -quiet -of_objects $driver]
            # A driver pin on no net, such as the output of a clock tree's dummy load, loads
            # nothing. The timer names its net NULL, and asking for that net's pins printed one
            # "object 'NULL' not found" warning for each such pin (about 1,700 of them).
            if {$net eq "NULL"} continue
        } else {
            set net [get_nets -quiet $name]
        }
        if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend unannotated $name
        }
    }
    puts "flat timing: [llength $unannotated] loaded and $partial partly annotated of $count drivers without full parasitics"
    if {[llength $unannotated] || $partial} {
        fail "[expr {[llength $unannotated] + $partial}] loaded drivers lack parasitics, the first: [lindex $unannotated 0]"
    }
}

# Check the constraints on the flat design
set setup_check [expected [captured {check_setup -verbose}]]
if {[string trim $setup_check] ne ""} {
    fail "check_setup is not clean on the flat design"
}

# Write one report section and check that it holds a path
proc section {name command} {
    set text [captured $command 0]
    set file [open [file join $::reports $name.rpt] w]
    puts -nonewline $file $text
    close $file
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        fail "section $name holds no path"
    }
    puts "flat timing: wrote $name.rpt"
}

# Report the worst paths of the whole design
section setup_paths {report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3}
section hold_paths {report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3}

# Report the worst paths into and out of each partition
set crossings {}
foreach instance $instances {
    foreach direction {input output} {
        set pins [get_pins -quiet $instance/* -filter "direction == $direction"]
        if {![llength $pins]} {
            fail "$instance has no $direction pins"
            continue
        }
        foreach {check delay} {setup max hold min} {
            set name ${instance}_${direction}_$check
            section $name [list report_checks -through $pins -path_delay $delay -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3]
            set ends [find_timing_paths -through $pins -path_delay $delay -sort_by_slack]
            if {[llength $ends]} {
                lappend crossings [list $instance $direction $check [get_property [lindex $ends 0] slack]]
            }
        }
    }
}

# Find the worst paths between the two clocks, for the integration guide's crossing margins
# They are figures only: the worst slacks below judge these paths with every other.
set clock_pairs {}
foreach {launch capture} {aclk clk clk aclk} {
    foreach {check delay} {setup max hold min} {
        set found [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay -sort_by_slack]
        if {[llength $found]} {
            lappend clock_pairs [list "$launch to $capture $check" [format %10.3f [get_property [lindex $found 0] slack]]]
        } else {
            lappend clock_pairs [list "$launch to $capture $check" [format %10s "no path"]]
        }
    }
}

# Find the worst slacks
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
set total_negative [total_negative_slack -max]

# Write the summary
set summary [open [file join $reports summary.txt] w]
puts $summary "mode $mode corner $corner clocks $clocks"
puts $summary [format "%-28s %10s" item slack_ns]
puts $summary [format "%-28s %10.3f" "worst setup" $worst_setup]
puts $summary [format "%-28s %10.3f" "worst hold" $worst_hold]
puts $summary [format "%-28s %10.3f" "setup total negative" $total_negative]
foreach crossing $crossings {
    lassign $crossing instance direction check slack
    puts $summary [format "%-28s %10.3f" "$instance $direction $check" $slack]
}
foreach pair $clock_pairs {
    puts $summary [format "%-28s %s" {*}$pair]
}
close $summary
puts "flat timing: worst setup slack [format %.3f $worst_setup] ns, worst hold slack [format %.3f $worst_hold] ns"

# Judge the slacks
if {$worst_setup < 0} {
    fail "worst setup slack [format %.3f $worst_setup] ns is negative"
}
if {$worst_hold < 0} {
    fail "worst hold slack [format %.3f $worst_hold] ns is negative"
}
if {[llength $crossings] != [llength $instances] * 4} {
    fail "[llength $crossings] of [expr {[llength $instances] * 4}] partition crossings have a timed path"
}
foreach crossing $crossings {
    lassign $crossing instance direction check slack
    if {$slack < 0} {
        fail "$check slack [format %.3f $slack] ns through the ${direction}s of $instance is negative"
    }
}

if {[llength $failures]} {
    puts "flat timing FAILED in mode $mode at corner $corner: [llength $failures] faults"
    exit 1
}
puts "flat timing PASSED in mode $mode at corner $corner"
