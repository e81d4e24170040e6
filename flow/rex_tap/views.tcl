# Tap partition views for the top level

source flow/kit.tcl
source flow/checks.tcl
set build $::env(BUILD_DIR)
set corner $::env(CORNER)

read_db $build/4_place.odb

# Leave out the port drivers
# write_timing_model would count the clock port's driver into every arc.
proc set_driving_cell {args} {}
read_constraints constraints/rex_tap_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Write the Liberty view of this corner, and the abstract once
write_timing_model -library_name rex_tap_$corner -cell_name rex_tap $build/rex_tap_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/rex_tap.lef
}

# Clear the TopMetal1 obstruction from the abstract
# It covered the supply pins, so the top's grid could not drop vias onto them. TopMetal1
# holds only those pins here.
if {$corner eq "slow"} {
    set file [open $build/rex_tap.lef]
    set text [read $file]
    close $file
    regsub {\n    LAYER TopMetal1 ;\n     RECT [^\n]*;} $text {} text
    set file [open $build/rex_tap.lef w]
    puts -nonewline $file $text
    close $file
}
puts "views: wrote the $corner view"
