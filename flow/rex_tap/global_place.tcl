# Tap partition global placement

source flow/kit.tcl
source flow/checks.tcl
source flow/scan_stitch.tcl
source flow/fence.tcl
source flow/rex_tap/settings.tcl
set build $::env(BUILD_DIR)

read_db $build/3_pdn.odb
read_constraints constraints/rex_tap_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Fence the line buffer's logic between L0 and L1
set band_macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && ![string match $band_exception [$inst getName]]} { lappend band_macros $inst }
}
set line_registers [registers_matching $band_registers $band_exception]
set band_cells [fan_in_cone $line_registers $band_macros]
foreach register $line_registers {
    set output 0
    foreach pattern $band_outputs {
        if {[string match $pattern [$register getName]]} { set output 1 }
    }
    if {!$output} { lappend band_cells $register }
}
fence_instances band $band_fence $band_cells

# Hold the sweep registers at the band's east end while the rest is placed
# The row logic between the band, L2 and these registers then settles around the stack's east
# end too. A fence there stopped the legalizer (DPL-0017), so they are set down apart in a grid and held.
set micron [[ord::get_db_block] getDbUnitsPerMicron]
lassign [lindex $sweep_box 0] west south east north
set sweep_cells [registers_matching $sweep_registers {}]
set index 0
foreach register $sweep_cells {
    set x [expr {round(($west + 2.0 + ($index % 10) * 19.2) * $micron)}]
    set y [expr {round(($south + 2.0 + ($index / 10) * 7.56) * $micron)}]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    incr index
}
puts "global_place: holds $index sweep registers at the band's east end"

# Spread the cells to just above the utilization target
# The reset net is kept from the placer's own timing repair, which stopped on it with RSZ-2008
# in a trial with a fence for the sweep registers. The placement stage's repair_design buffers it.
# The placer also counts each blockage's covered share in the fenced band's own area figure,
# which then reads just over 100%; the band's cells cannot reach the blockage, so their placement
# is unchanged.
set blockages {}
foreach {box max_density} $placement_blockages {
    lassign $box x1 y1 x2 y2
    set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}] \
        [expr {round($x2 * $micron)}] [expr {round($y2 * $micron)}]]
    $blockage setMaxDensity $max_density
    lappend blockages $blockage
}
set_dont_touch [get_nets core_rst_n]
global_placement -timing_driven -density [expr {$utilization_target + $placement_density_margin}] -pad_left 1 -pad_right 1
unset_dont_touch [get_nets core_rst_n]
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
foreach register $sweep_cells {
    $register setPlacementStatus PLACED
}

# Stitch the scan chains along the placement
# execute_dft_plan wrote a database that read_db could not open again (stoi), so the chains are joined here.
set chains {}
for {set index 0} {$index < $scan_chains} {incr index} {
    lappend chains $index
}
stitch_scan_chains clk $chains

# Legalize, so that the targets script judges keep-outs on rows
# Timing-driven placement leaves its last repair buffers where they were made, some of them over
# the SRAMs. The pixel input registers were left over L0, farther from a free row than the
# legalizer's default reach, so it may move cells up to about 1 mm across.
foreach fence $fences { adopt_fenced_cells $fence }
detailed_placement -max_displacement {2000 300}
check_placement -verbose
global_connect

# Report the placed timing
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Save the placement
write_db $build/4_1_global_place.odb
puts "global_place: saved $build/4_1_global_place.odb"
