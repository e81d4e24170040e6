# Tap partition clock tree

source flow/kit.tcl
source flow/checks.tcl
source flow/fence.tcl
source flow/clock.tcl
source flow/rex_tap/settings.tcl
set build $::env(BUILD_DIR)

read_db $build/4_place.odb
read_constraints constraints/rex_tap_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Build the register tree without the SRAMs
set detached [detach_macro_clocks {A_CLK B_CLK}]
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -repair_clock_nets
split_clock_fanout 8
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency

# Clock the SRAMs early for their read paths and input hold
set register_latency [mean_clock_arrival clk slow]
puts "cts: mean register latency $register_latency ns"
attach_macro_clocks $detached [expr {$register_latency - $sram_clock_lead}] sg13g2_buf_8
foreach fence $fences { adopt_fenced_cells $fence }
detailed_placement
estimate_parasitics -placement

# Read the constraints again against the built tree
set ::clock_tree_built 1
read_constraints constraints/rex_tap_func.sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -corner slow
report_checks -path_delay min -format full_clock_expanded -corner fast
write_db $build/5_cts_tree.odb

# Repair setup, then hold at both corners
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
foreach fence $fences { adopt_fenced_cells $fence }
detailed_placement
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# Report the tree and the timing at both corners
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -through [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist" *]] -group_path_count 3
report_design_area

write_db $build/5_cts.odb
puts "cts: saved $build/5_cts.odb"
