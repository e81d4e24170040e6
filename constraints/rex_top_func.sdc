# Top level, function mode

# Core clock, 118 MHz
create_clock -name clk -period 8.47 [get_ports clk]

# AXI clock, made outside by dividing clk by 2
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 [get_ports aclk]

# Test controls
# Both are 0 in function, which takes scan shift paths and the reset bypasses out of this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] rex_top_common.sdc]
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival aclk]

# Pixel ports
set_input_delay {*}$core_outside -max 3.4 $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs

# Cluster output
set_output_delay {*}$core_outside -max 3.8 $record_outputs
set_output_delay {*}$core_outside -min 0.0 $record_outputs
set_input_delay {*}$core_outside -max 3.8 $record_inputs
set_input_delay {*}$core_outside -min 0.0 $record_inputs

# AXI4-Lite on aclk
set_input_delay {*}$axi_outside -max 8.5 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 8.5 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# Scan ports
# The partitions' chains pass through the top unregistered, so these leave 1.2 ns of each
# partition's half period for the top's wires.
set_input_delay {*}$core_outside -max 3.0 [concat $core_scan_inputs $test_controls]
set_input_delay {*}$core_outside -min 0.0 [concat $core_scan_inputs $test_controls]
set_output_delay {*}$core_outside -max 3.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$axi_outside -max 3.0 $axi_scan_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_scan_inputs
set_output_delay {*}$axi_outside -max 3.0 $axi_scan_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_scan_outputs

# Asynchronous resets
# Both change at any time and reach only the first stage of a two-stage synchronizer, which
# samples them as data, so they are bounded to one core period instead of timed against a clock edge.
set_input_delay {*}$core_outside 0.0 $core_reset
set_input_delay {*}$axi_outside 0.0 $axi_reset
set_max_delay 8.47 -ignore_clock_latency -from [concat $core_reset $axi_reset]
set_false_path -hold -from [concat $core_reset $axi_reset]
