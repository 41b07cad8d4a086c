import re
import sys

import pya

# klayout -zz -r flow/merge_gds.py -rd def=DEF -rd views=LIST -rd lyt=LYT -rd out=GDS -rd empty=REGEX
# where LIST holds lines "lef PATH" and "gds PATH"
view_list = globals()["views"]
views = {"lef": [], "gds": []}
with open(view_list) as handle:
    for line in handle:
        kind, path = line.split()
        views[kind].append(path)

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = views["lef"]
options.lefdef_config.read_lef_with_def = False
# cells come as empty references, to be filled from the cell libraries' GDS
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell().cell_index()

gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in views["gds"]:
    layout.read(path, gds_options)
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top]:
    cell.prune_cell()

empty_allowed = re.compile(empty)
missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.cell_index() != top and cell.bbox().empty() and not empty_allowed.match(cell.name))
if missing:
    print("merge_gds: no layout for %d cells, such as %s" % (len(missing), ", ".join(missing[:5])))
    sys.exit(1)

layout.write(out)
print("merge_gds: wrote %s with top cell %s" % (out, layout.cell(top).name))
