# Top level test-control distribution

source flow/kit.tcl
source flow/checks.tcl
source flow/test_tree.tcl
source flow/rex_top/settings.tcl
set build $::env(BUILD_DIR)

read_db $build/4_place.odb
source flow/rex_top/views.tcl
read_constraints constraints/rex_top_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Build scan_en and test_mode as trees before the clock tree
# Both are held by case analysis in either mode, so timing repair never sees their loads; the
# third pass left 29 clock-gate enables at up to 4.14 ns of slew.
foreach port $test_control_ports {
    build_test_tree $port $test_tree_fanout $test_tree_leaf $test_tree_trunk
}
detailed_placement
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# Check the trees in shift mode, with the controls free
read_constraints constraints/rex_top_shift.sdc
unset_case_analysis [get_ports $test_control_ports]
estimate_parasitics -placement
set violators [test_tree_violators $test_control_ports $test_tree_max_slew]
read_constraints constraints/rex_top_func.sdc
if {$violators} { error "test_tree: $violators test-control pins over $test_tree_max_slew ns of slew" }

write_db $build/4_3_test_tree.odb
puts "test_tree: saved $build/4_3_test_tree.odb"
