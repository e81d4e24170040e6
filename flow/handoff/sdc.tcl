# Stand-alone constraints for chip integration

source flow/kit.tcl
source flow/checks.tcl
set level $::env(LEVEL)
set mode $::env(MODE)

# Read the routed level with the sign-off command's parasitics of every corner
read_db $::env(BUILD_DIR)/final.odb
if {$level eq "rex_top"} {
    foreach corner $corners {
        read_liberty -corner $corner -max $::env(TAP_VIEWS)/rex_tap_${corner}_max.lib
        read_liberty -corner $corner -min $::env(TAP_VIEWS)/rex_tap_${corner}_min.lib
    }
}
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_DIR)/[dict get $corner_suffix $corner].spef
}

# Read the mode's constraints against the built tree
# Each budget then counts from the clock pin of the register nearest the mean arrival at every
# corner, and write_sdc names that pin, so the file needs neither the sign-off tool's script
# nor a clock tree measurement to be read.
set ::clock_tree_built 1
read_constraints constraints/${level}_$mode.sdc
write_sdc -no_timestamp $::env(OUTPUT)

# Stop if anything outside the file is still named
set file [open $::env(OUTPUT)]
set text [read $file]
close $file
if {[regexp -line {^\s*source\s.*$} $text line]} {
    error "sdc: $::env(OUTPUT) still sources another file: $line"
}
puts "sdc: wrote $::env(OUTPUT) for $level in $mode, [regexp -all -line {^set_(input|output)_delay } $text] port delays"
