# Top level floorplan

source flow/kit.tcl
source flow/checks.tcl
source flow/rex_top/settings.tcl
set build $::env(BUILD_DIR)

# Read the partition's abstract, the netlist and the function constraints
read_lef $::env(TAP_DIR)/rex_tap.lef
source flow/rex_top/views.tcl
read_verilog $build/synth.v
link_design rex_top
read_constraints constraints/rex_top_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
puts "floorplan: [llength [get_cells *]] instances read"

# Keep the flow off cells that the kit reserves
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Remove the buffers that mapping left behind
remove_buffers

# Keep repair off the pixel nets
# Each runs about 10 um from its port straight up to the partition's pin, across a channel
# with no rows. Repair buffers on them could only stand in the strip: on the second pass a hold
# buffer on pix0_data[2] stood 1.6 mm north of both ends, and its wires ran over the partition
# on TopMetal1, where the detailed router left its last markers. The partition meets hold at
# these pins on its own budget.
set_dont_touch [get_nets {pix*_valid pix*_line_start pix*_data[*]}]
puts "floorplan: [llength [get_nets {pix*_valid pix*_line_start pix*_data[*]}]] pixel nets kept from repair"

# Lay out the outline and rows
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area $core_box -site CoreSite

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal [join $signal_layers -]

# Place the partitions, tap 0 at the west
foreach tap {0 1 2 3} place $tap_places {
    lassign $place x y orientation
    place_macro -macro_name u_tap$tap -location [list $x $y] -orientation $orientation
    puts "floorplan: u_tap$tap at $x $y $orientation"
}

# Place the mask SRAMs
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams [$inst getName] }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != [llength $sram_places]} {
    error "floorplan: found [llength $srams] mask SRAMs, expected [llength $sram_places]"
}
foreach name $srams place $sram_places {
    lassign $place x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    puts "floorplan: $name at $x $y $orientation"
}
check_macros $macro_orientations

# Cut the rows under the macros and their halos
# The partitions' halos cover the 20 um channels, which carry only wires and straps.
cut_rows -halo_width_x $tap_halo -halo_width_y $tap_halo

# Lay a row for the pixel port buffers under each partition's pixel pins
# It stands inside the partition's halo, below the partition, where only those buffers go.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
lassign $core_box core_west core_south
lassign $pixel_row_span row_west row_east
foreach tap {0 1 2 3} place $tap_places {
    set tap_x [lindex $place 0]
    set west [expr {round(($tap_x + $row_west) * $micron / $site_width) * $site_width}]
    set sites [expr {round(($row_east - $row_west) * $micron / $site_width)}]
    odb::dbRow_create $block pixel_row_$tap $site $west [expr {round($core_south * $micron)}] R0 HORIZONTAL $sites $site_width
}

# Name ports in bit order
proc sorted_port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

# Place each tap's pixel pins under the partition's own
lassign $pixel_pins_offset pixel_west pixel_east
foreach tap {0 1 2 3} place $tap_places {
    set x [lindex $place 0]
    set pins [sorted_port_names "pix${tap}_valid pix${tap}_line_start pix${tap}_data\[*\]"]
    set_io_pin_constraint -pin_names $pins -region bottom:[expr {$x + $pixel_west}]-[expr {$x + $pixel_east}] -group -order
}

# Place the clock pins in the middle of the north edge
lassign $clock_pins_span west east
set_io_pin_constraint -pin_names {clk aclk} -region top:$west-$east

# Place the other pins on the north edge by interface
set pin_count 0
foreach group $north_pin_groups {
    incr pin_count [llength [get_ports $group]]
}
lassign $north_pins_span west span_east
set pitch [expr {($span_east - $west) / $pin_count}]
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
