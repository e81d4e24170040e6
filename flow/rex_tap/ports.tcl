# Tap partition port buffers

source flow/kit.tcl
source flow/checks.tcl
source flow/fence.tcl
source flow/ports.tcl
source flow/rex_tap/settings.tcl
set build $::env(BUILD_DIR)

read_db $build/4_1_global_place.odb
read_constraints constraints/rex_tap_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Buffer every input and output at its pin
# The buffers and their port nets are kept from repair, which could otherwise remove a buffer
# or put hold cells between it and its pin; repair works on the logic side.
buffer_ports_at_pins $port_buffer {clk} {scan_en test_mode}
foreach fence $fences { adopt_fenced_cells $fence }
detailed_placement
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# Every port but the clock has its buffer
set missing [unbuffered_ports {clk}]
if {[llength $missing]} { error "ports: [llength $missing] ports without a buffer: [lrange $missing 0 9]" }
puts "ports: every port but clk has its buffer"

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/4_2_ports.odb
puts "ports: saved $build/4_2_ports.odb"
