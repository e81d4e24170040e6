# Nets that the extraction reads as open

source flow/stage.tcl
open_stage route_opens

# Extract as the sign-off command does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef $build/route_opens.spef
write_spef $spef
read_spef $spef
file delete $spef
with_output_to_variable text { report_parasitic_annotation -report_unannotated }

# List the drivers under the partial count by their nets
set nets {}
set partial 0
foreach line [split $text \n] {
    if {[regexp {^Found [0-9]+ partially unannotated drivers} $line]} {
        set partial 1
    } elseif {[regexp {^Found } $line]} {
        set partial 0
    } elseif {$partial && [regexp {^ (\S.*)$} $line -> driver]} {
        if {[string first / $driver] >= 0} {
            set object [get_pins $driver]
        } else {
            set object [get_ports $driver]
        }
        lappend nets [[sta::sta_to_db_net [get_nets -of_objects $object]] getName]
    }
}
foreach net [lsort -unique $nets] {
    puts "route opens: net $net"
}
puts "route opens: [llength [lsort -unique $nets]] nets"
