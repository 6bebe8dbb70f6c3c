# ----------------------------------------------------------------------
# stream.py
# DEF and kit cell layouts merged into one GDS
# ----------------------------------------------------------------------

# Run by KLayout in batch mode, with these variables given by -rd:
# top, def_file, gds_file, tech_file, map_file, lef_files, cell_gds.

import sys

import pya

# ----------------------------------------------------------------------
# Read the DEF
# ----------------------------------------------------------------------

# LEF paths in the technology file count from the DEF's folder, and a
# LEF that is not found only warns and drops the vias. Every LEF is
# therefore named here with its full path.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells from the LEF hold only pin and obstruction shapes, which the kit's
# own layouts replace.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# ----------------------------------------------------------------------
# Merge the kit's layouts
# ----------------------------------------------------------------------

for path in cell_gds.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# Only cells placed in the DEF are held to having a layout. Some SRAM
# edge cells are empty in the kit's own GDS.
errors = 0
top_cell = result.cell(top)
for index in top_cell.each_child_cell():
    cell = result.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
for cell in result.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed")
        errors += 1

if errors:
    sys.exit(1)

result.write(gds_file)
print(f"stream: {gds_file} written, {result.cells()} cells")
