name,figure,value
rex_tap,bench_line_cycles,512
rex_tap,cell_area_um2,826860
rex_tap,core_area_um2,1.95096e+06
rex_tap,die_area_um2,1.97561e+06
rex_tap,excepted_endpoints,0
rex_tap,exceptions,4
rex_tap,hold_slack_ns,0.061664
rex_tap,period_ns,8.47
rex_tap,power_mw,44.153
rex_tap,setup_slack_ns,0.40836
rex_tap,synth_cells,39604
rex_tap,timed_endpoints,44122
rex_tap,wire_length_um,2.59631e+06
