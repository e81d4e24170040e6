name,figure,value
rex_tap,bench_line_cycles,512
rex_tap,cell_area_um2,855406
rex_tap,core_area_um2,1.98325e+06
rex_tap,die_area_um2,2.00815e+06
rex_tap,excepted_endpoints,0
rex_tap,exceptions,4
rex_tap,hold_slack_ns,0.030676
rex_tap,period_ns,8.47
rex_tap,power_mw,45.3566
rex_tap,setup_slack_ns,0.102245
rex_tap,synth_cells,40928
rex_tap,timed_endpoints,44692
rex_tap,wire_length_um,2.73393e+06
rex_top,bench_line_cycles,512
rex_top,cell_area_um2,811545
rex_top,core_area_um2,1.05354e+07
rex_top,die_area_um2,1.05935e+07
rex_top,excepted_endpoints,8
rex_top,exceptions,6
rex_top,hold_slack_ns,0.03247
rex_top,max_delays_ns,8.47
rex_top,period_ns,8.47
rex_top,power_mw,205.397
rex_top,setup_slack_ns,0.120667
rex_top,synth_cells,41699
rex_top,timed_endpoints,41472
rex_top,wire_length_um,4.21496e+06
