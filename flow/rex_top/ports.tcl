# Top level port and macro-pin buffers

source flow/kit.tcl
source flow/checks.tcl
source flow/ports.tcl
source flow/rex_top/settings.tcl
set build $::env(BUILD_DIR)

read_db $build/4_1_global_place.odb
source flow/rex_top/views.tcl
read_constraints constraints/rex_top_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Buffer every port but the clocks at its pin
# The pixel nets stay kept from repair on both sides of their buffers, which stand in the rows
# under the partitions' pixel pins.
set port_buffers [buffer_ports_at_pins $port_buffer {clk aclk} {scan_en test_mode}]

# Buffer the mask SRAMs' outputs at their pins
# Their read data fans out across the strip; unbuffered, five outputs drove up to 79 fF against
# the SRAM's limit of 64.
set macro_buffers [buffer_macro_outputs $sram_master A_DOUT* $port_buffer]

# Fix both kinds on free sites beside their pins
fix_near_pins [concat $port_buffers $macro_buffers]
global_connect
check_supplies {VDD VSS} -floorplanning

# Every port but the clocks has its buffer
set missing [unbuffered_ports {clk aclk}]
if {[llength $missing]} { error "ports: [llength $missing] ports without a buffer: [lrange $missing 0 9]" }
puts "ports: every port but clk and aclk has its buffer"

write_db $build/4_2_ports.odb
puts "ports: saved $build/4_2_ports.odb"
