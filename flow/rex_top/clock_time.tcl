# Clock and cross-level timing of a routed top

# Read the stage with the sign-off command's extraction, one corner (CORNER) at a time
source flow/kit.tcl
source flow/checks.tcl
source flow/rex_top/settings.tcl
read_db $::env(BUILD_DIR)/$::env(STAGE).odb
source flow/rex_top/views.tcl
set ::clock_tree_built 1
read_constraints constraints/rex_top_func.sdc
read_spef $::env(SPEF_DIR)/[dict get $corner_suffix $::env(CORNER)].spef
set corner $::env(CORNER)
puts "clock time: $::env(STAGE), corner $corner"

# Report the registers' mean and each partition pin
set taps [get_cells -filter "ref_name == $tap_master" *]
puts [format "clock time: mean register latency %.3f ns" [mean_clock_arrival clk $corner]]
foreach tap $taps {
    set pin [get_pins [get_full_name $tap]/clk]
    puts [format "clock time: %s clk pin arrival %.3f ns, edge %.3f ns" [get_full_name $tap] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}

# Report the worst paths across each partition's edge
report_worst_slack -max
report_worst_slack -min
foreach tap $taps {
    set name [get_full_name $tap]
    foreach {check flag} {setup max hold min} {
        foreach {direction option pins} [list into -to [get_pins -filter "direction == input" $name/*] out_of -from [get_pins -filter "direction == output" $name/*]] {
            set path [find_timing_paths -path_delay $flag $option $pins -group_path_count 1]
            if {![llength $path]} continue
            puts [format "clock time: %s %s %s worst slack %.3f ns" $name $check $direction [get_property [lindex $path 0] slack]]
        }
    }
}
report_checks -path_delay max -format full_clock_expanded -to [get_pins -filter "direction == input" [get_full_name [lindex $taps 0]]/*]
