# Extraction and hand-off files

source flow/stage.tcl
open_stage $::env(STAGE)

# Write the hand-off files
# They are written ahead of extraction, which drops the router's minimum-area patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v
write_sdc $build/final.sdc
puts "final: saved $build/final.odb and the hand-off files"

# Extract the routed parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build/final.spef

# Report the extracted timing at both corners
report_timing_summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew

# Report the standard-cell area without fill, from which the outline at 56% is derived
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts "final: standard-cell area [format %.0f $cell_area] um2, macro area [format %.0f $macro_area] um2"

