# Reference netlist's hand-off SDC as integration reads it

set sdc $::env(SDC)
foreach file [list $::env(NETLIST) $sdc] {
    if {![file readable $file]} {
        error "reference sdc check: cannot read $file"
    }
}

# Read the sky130 views and link the flat netlist
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set srams $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
read_liberty $cells/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $srams/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $srams/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_verilog $::env(NETLIST)
link_design rex_top
puts "reference sdc check: linked [file tail $::env(NETLIST)]"

# Read the delivered SDC alone and fail on any warning
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
    puts "reference sdc check FAILED: $result"
    exit 1
}
if {[regexp -line {^.*(Warning|Error).*$} $messages line]} {
    puts "reference sdc check FAILED: $line"
    exit 1
}

# Check that both clocks are defined and that every endpoint is constrained
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {$clocks ne {aclk clk}} {
    puts "reference sdc check FAILED: the clocks are {$clocks}, not aclk and clk"
    exit 1
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
puts -nonewline $unconstrained
if {[string trim $unconstrained] ne ""} {
    puts "reference sdc check FAILED: check_setup finds unconstrained endpoints"
    exit 1
}
puts "reference sdc check PASSED: [file tail $sdc] reads on its own and constrains every endpoint"
