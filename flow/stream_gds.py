# ---------------------------------------------------------------------------
# stream_gds.py  GDS of a routed level from its DEF and the cells' GDS
# ---------------------------------------------------------------------------

# Run as: klayout -zz -r stream_gds.py -rd def_path=... -rd top=... -rd lefs="..." -rd gds="..."
#         -rd out=... -rd allow_empty=REGEX

import os
import re
import sys

import pya

errors = 0

# ---------------------------------------------------------------------------
# Technology and DEF
# ---------------------------------------------------------------------------

# The LEF files are named in full and made absolute, since the reader counts a relative path from the
# DEF's folder, and a LEF that it does not find costs the vias or leaves a dummy macro, with only a
# warning. A dummy macro has no size, so a flipped block lands off its site. LEFs beside the DEF are
# not read, because a level's own abstract lies there.
lef_paths = [os.path.abspath(path) for path in lefs.split()]
for path in lef_paths:
    if not os.path.isfile(path):
        print(f"[ERROR] no LEF at {path}")
        errors += 1
if errors:
    sys.exit(1)

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"[ERROR] the DEF holds no cell {top}")
    sys.exit(1)

# The DEF reader makes an empty cell for each LEF macro. Those are cleared and filled from the GDS
# below; the via cells that it draws itself are kept.
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index():
        continue
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()

# A block's GDS holds the kit cells too: those replace the cells already read rather than adding their
# shapes a second time
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds.split():
    print(f"[INFO] reading {path}")
    layout.read(path, gds_options)

# ---------------------------------------------------------------------------
# Copy of the top's tree
# ---------------------------------------------------------------------------

result = pya.Layout()
result.dbu = layout.dbu
copy = result.create_cell(top)
copy.copy_tree(layout.cell(top))

allowed = re.compile(allow_empty) if allow_empty else None
empty = 0
for cell in result.each_cell():
    if not cell.is_empty():
        continue
    empty += 1
    if allowed is not None and allowed.fullmatch(cell.name):
        print(f"[WARNING] {cell.name} has no layout and is allowed to stay empty")
    else:
        print(f"[ERROR] {cell.name} has no layout")
        errors += 1

for cell in result.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

print(f"[INFO] {result.cells()} cells, {empty} empty")
if errors:
    print(f"[ERROR] {errors} errors, no GDS written")
    sys.exit(1)

# No time stamps, so that the same layout gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(out, save_options)
print(f"[INFO] wrote {out}")
