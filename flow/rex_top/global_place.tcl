# Top level global placement

source flow/kit.tcl
source flow/checks.tcl
source flow/scan_stitch.tcl
source flow/rex_top/settings.tcl
set build $::env(BUILD_DIR)

read_db $build/3_pdn.odb
source flow/rex_top/views.tcl
read_constraints constraints/rex_top_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Place the strip's cells
global_placement -timing_driven -density $placement_density -pad_left 1 -pad_right 1

# Stitch the top's own scan chains along the placement
# The chains join the scan ports' own nets, so the ports are buffered after this.
stitch_scan_chains clk $core_scan_chains
stitch_scan_chains aclk $axi_scan_chains

write_db $build/4_1_global_place.odb
puts "global_place: saved $build/4_1_global_place.odb"
