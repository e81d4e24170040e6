# Top level settings

# Outline
# Four partitions in a row with 20 um channels, under a strip of top logic. The strip is
# 290 um high, which holds the first synthesis's 782,000 um2 of top cells (with scan) at 60%
# beside the mask SRAMs.
set die_width 5004.48
set die_height 1920.24
set core_box {4.80 3.78 4999.68 1916.46}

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
    {2800.32 1797.68 R0}
    {3237.12 1797.68 R0}
}
set macro_orientations {R0 MX}

# Placement density in the strip
set placement_density 0.65

# Pins
# Each tap's pixel pins lie right under the partition's own, which sit 760 to 1160 um from its west edge.
set pixel_pins_offset {760.0 1160.0}
set north_pin_groups {
    {scan_en test_mode scan_in[*] scan_out[*]}
    {clk rst_n aclk aresetn}
    {rec_valid rec_data[*] rec_ready}
    {axi_*}
}
set north_pins_span {300.0 2750.0}
set pin_layers {Metal3 Metal4}

# Scan chains: 0 to 15 are the partitions', 16 to 18 the top's on clk and 19 the top's on aclk
set core_scan_chains {16 17 18}
set axi_scan_chains {19}

# Routing and grid layers
set signal_layers {Metal2 TopMetal2}
set grid_layers {TopMetal1 TopMetal2}
