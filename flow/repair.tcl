# Repair helpers shared by the clock tree and ECO stages

# Strings of three or more rebuffer cells, each a list of instance names from its head
# Setup repair strung up to 14 buf_1 rebuffer cells behind one o21ai_1 on the top's tracking loop
# and then failed on that path (-0.118 ns after one round, -0.348 after a second); each string
# stood where sizing the driver was the repair.
proc rebuffer_strings {} {
    set block [ord::get_db_block]
    set next [dict create]
    set rebuffers {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        lappend rebuffers $inst
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
            dict set next [[$driver getInst] getName] [$inst getName]
        }
    }
    set followers [dict values $next]
    set strings {}
    foreach inst $rebuffers {
        set name [$inst getName]
        if {[lsearch -exact $followers $name] >= 0} continue
        set string [list $name]
        while {[dict exists $next [lindex $string end]]} { lappend string [dict get $next [lindex $string end]] }
        if {[llength $string] >= 3} { lappend strings $string }
    }
    return $strings
}

# Take out the strings with remove_buffers, and clear the wire of the net that is left
proc remove_rebuffer_strings {} {
    set strings [rebuffer_strings]
    set names [concat {*}$strings]
    if {![llength $names]} {
        puts "eco: no rebuffer strings"
        return
    }
    # Clear the strings' wires first: the incremental global route stopped on a merged net whose
    # old wire no longer met its pins (GRT-0703)
    set block [ord::get_db_block]
    foreach name $names {
        set inst [$block findInst $name]
        foreach pin {A X} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    remove_buffers {*}$names
    puts "eco: took out [llength $names] rebuffer cells in [llength $strings] strings"
}

# Take out the strings by joining their loads to each string's input net
# Under the incremental global route, remove_buffers stopped the top's round twice with GRT-0703
# (a merged net whose route no longer met its pins), even with the strings' wires cleared first.
# Moved pin by pin, with the string's cells and nets destroyed, each change reaches the global
# router. On the fourth pass's top, 12 buf_1 behind u_tracking's nand3 _39428_ took 1.2 ns of
# the curvature path that missed setup by 0.32 ns, with 1.22 ns of hold slack through them at
# fast; a trial took out 71 cells in 4 strings and closed the incremental route cleanly.
proc bypass_rebuffer_strings {} {
    set block [ord::get_db_block]
    set removed 0
    set strings 0
    foreach string [rebuffer_strings] {
        set members [lmap member $string {$block findInst $member}]
        set input [[[lindex $members 0] findITerm A] getNet]
        set loads {}
        set nets {}
        set ported 0
        foreach member $members {
            set net [[$member findITerm X] getNet]
            lappend nets $net
            if {[llength [$net getBTerms]]} { set ported 1 }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                if {[lsearch -exact $string [[$iterm getInst] getName]] >= 0} continue
                lappend loads $iterm
            }
        }
        if {$ported} continue
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        foreach member $members { odb::dbInst_destroy $member }
        foreach net $nets {
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        }
        if {[$input getWire] ne "NULL"} { odb::dbWire_destroy [$input getWire] }
        incr removed [llength $string]
        incr strings
    }
    puts "eco: took out $removed rebuffer cells in $strings strings"
}
