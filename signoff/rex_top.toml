include = "signoff/rex_top.limits.toml"
design = "designs/rex_top.json"

[files]
synth = "build/rex_top/synth.v"
odb = "build/rex_top/final.odb"
gds = "build/rex_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rex_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rex_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "rex_tap"
lef = "build/rex_tap/rex_tap.lef"
gds = "build/rex_tap/final.gds"
lib = { slow = "build/rex_tap/rex_tap_slow.lib", fast = "build/rex_tap/rex_tap_fast.lib", typical = "build/rex_tap/rex_tap_typ.lib" }
