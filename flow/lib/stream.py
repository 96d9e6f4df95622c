# merges a routed DEF with the cell layouts into one GDS
# klayout -zz -r flow/lib/stream.py -rd tech=X.lyt -rd def=X.def -rd top=NAME -rd lefs="..." -rd gds="..." -rd out=X.gds [-rd empty=REGEX]
import re
import sys
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top_index = layout.cell(top).cell_index()

# cells keep only their names from the DEF, so that the cell layouts replace the LEF views
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds.split():
    layout.read(name)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

allowed = re.compile(globals().get("empty", "^$"))
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed under {top}")
        errors += 1
if errors:
    sys.exit(1)
# no timestamps, so that the same layout streams to the same bytes and stages keyed on content hold
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out, save_options)
print(f"stream: {out}, {merged.cells()} cells")
