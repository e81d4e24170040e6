# Tap partition, function mode

# Core clock, 118 MHz
create_clock -name clk -period 8.47 [get_ports clk]

# Test controls
# Both are 0 in function, which takes scan shift paths and the reset bypass out of this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] rex_tap_common.sdc]
set outside [at_mean_arrival clk]

# Pixel port, 3.4 ns outside the top plus top wire
set_input_delay {*}$outside -max 3.8 $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs

# Top-facing ports, registered on both sides, half a period each
set_input_delay {*}$outside -max 4.235 $top_inputs
set_input_delay {*}$outside -min 0.0 $top_inputs
set_output_delay {*}$outside -max 4.235 $top_outputs
set_output_delay {*}$outside -min 0.0 $top_outputs
