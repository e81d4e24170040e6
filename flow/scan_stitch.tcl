# Scan chain stitching

# Chain the scan flip-flops of one clock along the placement
# Flops are taken in bands of rows, alternately west to east and east to west, and shared
# evenly over the chains. A chain never ends on a synchronizer's first stage.
proc stitch_scan_chains {clock chain_indexes} {
    set block [ord::get_db_block]
    set enable [$block findNet scan_en]
    if {$enable eq "NULL"} { error "scan: no scan_en net" }

    # Collect the flops of this clock
    set flops {}
    foreach inst [$block getInsts] {
        set scan_in [$inst findITerm SCD]
        if {$scan_in eq "NULL"} continue
        if {[clock_port [[$inst findITerm CLK] getNet]] ne $clock} continue
        lassign [$inst getLocation] x y
        lappend flops [list [expr {$y / 40000}] $x $inst]
    }
    if {![llength $flops]} { error "scan: no scan flip-flops on $clock" }

    # Order them in a serpentine
    set ordered {}
    foreach flop [lsort -integer -index 1 [lsort -integer -index 0 $flops]] {
        lassign $flop band x inst
        dict lappend bands $band [list $x $inst]
    }
    foreach band [lsort -integer [dict keys $bands]] {
        set row [lsort -integer -index 0 [dict get $bands $band]]
        if {$band % 2} { set row [lreverse $row] }
        foreach entry $row { lappend ordered [lindex $entry 1] }
    }

    # Cut the order into chains and join each to its ports
    set count [llength $chain_indexes]
    set total [llength $ordered]
    for {set c 0} {$c < $count} {incr c} {
        set index [lindex $chain_indexes $c]
        set chain [lrange $ordered [expr {$c * $total / $count}] [expr {($c + 1) * $total / $count - 1}]]
        set last [lindex $chain end]
        if {[synchronizer_input $last]} {
            set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
        }
        set previous [$block findNet "scan_in\[$index\]"]
        if {$previous eq "NULL"} { error "scan: no scan_in\[$index\] net" }
        foreach inst $chain {
            [$inst findITerm SCD] connect $previous
            [$inst findITerm SCE] connect $enable
            set previous [[$inst findITerm Q] getNet]
        }
        set port [$block findBTerm "scan_out\[$index\]"]
        set old [$port getNet]
        $port disconnect
        if {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
            set driver [[lindex [$old getITerms] 0] getInst]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old
        }
        $port connect $previous
        puts "scan: chain $index on $clock, [llength $chain] flops"
    }
}

# The clock port that drives a net, through buffers, inverters and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# A synchronizer's first stage: a flop named as one, or whose D comes from a tie cell
proc synchronizer_input {inst} {
    if {[regexp {reset_sync\.stage\\?\[0\\?\]} [$inst getName]]} { return 1 }
    set net [[$inst findITerm D] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
