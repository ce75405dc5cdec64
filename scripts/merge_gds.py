import os
import re
import sys

import klayout.db as db

# ARGUMENTS
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, gds_file = sys.argv[1], sys.argv[2]
design = "qfe"

# DEF READER
# LEF paths are given absolute, because the technology file would take them relative to the DEF.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lefs += [os.path.join(lef_dir, f"{name}.lef") for name in ("fakeram7_2048x39", "fakeram7_64x256", "fakeram7_128x64")]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(layout.cell(design))

# EMPTY AND ORPHAN CELLS
# The fakeram macros have abstracts only, so they stay empty; any other empty cell is an error.
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not re.match(r"fakeram7_", cell.name):
        print(f"merge: empty cell {cell.name}")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"merge: orphan cell {cell.name}")
        errors += 1

merged.write(gds_file)
print(f"merge: {gds_file} written, {errors} errors")
sys.exit(1 if errors else 0)
