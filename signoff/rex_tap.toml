include = "signoff/rex_tap.limits.toml"
design = "designs/rex_tap.json"

# The flow's ECO stage reads this command's parasitics of the routed database (-D stage=6_route)
[vars]
stage = "final"
# Build folder, for a second layout beside the first (-D build=...)
build = "build"

[files]
synth = "$build/rex_tap/synth.v"
odb = "$build/rex_tap/$stage.odb"
gds = "$build/rex_tap/final.gds"

# The kit's own cell Liberty
# With no corner named, the command reads the cell Liberty of the flow scripts' platform folder
# (revision 0.1.3), while the flow, the flat timing and the hand-off read the kit's under
# $PDK_ROOT (revision 0.1.4), whose pin capacitances differ: on the fourth pass the top's worst
# in-top path read 0.2 ns more setup slack here than in flat timing. The SRAMs' Liberty is the
# same in both folders but for its comment lines.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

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

# Correlator engine hold, reached only in scan shift
[[coverage.exclude]]
module = "rex_correlator"
text = ["if (changed) begin"]
reason = "The engine's clock gate opens in the idle phase only when changed is set, so the idle phase's else arm runs only while scan_en forces every clock gate open during scan shift. The functional bench holds scan_en low, because the final netlist shifts its chains when it is high. The text also matches the if arm, which every run covers."

# Column index bits above the partition's range
[[allow]]
what = "constant_output"
names = ["clu_data[25]", "clu_data[26]", "clu_data[27]"]
reason = "bits 27:25 of a record are bits 11:9 of the cluster column index j, and j stays below 512 because the x pitch is at least 4 pixels across the 2048 columns (specification, sections Records and output FIFO and Lattice), so the partition ties them low"

# Scan chains are stitched by location after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched along the placement, so files.synth has the scan flip-flops unchained and scan_out tied low"

# Core reset, sampled by a two-stage synchronizer and a two-stage delay register
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and reaches only the first stage of the partition's reset synchronizer"

# Scan shift bypasses the reset synchronizer
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "with test_mode at 1 the rst_n port drives the reset pins directly, and the tester holds it inactive while shifting"
