# Pixel input hold at the partitions' pins, on the routed database
# Reads one saved stage (ECO_FROM) with the sign-off command's parasitics of it and saves another
# (ECO_TO).
#
# The partitions' Liberty views read hold at their inputs kinder than their netlists do. On the
# fourth pass at the fast corner, u_tap3's pix_data[2] read +0.105 ns on the views and -0.002 ns
# in flat timing. Of the 0.107 ns, 0.072 ns is the views' hold arc, which holds one value for
# early and late analysis and so leaves out the 5% derates on the partition's own clock path
# (1.19 ns at fast) and data path (0.28 ns); the other 0.034 ns is the reference of the pixel
# budget, which flat timing takes from its own register. The pixel nets are kept from repair
# (flow/rex_top/floorplan.tcl), so the top's hold repair never touched these paths. This stage
# holds every partition input to a view hold slack of 0.15 ns at the fast corner (the 0.107 ns
# and the ECO rounds' hold margin of 0.03 ns, rounded up) by giving a pixel port's buffer the
# delay of a delay cell of the same width, in place. Every other partition input read at least
# 0.15 ns on the views of the fourth pass; one that doesn't gets a delay cell ahead of its pin.
# An input that stays short after the slowest cell is listed, and fails the stage.
#
# The stage reads the fast corner alone (CORNER=fast), as sign-off does. The budgets count from
# the register nearest the clock's mean arrival over the corners loaded, and with the slow corner
# loaded too that register read the pixel pins' hold 0.021 ns kinder at fast. Setup at these pins
# is left to sign-off: they had 2.8 ns of setup slack at slow, and the slowest cell here adds
# about 0.6 ns there.

source flow/stage.tcl
source flow/eco_procs.tcl
if {![info exists ::env(CORNER)] || $::env(CORNER) ne "fast"} { error "pixel hold: the stage reads the fast corner alone (CORNER=fast)" }
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set pixel_hold_target 0.15

# A target given in the environment shows the stage's check failing (make pixel-hold-bad); such a
# run stops ahead of routing and saves nothing
if {[info exists ::env(PIXEL_HOLD_TARGET)]} {
    set pixel_hold_target $::env(PIXEL_HOLD_TARGET)
}

# Slower cells in turn for a pixel port's buffer, each as wide as the sg13g2_buf_4 it replaces
# or wider; the delays at the fast corner on a pixel net are about 0.04, 0.09, 0.13 and 0.25 ns
set pixel_delay_cells {sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

open_stage $from func
read_parasitics
set masters [begin_eco]
set block [ord::get_db_block]
set before [llength [$block getInsts]]

# Hold and setup slack at one pin, at one corner
proc pin_slack {pin min_max corner} {
    set path [find_timing_paths -to $pin -path_delay $min_max -corner $corner]
    if {![llength $path]} { return "" }
    return [get_property $path slack]
}

set partition_inputs [get_pins -of_objects [get_cells -filter "ref_name == rex_tap" *] -filter "direction == input"]
set micron [$block getDbUnitsPerMicron]
set swapped 0
set inserted 0
set short {}
foreach pin $partition_inputs {
    set name [get_full_name $pin]
    if {[string match */clk $name]} continue
    set slack [pin_slack $pin min fast]
    if {$slack eq "" || $slack >= $pixel_hold_target} continue
    set was $slack

    # A pixel pin's port buffer takes the delay in place, since the pixel nets are kept; any other
    # input gets a delay cell ahead of the pin, where the top's hold repair left it short
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {[string match {*/pix_*} $name]} {
        if {$driver eq "NULL" || [lsearch -exact $pixel_delay_cells [[[$driver getInst] getMaster] getName]] < 0} {
            lappend short [list $name $slack]
            puts "pixel hold: $name is not driven by a pixel port buffer"
            continue
        }
        set inst [$driver getInst]
    } else {
        # The estimates go stale with every cell changed before, and insert_buffer then stops with
        # EST-0104: estimate the wires and read the extracted ones over them again first
        estimate_parasitics -placement
        read_parasitics
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set buffer_name eco_partition_hold_$inserted
        insert_buffer -buffer_cell [lindex $pixel_delay_cells 1] -load_pins $pin \
            -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron + 5.0}]] \
            -buffer_name $buffer_name -net_name ${buffer_name}_net
        estimate_parasitics -placement
        read_parasitics
        # The new cell drives the pin; the tool may add a number to the name given
        set inst [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
        incr inserted
        set slack [pin_slack $pin min fast]
    }
    set cell [sta::find_instance [$inst getName]]
    set master [[$inst getMaster] getName]
    foreach next [lrange $pixel_delay_cells [expr {[lsearch -exact $pixel_delay_cells $master] + 1}] end] {
        if {$slack >= $pixel_hold_target} break
        replace_cell $cell $next
        set slack [pin_slack $pin min fast]
    }
    puts "pixel hold: $name hold [format %.3f $was] -> [format %.3f $slack] ns at fast, setup [format %.3f [pin_slack $pin max fast]] ns at fast, [$inst getName] $master -> [[$inst getMaster] getName]"
    if {[string match {*/pix_*} $name] && [[$inst getMaster] getName] ne $master} { incr swapped }
    if {$slack < $pixel_hold_target} { lappend short [list $name $slack] }
}
puts "pixel hold: $inserted delay cells inserted ahead of other partition inputs"
puts "pixel hold: $swapped pixel port buffers changed"

# Stop ahead of routing if any partition input stays short
if {[llength $short]} {
    foreach item $short { puts "pixel hold: [lindex $item 0] stays at [format %.3f [lindex $item 1]] ns" }
    puts "pixel hold FAIL: [llength $short] partition inputs under $pixel_hold_target ns of hold slack at fast"
    exit 1
}
puts "pixel hold: every partition input at $pixel_hold_target ns of hold slack or more at fast"

# Diodes beside the gates that repair put on partition outputs since the clock stage
source flow/rex_top/partition_diodes.tcl
add_partition_diodes $tap_master
global_connect

# Legalize the inserted cells (same-width cells stand where they were), route and fill as any ECO does
report_worst_slack -max
report_worst_slack -min
end_eco $masters $to $before
