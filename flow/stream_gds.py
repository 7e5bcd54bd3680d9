# GDS of a level from its final DEF, with placed cells kept as instances of their own GDS

import re
import sys

import pya

def_file = def_file  # noqa: F821, given by -rd
out_file = out_file  # noqa: F821
tech_file = tech_file  # noqa: F821
lef_files = lef_files.split()  # noqa: F821
gds_files = gds_files.split()  # noqa: F821
allow_empty = re.compile(allow_empty)  # noqa: F821

# Macros that the LEF files define, which the GDS files must fill
macros = set()
for file in lef_files:
    with open(file) as lef:
        for line in lef:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macros.add(match.group(1))

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The LEF views of placed cells give way to their GDS
placed = [cell for cell in layout.each_cell() if cell.name in macros]
for cell in placed:
    cell.clear()
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for file in gds_files:
    layout.read(file, gds_options)

# Cells of the GDS files that nothing places
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

empty = sorted(cell.name for cell in placed if cell.is_empty() and not allow_empty.match(cell.name))
if empty:
    print("stream: no GDS for " + " ".join(empty))
    sys.exit(1)

layout.write(out_file)
print("stream: wrote %s, %d cells, %d of them filled from GDS" % (out_file, layout.cells(), len(placed)))
