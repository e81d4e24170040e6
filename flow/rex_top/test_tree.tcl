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

# Repeat the trees' long wires
# The trunk buffers stand at their loads' centres, up to 2.5 mm from the port's buffer, and
# test_mode's eleven loads span the die, so repair buffers those wires with the controls free.
# Its slew margin of 60% holds the trees to 40% of the enables' 2.5 ns limit.
estimate_parasitics -placement
unset_case_analysis [get_ports $test_control_ports]
repair_design -slew_margin 60
set_case_analysis 0 [get_ports $test_control_ports]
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
