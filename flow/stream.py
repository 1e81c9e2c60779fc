# Stream a level's DEF to GDS, with the cells' own layouts merged in
#
# Run by KLayout in batch mode: klayout -zz -r stream.py -rd def=... -rd out=...
# -rd tech=LYT -rd lefs="A B" -rd gds="C D" -rd empty="REGEX" -rd top=NAME

import re
import sys

import klayout.db as db


technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)

# cell layouts replace the abstracts of the LEF
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds.split():
    layout.read(path, merge)

# every cell that the DEF places must have a layout now, unless its name
# is one of the expected empty ones (the SRAM stand-ins have no GDS)
allowed_empty = re.compile(empty) if empty else None
top_cell = layout.cell(top)
if top_cell is None:
    print(f"stream: no cell {top} in {def_file}")
    sys.exit(1)
missing = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not (allowed_empty and allowed_empty.match(cell.name)):
        missing.append(cell.name)
if missing:
    print("stream: cells without layout: " + " ".join(sorted(missing)[:20]))
    sys.exit(1)

# a single top cell
for cell in list(layout.top_cells()):
    if cell.name != top:
        cell.delete()
save = db.SaveLayoutOptions()
save.format = "GDS2"
# no time stamps, so that the same layout always gives the same file
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"stream: wrote {out}, {len(list(top_cell.called_cells()))} cells under {top}")
