# Top level, scan shift mode

# Test clocks, 25 MHz and in phase
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name aclk -period 40.0 [get_ports aclk]

# Test controls
# Both are 1 while shifting: scan enable selects the scan inputs and opens every clock gate,
# and test mode passes the reset ports around the synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] rex_top_common.sdc]
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival aclk]

# Core ports, a quarter of the test period each side
# The partitions take the other half period at their edges.
set core_inputs [concat $pixel_inputs $record_inputs $core_scan_inputs $test_controls $core_reset]
set core_outputs [concat $record_outputs $core_scan_outputs]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# AXI ports, a quarter of the test period each side
set axi_side_inputs [concat $axi_inputs $axi_scan_inputs $axi_reset]
set axi_side_outputs [concat $axi_outputs $axi_scan_outputs]
set_input_delay {*}$axi_outside -max 10.0 $axi_side_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_side_inputs
set_output_delay {*}$axi_outside -max 10.0 $axi_side_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_side_outputs
