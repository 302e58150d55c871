# Arcus-DET GDS merge

import os
import sys

import klayout.db as db

# These come from klayout's -rd options
def_path = os.path.abspath(def_file)
gds_path = os.path.abspath(gds_file)
platform = os.path.abspath(platform_dir)

# Take the layer map and reader options of the platform's technology
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# Name every LEF by its full path, since the technology's own paths count from the DEF's folder
lef_dir = os.path.join(platform, "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
lef_files += [os.path.join(lef_dir, name + ".lef") for name in
              ("fakeram7_256x256", "fakeram_256x128", "fakeram7_256x32", "fakeram7_128x64")]
for path in lef_files:
    if not os.path.exists(path):
        sys.exit(f"merge_gds: missing {path}")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Read the routed design
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"merge_gds: read {def_path}, top cell {top.name}")

# Read the cell layouts of the three Vt flavours that the design uses
library = db.Layout()
for flavour in ("L", "R", "SL"):
    path = os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds")
    library.read(path)
    print(f"merge_gds: read {path}")

# Replace the abstract of each standard cell with its layout, and leave the SRAM abstracts as they are
replaced = 0
abstracts = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    if not library.has_cell(cell.name):
        abstracts.append(cell.name)
        continue
    source = library.cell(cell.name)
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
macro_names = ("fakeram7_256x256", "fakeram_256x128", "fakeram7_256x32", "fakeram7_128x64")
unknown = [name for name in abstracts if name not in macro_names and not name.startswith("via")]
print(f"merge_gds: {replaced} cells from their layouts, abstracts kept for {sorted(set(abstracts))}")

# Check that wires and vias came through. The cells hold no V2 and up, so vias there come from the via
# definitions of the technology LEF, which are lost when it is not found.
missing = []
for name, (number, datatype) in (("M2", (20, 0)), ("M5", (50, 0)), ("M7", (70, 0)), ("V2", (25, 0)),
                                  ("V3", (35, 0)), ("V4", (45, 0)), ("V5", (55, 0)), ("V6", (65, 0))):
    index = layout.find_layer(number, datatype)
    if index is None or top.begin_shapes_rec(index).at_end():
        missing.append(name)
print(f"merge_gds: routing layers without shapes: {missing if missing else 'none'}")
if missing or unknown:
    sys.exit(f"merge_gds: no shapes on {missing}, or cells without a layout {unknown}")

# Write the merged layout
layout.write(gds_path)
print(f"merge_gds: wrote {gds_path}")
