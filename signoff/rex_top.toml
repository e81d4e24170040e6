include = "signoff/rex_top.limits.toml"
design = "designs/rex_top.json"

# The kit's decks had run for over 80 minutes on the 5 x 2 mm top without finishing when the
# second pass stopped: double every time-out
patience = 2

# The kit's main decks only, as a release of over 10,000 cells runs them
# On the top's GDS the extra rules' first part ran 117 minutes (11 on the partition), and the
# others had run over two hours unfinished; at that rate the slowest would pass the time-out.
# The partition's own runs keep the extra rules, and pass them.
[decks]
extra_rules = false

# The flow's ECO stage reads this command's parasitics of the routed database (-D stage=6_route)
[vars]
stage = "final"
# Build folder, for a second layout beside the first (-D build=...)
build = "build"
tap_report = "build/signoff/rex_tap/report.json"

[files]
synth = "$build/rex_top/synth.v"
odb = "$build/rex_top/$stage.odb"
gds = "$build/rex_top/final.gds"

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
lef = "$build/rex_tap/rex_tap.lef"
gds = "$build/rex_tap/final.gds"
lib = { slow = "$build/rex_tap/rex_tap_slow.lib", fast = "$build/rex_tap/rex_tap_fast.lib", typical = "$build/rex_tap/rex_tap_typ.lib" }
# The partition's own run in which drc and lvs passed on this GDS
report = "$tap_report"

# Base caller's ready, sampled in the same budget as the record outputs
[[timing.port]]
name = "rec_ready"
modes = ["func"]
input_ns = [0.0, 3.8]

# Scan ports in func, and every port's driver and load
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Every port in shift, a quarter of the 40 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Correlator engine hold, reached only in scan shift
[[coverage.exclude]]
module = "rex_correlator"
text = ["if (changed) begin"]
reason = "The engine's clock gate opens in the idle phase only when changed is set, so the idle phase's else arm runs only while scan_en forces every clock gate open during scan shift. The functional bench holds scan_en low, because the final netlist shifts its chains when it is high. The text also matches the if arm, which every run covers."

# Scan chains are stitched by location after global placement
# Outputs fixed by the record format and the response codes
[[allow]]
what = "constant_output"
names = ["rec_data[25]", "rec_data[26]", "rec_data[27]", "rec_data[73]", "rec_data[74]", "rec_data[75]", "axi_bresp[0]", "axi_rresp[0]"]
reason = "bits 27:25 of each record slot are bits 11:9 of the cluster column index, which stays below 512 because the x pitch is at least 4 pixels across 2048 columns (specification, sections Records and output FIFO and Lattice); the port answers only OKAY or SLVERR, whose bit 0 is 0 (interface specification, section Ports)"

# Inputs that the register port ignores
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot", "axi_awprot"]
reason = "address bits 1:0 and the prot bits are ignored, since every register is a 32-bit word (interface specification, section Timing at the ports)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan chains are stitched along the placement, so files.synth has their scan flip-flops unchained and scan_out tied low"

# Resets, each sampled by a two-stage synchronizer and a two-stage delay register in its own domain
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "rst_n and aresetn are asynchronous to their clocks and reach only the first stages of the reset synchronizers"

# Scan shift bypasses the reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "with test_mode at 1 the reset ports drive the reset pins directly, and the tester holds them inactive while shifting"
