# Extraction and hand-off files

source flow/stage.tcl
open_stage $::env(STAGE)

# Extract the routed parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build/final.spef

# Report the extracted timing at both corners
report_timing_summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew

# Write the hand-off files
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v
write_sdc $build/final.sdc
puts "final: saved $build/final.odb and the hand-off files"
