# IHP SG13G2 views and tool settings

set kit_cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set kit_srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set corner_suffix {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set sram_corner_suffix {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
set corners {slow fast}
if {[info exists ::env(CORNER)]} {
    set corners $::env(CORNER)
}

# Pin the thread count
set_thread_count $::env(FLOW_THREADS)

# Read the kit's physical views
read_lef $kit_cells/lef/sg13g2_tech.lef
read_lef $kit_cells/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $kit_srams/lef/$master.lef
}

# Read the slow and fast corners, or the one named
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $kit_cells/lib/sg13g2_stdcell_[dict get $corner_suffix $corner].lib
    foreach master $sram_masters {
        read_liberty -corner $corner $kit_srams/lib/${master}_[dict get $sram_corner_suffix $corner].lib
    }
}
