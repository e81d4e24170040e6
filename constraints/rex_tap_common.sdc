# Tap partition, shared constraints

# Clock margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Ports by interface
set pixel_inputs [get_ports {pix_valid pix_line_start pix_data[*]}]
set mask_inputs [get_ports {mask_valid mask_first mask_parity mask_data[*]}]
set offset_inputs [get_ports {ofs_valid ofs_x[*] ofs_y[*] ofs_common_x[*]}]
set seam_inputs [get_ports {seam_in_valid seam_in_data[*]}]
set record_inputs [get_ports clu_credit]
set config_inputs [get_ports cfg_*]
set reset_inputs [get_ports rst_n]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]

set sum_outputs [get_ports {corr_valid corr_last corr_data[*]}]
set line_outputs [get_ports {line_start_seen line_end_seen}]
set seam_outputs [get_ports {seam_out_valid seam_out_data[*]}]
set record_outputs [get_ports {clu_valid clu_data[*]}]
set status_outputs [get_ports stat_*]
set test_outputs [get_ports scan_out[*]]

set top_inputs [concat $mask_inputs $offset_inputs $seam_inputs $record_inputs $config_inputs $reset_inputs $test_inputs]
set top_outputs [concat $sum_outputs $line_outputs $seam_outputs $record_outputs $status_outputs $test_outputs]

# Drivers and loads
# The top's station registers and short wires sit on the other side of every port.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
