# Top level, shared constraints

# Clock margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Ports by interface
set pixel_inputs [get_ports {pix?_valid pix?_line_start pix?_data[*]}]
set record_inputs [get_ports rec_ready]
set record_outputs [get_ports {rec_valid rec_data[*]}]
set axi_inputs [get_ports {axi_awaddr[*] axi_awprot[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arprot[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set core_reset [get_ports rst_n]
set axi_reset [get_ports aresetn]
set test_controls [get_ports {scan_en test_mode}]

# Scan chains 0 to 15 are the partitions' chains, 16 to 18 the top's on clk, and 19 the top's on aclk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set axi_scan_inputs [get_ports scan_in[19]]
set axi_scan_outputs [get_ports scan_out[19]]

# Drivers and loads
# The same constraints serve the flat sky130 reference netlist, with that kit's buffer.
set port_driver sg13g2_buf_4
if {[llength [get_lib_cells -quiet */sky130_fd_sc_hd__buf_4]]} {
    set port_driver sky130_fd_sc_hd__buf_4
}
set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
