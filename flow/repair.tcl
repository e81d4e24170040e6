# Repair helpers shared by the clock tree and ECO stages

# Take out strings of three or more rebuffer cells, and clear the wire of the net that is left
# Setup repair strung up to 14 buf_1 rebuffer cells behind one o21ai_1 on the top's tracking loop
# and then failed on that path (-0.118 ns after one round, -0.348 after a second); each string
# stood where sizing the driver was the repair.
proc remove_rebuffer_strings {} {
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
    set names {}
    set heads {}
    foreach inst $rebuffers {
        set name [$inst getName]
        if {[lsearch -exact [dict values $next] $name] >= 0} continue
        set string [list $name]
        while {[dict exists $next [lindex $string end]]} { lappend string [dict get $next [lindex $string end]] }
        if {[llength $string] < 3} continue
        lappend names {*}$string
        lappend heads [[$inst findITerm A] getNet]
    }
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
    puts "eco: took out [llength $names] rebuffer cells in [llength $heads] strings"
}
