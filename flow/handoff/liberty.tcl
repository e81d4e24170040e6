# Supply pins out of the timing views

# Remove VDD and VSS from each view
# write_timing_model lists the supply ports as signal inputs without arcs, while the kit's cell
# views carry no supply pins at all, so an integration timer would take them for data inputs.
foreach path $argv {
    set file [open $path]
    set text [read $file]
    close $file
    set count [regsub -all {\n    pin\("(VDD|VSS)"\) \{\n      direction : input;\n      capacitance : 0\.0000;\n    \}} $text {} text]
    if {$count != 2} {
        error "liberty: found $count supply pins in $path, expected VDD and VSS"
    }
    set file [open $path w]
    puts -nonewline $file $text
    close $file
    puts "liberty: removed VDD and VSS from $path"
}
