# Stand-alone constraints of the sky130 reference netlist

# Read the typical views that the reference synthesis used
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set srams $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
read_liberty $cells/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $srams/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $srams/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# Link the flat netlist
read_verilog $::env(NETLIST)
link_design rex_top

# Read the function constraints with ideal clocks
# The netlist has no clock tree, so every budget counts from the clock's edge at its port, and
# the common constraints pick the sky130 buffer as the port driver.
read_sdc constraints/rex_top_func.sdc
write_sdc -no_timestamp $::env(OUTPUT)

# Stop if anything outside the file is still named, or a driver of the other kit is
set file [open $::env(OUTPUT)]
set text [read $file]
close $file
if {[regexp -line {^\s*source\s.*$} $text line]} {
    error "reference sdc: $::env(OUTPUT) still sources another file: $line"
}
if {[regexp {sg13g2_} $text]} {
    error "reference sdc: $::env(OUTPUT) names an IHP cell"
}
puts "reference sdc: wrote $::env(OUTPUT), [regexp -all -line {^set_(input|output)_delay } $text] port delays"
