# Bounding timing views

source flow/kit.tcl
source flow/checks.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set side $::env(SIDE)
set views $::env(VIEWS_DIR)
set work $::env(WORK_DIR)
if {$side ni {max min}} {
    error "timing views: SIDE must be max or min, not $side"
}
file mkdir $views $work

# Set the edge limits that the views state at their inputs
# Data inputs keep the partition's layout limit, which the top's repair honours. Clock pins take
# sign-off's clock-pin limit of 150 ps.
set data_edge_limit 0.6
set clock_edge_limit 0.15

# Read the routed level with the sign-off command's parasitics of this corner
# The top reads the partition's views as a pair, like any integrating session.
read_db $::env(BUILD_DIR)/final.odb
if {$level eq "rex_top"} {
    foreach view {max min} {
        read_liberty -corner $corner -$view $::env(TAP_VIEWS)/rex_tap_${corner}_$view.lib
    }
}
read_spef $::env(SPEF_DIR)/[dict get $corner_suffix $corner].spef

# Leave out the port drivers
# write_timing_model would count the clock port's driver into every arc.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints constraints/${level}_func.sdc

# Leave the clock uncertainty to the integrating session's own check
set_clock_uncertainty 0 [all_clocks]

# Read a model's check arcs as {PIN TYPE CLOCK} {RISE FALL}, its clock-to-output tables as
# {PIN CLOCK} {TABLE VALUES}, their loads and its clock pins
proc read_model {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set model {checks {} delays {} loads {} clocks {}}
    set pin ""
    set check ""
    set delay ""
    foreach line $lines {
        set line [string trim $line]
        if {[regexp {^pin\("([^"]+)"\) \{$} $line -> pin]} {
            set clock ""
            set delay ""
        } elseif {$line eq "clock : true;"} {
            dict lappend model clocks $pin
        } elseif {[regexp {^related_pin : "([^"]+)";$} $line -> clock]} {
        } elseif {[regexp {^timing_type : (setup|hold)_rising;$} $line -> type]} {
            set check [list $pin $type $clock]
        } elseif {$line eq "timing_type : rising_edge;"} {
            set delay [list $pin $clock]
        } elseif {$check ne "" && [regexp {^values\("([^"]+)"\);$} $line -> value]} {
            dict update model checks checks { dict lappend checks $check $value }
            if {[llength [dict get $model checks $check]] == 2} { set check "" }
        } elseif {$delay ne "" && [regexp {^(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
        } elseif {$delay ne "" && [regexp {^index_1\("([^"]+)"\);$} $line -> index]} {
            dict set model loads [lmap load [split $index ,] { string trim $load }]
        } elseif {$delay ne "" && [regexp {^values\("([^"]+)"\);$} $line -> values]} {
            dict set model delays $delay $table [split $values ,]
        }
    }
    return $model
}

# Write the plain model with sharp edges at every input
set_input_transition 0 [all_inputs]
set plain $work/${level}_${corner}_${side}_plain.lib
write_timing_model -library_name ${level}_${corner}_$side -cell_name $level $plain
puts "timing views: wrote $plain"
set plain_model [read_model $plain]
set checks [dict get $plain_model checks]
set clock_pins [dict get $plain_model clocks]
set clock_ports [get_ports $clock_pins]

# Write the late model with the clock pins at their limit
# write_timing_model leaves out derates, so its delay arcs are nominal and the integrating
# session's derates scale them once. A slower clock edge only delays the outputs.
set model $plain
if {$side eq "max"} {
    set_input_transition $clock_edge_limit $clock_ports
    set model $work/${level}_${corner}_${side}_late.lib
    write_timing_model -library_name ${level}_${corner}_$side -cell_name $level $model
    set_input_transition 0 $clock_ports
    puts "timing views: wrote $model with $clock_edge_limit ns clock edges"
}

# List the data inputs
set data_ports {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_pins} { lappend data_ports $port }
}
puts "timing views: [dict size $checks] check arcs on [llength $data_ports] data inputs"

# Launch every checked input at its clock's edge
set clocked {}
foreach key [dict keys $checks] {
    lassign $key pin type clock
    dict set clocked $pin $clock
}
dict for {pin clock} $clocked {
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $pin]
}

# Take each check from the worst slack at its pin
# With the input at its clock's edge, setup is the period less the setup slack and hold is the
# hold slack reversed, over every path from the pin with the session's derates.
proc pin_checks {checks} {
    set found {}
    foreach key [dict keys $checks] {
        lassign $key pin type clock
        set port [get_ports $pin]
        set values {}
        foreach edge {rise fall} {
            if {$type eq "setup"} {
                set slack [get_property $port slack_max_$edge]
                set period [get_property [get_clocks $clock] period]
                set value [expr {$period - $slack}]
            } else {
                set slack [get_property $port slack_min_$edge]
                set value [expr {-$slack}]
            }
            if {abs($slack) > 1e6} {
                error "timing views: no $type path from $pin $edge"
            }
            lappend values $value
        }
        dict set found $key $values
    }
    return $found
}

# Find setup with data at the edge limit and a sharp clock, which makes the capture earliest
set_input_transition $data_edge_limit $data_ports
set_input_transition 0 $clock_ports
set setup_checks [pin_checks $checks]

# Find hold with sharp data and the clock at its limit, which makes the capture latest
set_input_transition 0 $data_ports
set_input_transition $clock_edge_limit $clock_ports
set hold_checks [pin_checks $checks]

# Check the method against write_timing_model, without derates and with sharp edges
set_input_transition 0 $clock_ports
foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $kind
    set_timing_derate -late 1.0 $kind
}
set nominal [pin_checks $checks]

# Compare every arc, less the inputs that set_max_delay bounds
# Such an input (the top's resets) is held to its bound, which write_timing_model leaves out.
set worst 0.0
set where ""
set bounded_ports {}
dict for {key values} $checks {
    lassign $key pin type
    foreach value $values found [dict get $nominal $key] edge {rise fall} {
        if {abs($value - $found) <= 0.001 || $pin in $bounded_ports} continue
        set path [lindex [find_timing_paths -${edge}_from [get_ports $pin] -path_delay max] 0]
        if {$type eq "setup" && [$path is_path_delay]} {
            lappend bounded_ports $pin
            continue
        }
        if {abs($value - $found) > abs($worst)} {
            set worst [expr {$value - $found}]
            set where "$pin $type $edge"
        }
    }
}
if {[llength $bounded_ports]} {
    puts "timing views: [join $bounded_ports {, }] held to their set_max_delay bound"
}
if {abs($worst) > 0.001} {
    error "timing views: the slack method differs from write_timing_model by [format %.4f $worst] ns ($where)"
}
puts "timing views: the slack method matches write_timing_model within [format %.4f [expr {abs($worst)}]] ns"

# Find the early delay arcs from the min analysis, with a sharp clock and the inputs left out
# write_timing_model writes the max analysis alone, whose larger pin capacitances read output
# hold up to 0.05 ns kind at slow. Each entry is cut by what the min analysis takes off the
# same path at the same load, or left as it is where the min analysis reads it slower.
proc output_times {keys loads side} {
    set found {}
    foreach load $loads {
        set_load $load [get_ports [lsort -unique [lmap key $keys { lindex $key 0 }]]]
        foreach key $keys {
            lassign $key pin clock
            set port [get_ports $pin]
            foreach edge {rise fall} {
                set path [lindex [find_timing_paths -to $port -path_delay ${side}_$edge] 0]
                if {$path eq ""} {
                    error "timing views: no $side $edge path to $pin"
                }
                dict lappend found $key cell_$edge [get_property [lindex [get_property $path points] end] arrival]
                dict lappend found $key ${edge}_transition [get_property $port slew_${side}_$edge]
            }
        }
    }
    return $found
}
set early_delays {}
if {$side eq "min"} {
    set plain_delays [dict get $plain_model delays]
    set loads [dict get $plain_model loads]
    set_false_path -from $data_ports
    dict for {key tables} $plain_delays {
        set_output_delay 0 -clock [get_clocks [lindex $key 1]] [get_ports [lindex $key 0]]
    }
    set late_times [output_times [dict keys $plain_delays] $loads max]
    set early_times [output_times [dict keys $plain_delays] $loads min]
    set largest 0.0
    dict for {key tables} $plain_delays {
        foreach table {cell_rise cell_fall rise_transition fall_transition} {
            set values {}
            foreach value [dict get $tables $table] index [lsearch -all $loads *] {
                set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
                set name [expr {[string match cell_* $table] ? "cell_$edge" : "${edge}_transition"}]
                set late [lindex [lmap {item time} [dict get $late_times $key] { if {$item ne $name} continue; set time }] $index]
                set early [lindex [lmap {item time} [dict get $early_times $key] { if {$item ne $name} continue; set time }] $index]
                set cut [expr {max(0.0, $late - $early)}]
                set largest [expr {max($largest, $cut)}]
                lappend values [format %.5f [expr {$value - $cut}]]
            }
            dict set early_delays $key $table $values
        }
    }
    puts "timing views: the min analysis shortens the delay arcs by up to [format %.3f $largest] ns"
}

# Write the view with the bounding checks and the edge limits
# The early view gives its inputs no capacitance, since a driver outside sees the nets inside
# only in part. With the whole net's, the top's clock buffer at u_tap2 read output hold 8 ps kind.
set file [open $model]
set lines [split [read $file] \n]
close $file
set bounded {}
set pin ""
set key ""
set delay_key ""
set input 0
set edge 0
foreach line $lines next [lrange $lines 1 end] {
    set text [string trim $line]
    if {[regexp {^pin\("([^"]+)"\) \{$} $text -> pin]} {
        set clock ""
        set delay_key ""
        set input 0
    } elseif {$text eq "direction : input;"} {
        set input 1
    } elseif {$side eq "min" && $input && [regexp {^capacitance : [0-9.]+;$} $text]} {
        set line [regsub {[0-9.]+;} $line "0.0000;"]
    } elseif {[regexp {^related_pin : "([^"]+)";$} $text -> clock]} {
    } elseif {[regexp {^timing_type : (setup|hold)_rising;$} $text -> type]} {
        set key [list $pin $type $clock]
        set edge 0
    } elseif {$text eq "timing_type : rising_edge;" && [dict exists $early_delays [list $pin $clock]]} {
        set delay_key [list $pin $clock]
    } elseif {$delay_key ne "" && [regexp {^(cell_rise|cell_fall|rise_transition|fall_transition)\(} $text -> table]} {
    } elseif {$delay_key ne "" && [regexp {^values\("([^"]+)"\);$} $text]} {
        set values [join [dict get $early_delays $delay_key $table] ,]
        set line [regsub {values\("[^"]+"\)} $line "values(\"$values\")"]
    } elseif {$key ne "" && [regexp {^values\("([^"]+)"\);$} $text]} {
        set table [expr {[lindex $key 1] eq "setup" ? $setup_checks : $hold_checks}]
        set value [lindex [dict get $table $key] $edge]
        set line [regsub {values\("[^"]+"\)} $line [format {values("%.5f")} $value]]
        incr edge
        if {$edge == 2} { set key "" }
    }
    lappend bounded $line
    if {$text eq "direction : input;" && $pin ni {VDD VSS}} {
        set limit [expr {[string trim $next] eq "clock : true;" ? $clock_edge_limit : $data_edge_limit}]
        lappend bounded [regsub {direction : input;} $line "max_transition : $limit;"]
    }
}
set output $views/${level}_${corner}_$side.lib
set file [open $output w]
puts -nonewline $file [join $bounded \n]
close $file
puts "timing views: wrote $output"
