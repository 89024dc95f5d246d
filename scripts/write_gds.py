# ==============================================================================
# write_gds.py - merge a level's DEF with its cells' GDS
# ==============================================================================

import os
import re
import sys

import klayout.db as db

level, build = sys.argv[1], sys.argv[2]

# ------------------------------------------------------------------------------
# Manifest from the final stage
# ------------------------------------------------------------------------------

lefs, gds_files, allowed_empty = [], [], set()
top = level
with open(f"{build}/6_final.views") as manifest:
    for line in manifest:
        kind, value = line.split(None, 1)
        value = value.strip()
        if kind == "top":
            top = value
        elif kind == "lef":
            lefs.append(os.path.abspath(value))
        elif kind == "gds":
            gds_files.append(os.path.abspath(value))
        elif kind == "empty":
            allowed_empty.add(value)
        else:
            sys.exit(f"unknown manifest line: {line.strip()}")

# ------------------------------------------------------------------------------
# DEF with the kit's layer map
# ------------------------------------------------------------------------------

technology = db.Technology()
technology.load(os.path.expandvars("$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# The DEF reader finds LEF files relative to the DEF's folder, hence the
# absolute paths above. A macro that it cannot find becomes an empty dummy,
# and a flipped instance of it is then placed off by its width.
layout = db.Layout()
layout.read(f"{build}/6_final.def", options)
top_index = layout.cell(top).cell_index()
defined = set()
for path in lefs:
    with open(path) as lef:
        defined.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
missing = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top_index and not cell.name.startswith("VIA_")
           and cell.name not in defined]
if missing:
    sys.exit(f"no LEF view for {', '.join(sorted(missing))}, no GDS written")

# Cells from the LEF views are replaced by their GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name not in allowed_empty:
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed under {top}")
        errors += 1
if errors:
    sys.exit(f"{errors} errors, no GDS written")

# No timestamps in the header, so the same layout always gives the same file
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
merged.write(f"{build}/6_final.gds", save_options)
print(f"wrote {build}/6_final.gds with {sum(1 for _ in merged.each_cell())} cells")
