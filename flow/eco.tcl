# Timing ECO on the routed database
# A round reads one saved stage (ECO_FROM) with the sign-off command's parasitics of it and saves
# another (ECO_TO). A second round, on the first one's extracted wires, repairs what the first
# round's estimates of its new nets missed.

source flow/stage.tcl
source flow/eco_procs.tcl
source flow/repair.tcl
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "6_route"}]
set to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "6_1_eco"}]

# Open the stage in shift mode first
# Hold is repaired in shift mode, then the func constraints are read over the shift ones and
# every repair runs in func. The other order would keep func's hold exception on the reset
# ports, which shift mode times through the synchronizers' bypass.
open_stage $from shift
read_parasitics
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

# Buffer each macro input whose slew is over its limit at the slow corner beside the pin, and
# each driver over its capacitance limit beside the driver
# repair_design left them: the partition's second round found 25 slew misses and inserted two
# buffers, and sign-off still read 0.88 ns against 0.595 at L2's B_ADDR[7], where a buf_4 with a
# 0.57 ns edge drove 0.35 pF of wire that added 0.19 ns of delay on the way. A buffer at the
# pin leaves a short wire to the pin, and the long wire ends on a standard cell's input.
# The pins of one direction over a limit at the slow corner, each with its place in um
proc limit_misses {check direction} {
    sta::redirect_string_begin
    report_check_types $check -violators -corner slow
    set text [sta::redirect_string_end]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set misses {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin] || [get_property $pin direction] ne $direction} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        lappend misses [list $pin $iterm [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]]
    }
    return $misses
}

proc buffer_limit_misses {} {
    set count 0
    foreach miss [limit_misses -max_slew input] {
        lassign $miss pin iterm location
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location $location \
            -buffer_name eco_macro_input_$count -net_name eco_macro_input_net_$count
        incr count
    }
    puts "eco: buffered $count macro inputs over their slew limit"

    # Buffer beside each driver over its capacitance limit, a macro's output pin too
    # Two of L2's read registers stayed at 309 and 302 fF against 300 through both rounds, and
    # the top's mask SRAM outputs drove up to 79 fF against 64 after its first round.
    set driven 0
    foreach miss [limit_misses -max_capacitance output] {
        lassign $miss pin iterm location
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] -location $location \
            -buffer_name eco_heavy_net_$driven -net_name eco_heavy_net_net_$driven
        incr driven
    }
    puts "eco: buffered $driven drivers over their capacitance limit"
}

# A delay cell ahead of each reset synchronizer's first stage
# In shift mode test_mode passes the reset ports around the synchronizers, and the port's hold
# check at the first stage's D then counts; the stage repairs hold on the func constraints,
# where that path is a crossing. After the top's first round, rst_n missed hold there by 0.29 ns
# at slow and 0.17 ns at fast in shift. The first stage only samples an asynchronous input, so
# the cell costs no timing in func. A second round leaves a delayed input as it is.
proc delay_reset_bypass {} {
    set count 0
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    foreach pin [get_pins -quiet *_reset_sync.stage\[0\]*/D] {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match eco_reset_delay_* [[$driver getInst] getName]]} continue
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
            -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
            -buffer_name eco_reset_delay_$count -net_name eco_reset_delay_net_$count
        incr count
    }
    puts "eco: delayed $count reset synchronizer inputs"
}

# Delay each partition's clock pin that arrives early for the routed partition's latency
# The top's tree hung each pin at the top registers' mean latency less the partition's own, read
# from the views that the layout had; the routed partition's latency can be shorter (0.17 ns
# under the clock tree's estimate on the third pass). Buffers at the pin take up the difference;
# a buf_2 into the pin's 0.13 pF took up to 0.24 ns past the target.
proc delay_early_tap_clocks {master} {
    set file [open $::env(TAP_DIR)/clock_latency_slow.txt]
    set tap_latency [string trim [read $file]]
    close $file
    set target [expr {[mean_clock_arrival clk slow] - $tap_latency}]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rex_tap" *] -filter "name == clk"] {
        set name [get_full_name $pin]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set count 0
        puts "eco: $name arrives at [format %.3f [get_property $pin arrival_max_rise]] ns for [format %.3f $target] ns"
        while {[set arrival [get_property $pin arrival_max_rise]] < $target - 0.05 && $count < 8} {
            insert_buffer -buffer_cell $master -load_pins $pin \
                -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron + 15.0}]] \
                -buffer_name eco_tap_clock_[regsub -all {[^A-Za-z0-9]} $name _]_$count -net_name eco_tap_clock_net_[regsub -all {[^A-Za-z0-9]} $name _]_$count
            estimate_parasitics -placement
            read_parasitics
            incr count
        }
        puts "eco: $name arrives at [format %.3f $arrival] ns for [format %.3f $target] ns after $count buffers"
    }
}

# Repair the last slew, capacitance, setup and hold misses, on the global route's layers and reserves
set masters [begin_eco]
set block [ord::get_db_block]
set before [llength [$block getInsts]]

# Repair shift-mode hold, then read the func constraints over the shift ones
report_worst_slack -min
repair_timing -hold -hold_margin $eco_hold_margin
read_constraints constraints/${level}_func.sdc
report_worst_slack -max
report_worst_slack -min

# Take out strings of rebuffer cells (flow/repair.tcl)
bypass_rebuffer_strings
estimate_parasitics -placement
read_parasitics
report_worst_slack -max

# Hang the partitions' clock pins on the routed partition's latency
if {$level eq "rex_top"} {
    delay_early_tap_clocks sg13g2_buf_8
}

# The test controls are held constant by case analysis, and repair_design leaves a constant net
# alone: after the top's first round, its scan enable reached the tracking loop's search gates
# at 4.14 ns of slew against 2.507. They are released for slew and capacitance repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
buffer_limit_misses
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -sequence "sizeup,buffer"
repair_timing -hold -hold_margin $eco_hold_margin
delay_reset_bypass
end_eco $masters $to $before
