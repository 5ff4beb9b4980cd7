import re
import sys

import pya

# LEF paths in the .lyt count from the DEF's folder, so the full list is given here instead
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# cell views from the LEF abstracts are replaced by their GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in cell_gds.split():
    layout.read(name)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

errors = 0
empty_allowed = re.compile(allow_empty)
for cell in result.each_cell():
    if cell.is_empty() and cell.name != design:
        if empty_allowed.match(cell.name):
            print(f"empty cell {cell.name} (no GDS in the kit)")
        else:
            print(f"ERROR: cell {cell.name} has no GDS")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

# the output goes to a temporary name first, so the format is given
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
result.write(out, save_options)
print(f"wrote {out}, {errors} errors")
sys.exit(1 if errors else 0)
