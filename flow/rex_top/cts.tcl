# Top level clock trees

source flow/kit.tcl
source flow/checks.tcl
source flow/clock.tcl
source flow/repair.tcl
source flow/test_tree.tcl
source flow/rex_top/settings.tcl
set build $::env(BUILD_DIR)

read_db $build/4_3_test_tree.odb
source flow/rex_top/views.tcl
read_constraints constraints/rex_top_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Build the register trees without the partitions and SRAMs
set detached [detach_macro_clocks {clk A_CLK}]
set tap_clocks {}
set sram_clocks {}
foreach entry $detached {
    if {[[[lindex $entry 0] getMaster] getName] eq $tap_master} {
        lappend tap_clocks $entry
    } else {
        lappend sram_clocks $entry
    }
}
proc build_register_trees {args} {
    clock_tree_synthesis {*}$args -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
        -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
        -distance_between_buffers $::clock_buffer_distance -repair_clock_nets
    split_clock_fanout 8
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    report_clock_latency -include_internal_latency
}

# Build the trees from the clock trunk, or from the port
if {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK)} {
    source flow/rex_top/clock_trunk_build.tcl
} else {
    build_register_trees

    # Clock each partition ahead of the top's registers by its own mean register latency
    # The partition's port budgets count from that mean, so its registers then see the top's
    # station registers as a balanced tree would.
    set register_latency [mean_clock_arrival clk slow]
    set file [open $::env(TAP_DIR)/clock_latency_slow.txt]
    set tap_latency [string trim [read $file]]
    close $file
    puts "cts: mean register latency $register_latency ns, partition register latency $tap_latency ns"
    set attached [attach_macro_clocks $tap_clocks [expr {$register_latency - $tap_latency}] sg13g2_buf_16 $clock_buffer_distance]

    # Where a partition's pin cannot be reached early enough, delay the register tree instead
    # Tap 0's pin is 2.1 mm from the clock port, and even the root's earliest branch reached it
    # 0.66 ns late through a chain of buffers. The registers' tree is then delayed at its root by
    # the worst lateness, and the partitions are hung again, from the port's own net if need be.
    set late [tcl::mathfunc::max {*}[lmap entry $attached {lindex $entry 5}]]
    if {$late > 0.05} {
        set tap_clocks [release_macro_clocks $attached]
        # In buffers alone: one delay cell took the mean 0.41 ns past a target 0.66 ns away
        delay_clock_root clk [expr {$register_latency + $late + 0.05}] sg13g2_buf_8 0.0
        set register_latency [mean_clock_arrival clk slow]
        puts "cts: register tree delayed at its root by [format %.2f [expr {$late + 0.05}]] ns, mean register latency $register_latency ns"
        set attached [attach_macro_clocks $tap_clocks [expr {$register_latency - $tap_latency}] sg13g2_buf_16 $clock_buffer_distance]
    }
}
attach_macro_clocks $sram_clocks [expr {$register_latency - $sram_clock_lead}] sg13g2_buf_8

# Bring the AXI tree's registers to the core tree's mean, since the two domains are timed as one
delay_clock_root aclk $register_latency
detailed_placement
estimate_parasitics -placement

# Read the constraints again against the built trees
set ::clock_tree_built 1
read_constraints constraints/rex_top_func.sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -corner slow
report_checks -path_delay min -format full_clock_expanded -corner fast
write_db $build/5_cts_tree.odb

# Repair setup, take out the strings of rebuffer cells that it left, and repair setup again
repair_timing -setup -skip_last_gasp
remove_rebuffer_strings
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

# Repair hold at both corners
# Shift-mode hold is left to the ECO, which opens its stage in shift mode alone. Read over the
# func constraints here, the shift ones found 1,129 scan-input endpoints down to -0.48 ns, which
# shift mode alone does not show, and the 1,054 buffers that repair put there cost func setup
# 0.61 ns.
repair_timing -hold -hold_margin $hold_margin
report_worst_slack -max

# Rebuild the test controls' trees over the clock gates that repair cloned
foreach port $test_control_ports {
    build_test_tree $port $test_tree_fanout $test_tree_leaf $test_tree_trunk
}

# Diodes on the nets across the partitions' edges, ahead of global routing
source flow/rex_top/partition_diodes.tcl
add_partition_diodes $tap_master
detailed_placement
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# Report the trees and the timing at both corners
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area

write_db $build/5_cts.odb
puts "cts: saved $build/5_cts.odb"
