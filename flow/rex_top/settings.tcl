# Top level settings

# Outline
# Four partitions in a row with 20 um channels, under a strip of top logic. The strip is
# 460 um high. At 290 um, the tracking loop's part of it overflowed global routing by 44,054
# gcells, with its wires spilled over the partitions, so the strip now holds the top's cells at
# about 40% beside the mask SRAMs.
set die_width 5004.48
set die_height 2116.80
set core_box {4.80 3.78 4999.68 2113.02}

# Tap partitions along the south edge, tap 0 at the west
set tap_master rex_tap
set tap_halo 10.0
set tap_places {
    {10.08 10.08 R0}
    {1260.00 10.08 R0}
    {2509.92 10.08 R0}
    {3759.84 10.08 R0}
}

# Mask SRAMs on the north edge beside the middle, pins facing south into the strip
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_halo 10.0
set sram_places {
    {2800.32 1994.24 R0}
    {3237.12 1994.24 R0}
}
set macro_orientations {R0 MX}

# Placement density in the strip
# Spread at 0.65, the tracking loop packed into about a fifth of the strip's length.
set placement_density 0.50

# Pins
# Each tap's pixel pins lie right under the partition's own, which sit 760 to 1160 um from its west edge.
set pixel_pins_offset {760.0 1160.0}

# Port buffers
# The pixel ports' buffers stand in one row along the die's south edge under each partition's
# pixel pins, 2.52 um below the partition, so that each pixel net runs straight up from its port.
set port_buffer sg13g2_buf_4
set pixel_row_span {740.0 1180.0}
set north_pin_groups {
    {scan_en test_mode scan_in[*] scan_out[*]}
    {rst_n aresetn}
    {rec_valid rec_data[*] rec_ready}
    {axi_*}
}
set north_pins_span {300.0 2750.0}

# Clock pins in the middle of the north edge
# The strip's registers run the whole 5 mm width, so a clock entering at the middle halves the
# longest trunk of each tree.
set clock_pins_span {2480.0 2520.0}
set pin_layers {Metal3 Metal4}

# Scan chains: 0 to 15 are the partitions', 16 to 18 the top's on clk and 19 the top's on aclk
set core_scan_chains {16 17 18}
set axi_scan_chains {19}

# Routing and grid layers
set signal_layers {Metal2 TopMetal2}
set grid_layers {TopMetal1 TopMetal2}

# Test-control trees
# The tree's target at the slow corner is well inside the enables' limit of 2.5 ns, since the
# clock tree's clones of the clock gates join its leaves later. Its fanout is the kit's limit.
set test_control_ports {scan_en test_mode}
set test_tree_fanout 8
set test_tree_leaf sg13g2_buf_4
set test_tree_trunk sg13g2_buf_8
set test_tree_max_slew 1.0

# Clock trees
# The strip is 5 mm wide. Buffers every 200 um, not 100, took 0.75 ns off the registers' mean
# latency in a trial tree on the trial netlist (5.50 to 4.75 ns).
set clock_buffer_distance 200
set sram_clock_lead 0.6
set hold_margin 0.05

# Global route
# The partition's Metal2 and Metal3 reserve left the strip's global route still overflowing
# after 30 of 50 extra iterations, so the top keeps less in reserve.
set layer_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.1 TopMetal2 0.1}
set congestion_iterations 20
# The router gave up the clock nets' wider rules one net at a time to relieve the strip, and
# ran all its extra iterations again after each, so the top routes its clock nets without them.
set clock_wire_rules 0

# Fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
# Repairs on new nets are judged without their wires, so slew and capacitance keep 20% in hand.
set eco_hold_margin 0.03
set eco_setup_margin 0.05
set eco_slew_margin 20
