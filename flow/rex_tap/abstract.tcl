# Abstract clean-up for the partition's LEF

# Drop the TopMetal1 obstruction, and make each remaining obstruction the whole outline
proc normalize_abstract {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
        error "abstract: no SIZE in $path"
    }
    regsub {\n    LAYER TopMetal1 ;\n     RECT [^\n]*;} $text {} text
    set count [regsub -all {(\n    LAYER Metal[1-5] ;\n     RECT )[^\n]*;} $text "\\1 0 0 $width $height ;" text]
    if {$count != 5} {
        error "abstract: found $count Metal1 to Metal5 obstructions in $path, expected 5"
    }
    set file [open $path w]
    puts -nonewline $file $text
    close $file
    puts "abstract: obstructions of Metal1 to Metal5 set to 0 0 $width $height"
}

# Read each pin's gate and diffusion area from cell LEFs, as {MASTER/PIN {gate diff}}
# A pin may give its area once for each layer it is reached on, so the largest counts once.
proc lef_antenna_areas {paths} {
    set areas {}
    foreach path $paths {
        set file [open $path]
        set master ""
        set pin ""
        while {[gets $file line] >= 0} {
            set words [regexp -all -inline {\S+} $line]
            switch -- [lindex $words 0] {
                MACRO { set master [lindex $words 1] }
                PIN { set pin [lindex $words 1] }
                END { if {[lindex $words 1] eq $pin} { set pin "" } }
                ANTENNAGATEAREA - ANTENNADIFFAREA {
                    if {$master eq "" || $pin eq ""} continue
                    set index [expr {[lindex $words 0] eq "ANTENNAGATEAREA" ? 0 : 1}]
                    set key $master/$pin
                    if {![dict exists $areas $key]} { dict set areas $key {0.0 0.0} }
                    set pair [dict get $areas $key]
                    lset pair $index [expr {max([lindex $pair $index], [lindex $words 1])}]
                    dict set areas $key $pair
                }
            }
        }
        close $file
    }
    return $areas
}

# Give every signal pin of the abstract the gate and diffusion area that its net reaches
# write_abstract_lef leaves these out, and without them the top's antenna check cannot see the
# gates behind an input pin or the driver behind an output pin.
proc add_antenna_areas {path cell_lefs} {
    set areas [lef_antenna_areas $cell_lefs]
    set block [ord::get_db_block]

    # Sum the areas of the cells on each pin's net
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set gate 0.0
        set diff 0.0
        set net [$bterm getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
                if {[dict exists $areas $key]} {
                    lassign [dict get $areas $key] cell_gate cell_diff
                    set gate [expr {$gate + $cell_gate}]
                    set diff [expr {$diff + $cell_diff}]
                }
            }
        }
        dict set pins [$bterm getName] [list $gate $diff]
    }

    # Find the layer of each pin's shapes
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set layers {}
    set pin ""
    foreach line $lines {
        if {[regexp {^  PIN (\S+)$} $line -> pin]} continue
        if {$pin ne "" && [regexp {^      LAYER (\S+) ;} $line -> layer]} {
            dict set layers $pin $layer
            set pin ""
        }
    }

    # Write the areas after each pin's USE line, in the kit's order
    set output {}
    set pin ""
    set written 0
    set gateless {}
    foreach line $lines {
        lappend output $line
        if {[regexp {^  PIN (\S+)$} $line -> pin]} continue
        if {![regexp {^    USE (SIGNAL|CLOCK) ;$} $line] || ![dict exists $pins $pin]} continue
        lassign [dict get $pins $pin] gate diff
        set layer [dict get $layers $pin]
        if {$diff > 0} {
            lappend output [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $layer]
        }
        if {$gate > 0} {
            lappend output "    ANTENNAMODEL OXIDE1 ;"
            lappend output [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer]
        }
        if {$gate == 0 && $diff == 0} {
            lappend gateless $pin
        }
        incr written
        dict unset pins $pin
    }
    if {[dict size $pins]} {
        error "abstract: [dict size $pins] signal pins of the database are not in $path, the first [lindex [dict keys $pins] 0]"
    }
    set file [open $path w]
    puts -nonewline $file [join $output \n]
    close $file
    puts "abstract: antenna areas on $written signal pins, [llength $gateless] of them reach no gate or diffusion"
    if {[llength $gateless]} {
        puts "abstract: no antenna area on [join $gateless { }]"
    }
}
