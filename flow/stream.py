# Layout stream-out

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
design = os.environ["DESIGN"]
def_file = os.environ["DEF"]
output = os.environ["OUTPUT"]
lefs = os.environ["LEFS"].split()
streams = os.environ["STREAMS"].split()

# Allow the SRAMs' empty bit-cell views, which the macro GDS fills in
allow_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# Read the DEF with every LEF given by its full path
# The technology file's own LEF paths count from the DEF's folder, and a DEF read from
# elsewhere loses its vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
print(f"stream: read {def_file} with {len(lefs)} LEF files")

# Replace the abstract views by the cells' and macros' layouts
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
# A cell in several streams, such as a kit cell inside the partition's, is taken from the last
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for stream in streams:
    layout.read(stream, merge)
    print(f"stream: merged {stream}")

# Keep the design's tree only
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

# Stop on a cell without layout or an orphan
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not allow_empty.match(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is an orphan")
        errors += 1
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    print("stream: the layout holds no via cells")
    errors += 1
if errors:
    sys.exit(f"stream: {errors} errors")

result.write(output)
print(f"stream: wrote {output} with {result.cells()} cells, {vias} of them vias")
