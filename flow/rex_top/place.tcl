# Top level placement repair

source flow/kit.tcl
source flow/checks.tcl
source flow/rex_top/settings.tcl
set build $::env(BUILD_DIR)

read_db $build/4_2_ports.odb
source flow/rex_top/views.tcl
read_constraints constraints/rex_top_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Repair slew, capacitance and fanout, then setup
estimate_parasitics -placement
repair_design

# Buffer the test controls
# Case analysis holds them constant in both modes, and repair_design leaves a constant net
# alone, so scan_en would stay one net with every flop on it.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -skip_last_gasp

# Legalize and connect the new cells' supplies
detailed_placement
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# Report the placed timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew}
report_checks -path_delay min -group_path_count 3
report_design_area

# Save the placement
write_db $build/4_place.odb
puts "place: saved $build/4_place.odb"
