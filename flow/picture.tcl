# Layout picture

source flow/kit.tcl
read_db $::env(DATABASE)
set width $::env(WIDTH)
set output $::env(OUTPUT)
puts "picture: drawing $::env(DATABASE) at $width pixels wide"

# Draw a placed die with cells coloured by placement density, or a routed one with its wires
# Pins and names are left out, since at this scale they hide the cells.
if {[info exists ::env(ROUTED)]} {
    save_image -width $width \
        -display_option {Misc/Instances/Names false} \
        -display_option {Misc/Instances/Pins false} \
        -display_option {Layers/* true} \
        $output
} else {
    save_image -width $width \
        -display_option {Nets/* false} \
        -display_option {Misc/Instances/Names false} \
        -display_option {Misc/Instances/Pins false} \
        -display_option {Layers/* false} \
        -display_option [list "Heat Maps/Placement Density" true] \
        $output
}
puts "picture: wrote $output"
