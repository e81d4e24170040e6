# Clock trunk, register trunk and region trees

source flow/rex_top/clock_trunk.tcl
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set trunk_spacing 600.0

# Lay the clock trunk with a drop to each partition's pin
set sinks [net_loads $clock_net]
set partition_pins [lmap entry $tap_clocks {
    lassign $entry inst name
    lassign [[$inst findITerm $name] getAvgXY] found x y
    list $inst $name [um $x] [um $y]
}]
set trunk [lay_trunk $clock_net $partition_pins $trunk_spacing]
set feed [$block findInst ${trunk_prefix}_feed]

# Branch the register trunk from the feed, one strap gap higher
# The trunk is a balanced tree of eight leaves, so that every region sees the same trunk delay
# whatever the wires' estimate: as a line of buffers, the estimate put 0.28 ns on each 600 um
# stage, and trims taken from it would have been wrong once the trunk was routed on the top metal.
set register_line [lay_buffer_tree [[$feed findITerm X] getNet] clock_register_trunk {*}$trunk_ends $register_trunk_y 3]

# Copy each gate whose registers spread over several register trunk leaves
# A gate's tree reached over much of the strip, and its branch then came up to 2.2 ns after the
# regions' (the tracking loop's gate clocks 1,821 registers), so every other branch needed
# that much padding of its own. Copies of a gate, each with the registers nearest one leaf and
# placed at their centroid, keep every branch about as deep as a region.
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {![is_clock_gate $inst]} continue
    foreach clone [clone_clock_gate $inst $register_line] {
        lappend sinks [$clone findITerm CLK]
    }
}

# Cut the strip's registers into regions along the register trunk
# Each region takes the registers nearest one register trunk leaf, 550 um wide, and
# each clock gate gets a branch of its own from the same buffer: hung on their regions' trees,
# the gates' registers came up to 1.4 ns after the regions' own. The builder leaves every net
# off its list unbuffered, so the gates' nets and aclk are listed too.
set branches [hang_clock_branches $sinks $register_line clock_region]
set region_nets [lmap branch $branches {expr {[lindex $branch 3] eq "region" ? [lindex $branch 1] : [continue]}}]
set gate_nets [lmap branch $branches {expr {[lindex $branch 3] eq "gate" ? [lindex $branch 1] : [continue]}}]
set aclk_net [$block findNet aclk]
set tree_nets [concat $region_nets [gated_clock_nets $gate_nets] [list $aclk_net] [gated_clock_nets [list $aclk_net]]]
build_register_trees -clk_nets [join [lmap net $tree_nets {$net getName}] " "]

# Trim every branch to the latest one
set measures [lmap branch $branches {
    lassign $branch root net pins kind
    if {$kind eq "gate"} {
        set gated [[[lindex $pins 0] getInst] findITerm GCLK]
        set pins [clock_tree_registers [$gated getNet]]
    }
    list mean_pin_arrival $pins
}]
set means [lmap measure $measures {eval $measure}]
set latest_branch [tcl::mathfunc::max {*}$means]
foreach branch $branches mean $means {
    lassign $branch root net pins kind
    set label [expr {$kind eq "gate" ? [[[lindex $pins 0] getInst] getName] : "[llength $pins] registers"}]
    puts [format "clock trunk: %s %s mean %.3f ns (%s)" $kind [$net getName] $mean $label]
}
pad_clock_inputs [lmap branch $branches measure $measures {
    set root [lindex $branch 0]
    list $root $latest_branch $measure [$root getName]_trim
}]

# Set the top's latency from the latest partition pin
set file [open $::env(TAP_DIR)/clock_latency_slow.txt]
set tap_latency [string trim [read $file]]
close $file
set tap_arrivals [lmap item $partition_pins {
    lassign $item inst pin
    pin_arrival_max [$inst getName]/$pin
}]
set register_latency [mean_clock_arrival clk slow]
set top_latency [expr {max($register_latency, [tcl::mathfunc::max {*}$tap_arrivals] + $tap_latency)}]
puts [format "clock trunk: registers %.3f ns, partition pins %s ns, partition latency %.3f ns, top latency %.3f ns" \
    $register_latency [lmap arrival $tap_arrivals {format %.3f $arrival}] $tap_latency $top_latency]

# Pad the register trunk's root and each drop to the top's latency
set pads [list [list [$block findInst clock_register_trunk] $top_latency {mean_clock_arrival clk slow} clock_register_pad]]
foreach item $partition_pins {
    lassign $item inst pin
    set drop [$block findInst ${trunk_prefix}_drop_[$inst getName]]
    lappend pads [list $drop [expr {$top_latency - $tap_latency}] [list pin_arrival_max [$inst getName]/$pin] [$drop getName]_pad]
}
pad_clock_inputs $pads
set register_latency [mean_clock_arrival clk slow]
puts [format "clock trunk: mean register latency %.3f ns, partition pins %s ns" $register_latency \
    [lmap item $partition_pins {format %.3f [pin_arrival_max [[lindex $item 0] getName]/[lindex $item 1]]}]]
