# Layout picture

source flow/kit.tcl
read_db $::env(DATABASE)
set width $::env(WIDTH)
set output $::env(OUTPUT)
puts "picture: drawing $::env(DATABASE) at $width pixels wide"

# Draw the whole die, cells coloured by placement density
# Nets, pins and names are left out, since at this scale they hide the cells.
save_image -width $width \
    -display_option {Nets/* false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {Layers/* false} \
    -display_option [list "Heat Maps/Placement Density" true] \
    $output
puts "picture: wrote $output"
