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
