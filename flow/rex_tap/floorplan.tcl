# Tap partition floorplan

source flow/kit.tcl
source flow/checks.tcl
source flow/rex_tap/settings.tcl
set build $::env(BUILD_DIR)

# Read the netlist and the function constraints
read_verilog $build/synth.v
link_design rex_tap
read_constraints constraints/rex_tap_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
puts "floorplan: [llength [get_cells *]] instances read"

# Keep the flow off cells that the kit reserves
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Remove the buffers that mapping left behind
remove_buffers

# Lay out the outline and rows
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area $core_box -site CoreSite

# Make tracks on the cells' grid
# The kit's own Metal1 to Metal5 pitches miss the cells' pin grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal [join $signal_layers -]

# Place the line buffer SRAMs
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams [$inst getName] }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != [llength $sram_places]} {
    error "floorplan: found [llength $srams] line buffer SRAMs, expected [llength $sram_places]"
}
foreach name $srams place $sram_places {
    lassign $place x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    puts "floorplan: $name at $x $y $orientation"
}
check_macros $macro_orientations

# Cut the rows under the SRAMs and their halos
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Name ports in bit order
proc sorted_port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

# Place the pixel pins on the south edge of the east column
set pixel_pins [sorted_port_names {pix_valid pix_line_start pix_data[*]}]
lassign $pixel_pins_span pixel_west pixel_east
set_io_pin_constraint -pin_names $pixel_pins -region bottom:$pixel_west-$pixel_east -group -order

# Place the other pins on the north edge by interface
set pin_count 0
foreach group $north_pin_groups {
    incr pin_count [llength [get_ports $group]]
}
set pitch [expr {($die_width - 20.0) / $pin_count}]
set west 10.0
foreach group $north_pin_groups {
    set ports [sorted_port_names $group]
    set east [expr {$west + $pitch * [llength $ports]}]
    set_io_pin_constraint -pin_names $ports -region top:[format %.2f $west]-[format %.2f $east] -group -order
    set west $east
}
lassign $pin_layers horizontal_layer vertical_layer
place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer -min_distance 0.96

# Spread tie cells so that none drives far
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# Replace every flip-flop by its scan twin
# IHP's scan_replace crashes once the power grid exists, so it runs here.
scan_replace

# Save the floorplan
write_db $build/2_floorplan.odb
puts "floorplan: saved $build/2_floorplan.odb"
