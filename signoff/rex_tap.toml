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

# Pixel port: 3.4 ns outside the top plus the top's wire
[[timing.port]]
name = "pix*"
modes = ["func"]
input_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

# Top-facing ports, registered on both sides, half a period each
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.235]
output_ns = [0.0, 4.235]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan shift, half the test period each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20
