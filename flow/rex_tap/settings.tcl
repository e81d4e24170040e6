# Tap partition settings

# Outline
# The first full synthesis (CORR_LAGS_X 5) gave 694,000 um2 of cells with scan after mapping
# buffers were removed. Tree and repair add about 17%, so 56% at routing needs 1,450,000 um2
# beside the SRAMs and their halos, in an outline shaped for a 2.5 to 1 top. The third pass
# routed 827,000 um2 of cells at 57.3% in 1,229.76 x 1,606.50 um; seven rows more (1,632.96 um,
# 2,008,149 um2, under the ceiling of 2,010,000) bring that to about 56%.
set die_width 1229.76
set die_height 1632.96
set core_box {4.80 3.78 1224.96 1629.18}

# Line buffer SRAMs, stacked against the west edge from the south, each on a row boundary
# L0 and L1 face each other across a 143 um band, and L2 faces north into the main region.
# L1 and L2 stand 3.25 um apart: abutting, their Metal2 and NWell shapes came 0.01 um apart
# across the shared edge (rules M2.b and NW.b at the top, where the SRAMs' layouts are checked).
# The band is 13 um taller than the third pass's, which routed it at 61.0%.
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_halo 10.0
set sram_places {
    {4.80 3.78 MX}
    {4.80 366.66 R0}
    {4.80 589.68 MX}
}
set macro_orientations {R0 MX}

# Regions held near the utilization target
set utilization_target 0.56
set utilization_limit 0.60
set regions {
    band       {4.80 233.55 700.29 356.66}
    east_lower {700.29 3.78 1224.96 400.26}
    east_upper {700.29 400.26 1224.96 819.45}
    main       {4.80 819.45 1224.96 1629.18}
}

# Partial placement blockage over the upper east region during global placement
# The region holds most of the resampler's registers. The placer pads every cell by one site on
# each side, which counts for little beside a register and for much beside a small gate, so it
# filled this region to 53.9% of real cell area against 48.1% in the main region; the clock tree
# and the repairs, which follow the registers, then added 8.5 points there against 5.9, and the
# routed region reached 64.5% (seventh release run). Global placement alone here sees a blockage
# that leaves 88% of the region to cells, with the density target raised by 0.02 so that the
# cells it pushes out fit elsewhere; the blockage is removed after global placement. In a trial
# from the seventh release run's power grid, the region came out of the clock tree stage at 54.7%,
# the lower east region at 57.8% and the main region at 56.9%, with the same worst setup slack.
set placement_blockages {
    {700.29 400.26 1224.96 819.45} 88
}
set placement_density_margin 0.05

# Line buffer fence in the band
# The band takes the line buffer's logic and registers, about 40,000 um2 or 53% of the band.
# L2's read registers stay at L2, and the output registers go to the blocks that they feed.
# Three 10 um channels stay open for the clock and repair buffers, which join no group.
set band_fence {
    {4.80 233.55 228.29 356.66}
    {238.29 233.55 461.29 356.66}
    {471.29 233.55 690.29 356.66}
}
set band_registers {u_linebuf.*}
set band_exception {u_linebuf.g_sram\\\[2\\\].*}
set band_outputs {u_linebuf.sweep_* u_linebuf.line_done* u_linebuf.line_error*}

# Sweep registers at the band's east end
# The sweep registers join rows from both sides of the SRAM stack, which blocks every vertical
# layer, so every path between the band and the main region has to pass its east end. Left free,
# the placer put them north of L2, and global routing overflowed across the stack (3,416 gcells).
set sweep_box {{705.29 233.55 905.29 356.66}}
set sweep_registers {u_linebuf.sweep_*}
set fences {band}

# Pins by edge, west to east
set pixel_pins_span {760.0 1160.0}
set north_pin_groups {
    {seam_out_valid seam_out_data[*]}
    {scan_en test_mode scan_in[*] scan_out[*]}
    {mask_valid mask_first mask_parity mask_data[*]}
    {ofs_valid ofs_x[*] ofs_y[*] ofs_common_x[*]}
    {clk rst_n}
    {cfg_*}
    {corr_valid corr_last corr_data[*]}
    {line_start_seen line_end_seen stat_*}
    {clu_valid clu_data[*] clu_credit}
    {seam_in_valid seam_in_data[*]}
}
set pin_layers {Metal3 Metal4}

# Port buffers
# Each port gets one at its pin; buf_4 drives the longest north-edge port net and the top's
# channel wire to its station.
set port_buffer sg13g2_buf_4

# Scan chains on clk
set scan_chains 4

# Routing and grid layers
set signal_layers {Metal2 Metal5}
set grid_layer TopMetal1

# Clock tree
# The SRAMs take their clock this far ahead of the registers, which gives their read paths
# room and covers most of their 1.03 ns data-input hold at the slow corner.
set sram_clock_lead 0.6
set hold_margin 0.05

# Global route
# Metal2 is taken down most, since crowding it slows detailed routing.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set congestion_iterations 50
set clock_wire_rules 1

# ECO
# Repairs on new nets are judged without their wires, so slew and capacitance keep 20% in hand.
set eco_hold_margin 0.03
set eco_setup_margin 0.05
set eco_slew_margin 20

# Fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
