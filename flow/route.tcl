# Detailed route

source flow/stage.tcl
open_stage 5_global_route

# Fill the rows before routing
# Decap cells are left out, because they break the kit's rules next to some cells.
filler_placement $fill_cells
check_placement -verbose

# Route, and save the result before any repair
route_details $build/6_route_drc.rpt
write_db $build/6_route.odb

# Repair the antenna violations that remain, and route again
# The fill comes out for the diodes to be placed, and goes back before routing.
if {[check_antennas -report_file $build/6_antenna.rpt] > 0} {
    remove_fillers
    repair_antennas -iterations 1 -ratio_margin 10
    legalize
    filler_placement $fill_cells
    route_details $build/6_route_drc.rpt
    check_antennas -report_file $build/6_antenna.rpt
}
check_cells

write_db $build/6_route.odb
puts "route: saved $build/6_route.odb"
