import glob
import os
import re
import sys

import pya

build = os.environ["FLOW_BUILD"]
platform = os.environ["FLOW_PLATFORM"]
design = "awa"
def_file = os.path.join(build, "6_final.def")
gds_file = os.path.join(build, "6_final.gds")

# The SRAM macros are abstracts without layout, so their cells stay empty in the stream.
allowed_empty = re.compile(r"fake.*")

# layer map and reader options of the kit, read in place
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_dir = os.path.join(platform, "lef")
lefdef.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [os.path.join(lef_dir, name + ".lef") for name in ("fakeregfile_128x64", "fakeram_256x64", "fakeram_256x128")]
options.lefdef_config = lefdef

layout = pya.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in {def_file}")
print(f"read {def_file}: {layout.cells()} cells")

# Cells from the LEF are emptied and take their layout from the kit's GDS. The DEF's vias stay as read.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in sorted(glob.glob(os.path.join(platform, "gds", "*.gds"))):
    layout.read(path)
    print(f"merged {path}")

# only the design's own tree goes out
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design)
output_top.copy_tree(layout.cell(design))

missing = []
empty_allowed = []
for cell in output.each_cell():
    if cell.cell_index() == output_top.cell_index() or not cell.is_empty():
        continue
    if allowed_empty.match(cell.name):
        empty_allowed.append(cell.name)
    else:
        missing.append(cell.name)
print(f"empty macro cells left as abstracts: {' '.join(sorted(empty_allowed))}")
if missing:
    sys.exit(f"cells without layout: {' '.join(sorted(missing))}")

output.write(gds_file)
print(f"wrote {gds_file}: {output.cells()} cells")
