# GDS from the final DEF
#
# Run as: klayout -zz -r scripts/stream_gds.py -rd def=DEF -rd out=GDS -rd lyt=LYT -rd lefs="A B" -rd gds="C D"
import sys

import pya

# Read the arguments
def_path = globals()["def"]
out_path = globals()["out"]
lef_files = globals()["lefs"].split()
gds_files = globals()["gds"].split()
print(f"stream: {def_path} to {out_path}", flush=True)

# Load the technology and its LEF/DEF settings
technology = pya.Technology()
technology.load(globals()["lyt"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Read the DEF with the cell and macro abstracts
layout = pya.Layout()
layout.read(def_path, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit(f"stream: FAIL, {len(top_cells)} top cells after reading the DEF")
top = top_cells[0]
print(f"stream: top cell {top.name}, {layout.cells()} cells", flush=True)

# Replace each cell abstract by the kit's layout of that cell
for gds_path in gds_files:
    library = pya.Layout()
    library.read(gds_path)
    replaced = 0
    for library_cell in library.each_cell():
        if not layout.has_cell(library_cell.name):
            continue
        cell = layout.cell(layout.cell_by_name(library_cell.name))
        cell.clear()
        cell.copy_tree(library_cell)
        replaced += 1
    print(f"stream: {replaced} cells from {gds_path}", flush=True)

# Find cells that still have no layout, other than the macros, which stay as their abstracts
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and not cell.name.startswith("fake"):
        missing.append(cell.name)
if missing:
    sys.exit(f"stream: FAIL, {len(missing)} cells have no layout, the first {missing[:5]}")

# Write
layout.write(out_path)
print(f"stream: wrote {out_path}", flush=True)
