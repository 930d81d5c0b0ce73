"""Stream the routed DEF to GDS with KLayout, the kit's cells kept as instances of their own layouts."""

import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = ("L", "R", "SL")

# The technology file gives the layer map, with pins on datatype 251 and labels
# on 2. Its LEF paths count from the DEF's folder, so they are given here in
# full; a DEF read with missing LEFs loses its vias with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    *(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours),
    os.path.join(platform, "lef", "fakeram_256x128.lef"),
]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
with open(def_file) as text:
    design = re.search(r"^DESIGN\s+(\S+)", text.read(), re.M).group(1)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_file}")

# Standard cells: the LEF abstracts are emptied and filled from the kit's
# layouts. The SRAM has no layout in the kit and stays an empty black box.
standard = [cell for cell in layout.each_cell() if re.search(r"_ASAP7_75t_(L|R|SL)$", cell.name)]
for cell in standard:
    cell.clear()
for flavour in flavours:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

# Only the design's tree goes out, without the kit's unused cells.
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

black_boxes = {"fakeram_256x128"}
empty = [cell.name for cell in output.each_cell() if cell.is_empty() and cell.name not in black_boxes]
if empty:
    sys.exit(f"gds: cells without layout: {', '.join(sorted(empty)[:10])}")
cells = sum(1 for _ in output.cell(design).each_inst())
if cells == 0:
    sys.exit("gds: the top cell holds no instance")

output.write(gds_file)
print(f"gds: {design} with {cells} instances of {output.cells() - 1} cells written to {gds_file}")
