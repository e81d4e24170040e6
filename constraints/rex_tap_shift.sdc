# Tap partition, scan shift mode

# Test clock, 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]

# Test controls
# Both are 1 while shifting: scan enable selects the scan inputs and opens every clock gate,
# and test mode passes rst_n around the reset synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] rex_tap_common.sdc]
set outside [at_mean_arrival clk]

# Every port, half the test period each side
set_input_delay {*}$outside -max 20.0 [concat $pixel_inputs $top_inputs]
set_input_delay {*}$outside -min 0.0 [concat $pixel_inputs $top_inputs]
set_output_delay {*}$outside -max 20.0 $top_outputs
set_output_delay {*}$outside -min 0.0 $top_outputs
