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
# 0.15 ns on the views of the fourth pass; any that doesn't is listed, and fails the stage.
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
set swapped 0
set short {}
foreach pin $partition_inputs {
    set name [get_full_name $pin]
    if {[string match */clk $name]} continue
    set slack [pin_slack $pin min fast]
    if {$slack eq "" || $slack >= $pixel_hold_target} continue

    # Only a pixel pin's own port buffer is changed here; the top's hold repair covers the rest
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {![string match {*/pix_*} $name] || $driver eq "NULL"} {
        lappend short [list $name $slack]
        continue
    }
    set inst [$driver getInst]
    set cell [sta::find_instance [$inst getName]]
    set master [[$inst getMaster] getName]
    set start [lsearch -exact $pixel_delay_cells $master]
    if {$start < 0} {
        lappend short [list $name $slack]
        puts "pixel hold: $name is driven by [$inst getName] ($master), not a pixel port buffer"
        continue
    }
    set was $slack
    foreach next [lrange $pixel_delay_cells [expr {$start + 1}] end] {
            replace_cell $cell $next
        set slack [pin_slack $pin min fast]
        if {$slack >= $pixel_hold_target} break
    }
    puts "pixel hold: $name hold [format %.3f $was] -> [format %.3f $slack] ns at fast, setup [format %.3f [pin_slack $pin max fast]] ns at fast, [$inst getName] $master -> [[$inst getMaster] getName]"
    if {[[$inst getMaster] getName] ne $master} { incr swapped }
    if {$slack < $pixel_hold_target} { lappend short [list $name $slack] }
}
puts "pixel hold: $swapped pixel port buffers changed"

# Stop ahead of routing if any partition input stays short
if {[llength $short]} {
    foreach item $short { puts "pixel hold: [lindex $item 0] stays at [format %.3f [lindex $item 1]] ns" }
    puts "pixel hold FAIL: [llength $short] partition inputs under $pixel_hold_target ns of hold slack at fast"
    exit 1
}
puts "pixel hold: every partition input at $pixel_hold_target ns of hold slack or more at fast"

# Same-width cells stand where they were; the stage still legalizes and routes as any ECO does
report_worst_slack -max
report_worst_slack -min
end_eco $masters $to $before
