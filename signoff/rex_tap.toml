include = "signoff/rex_tap.limits.toml"
design = "designs/rex_tap.json"

[files]
synth = "build/rex_tap/synth.v"
odb = "build/rex_tap/final.odb"
gds = "build/rex_tap/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rex_tap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rex_tap_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The mask bank is in the top's RTL, which the partition's bench runs around it
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
