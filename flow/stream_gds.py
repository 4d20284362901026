import re
import sys

import pya

top = top_name
pin_datatype = int(pins)
drawn_datatype = int(drawn)
lef_files = [line.strip() for line in open(lef_list) if line.strip()]
cell_files = cell_gds.split()
empty_allowed = re.compile(allow_empty)

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# routed layout, cells as LEF outlines
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# cell layouts
for path in cell_files:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in merged.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"stream: {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"stream: {cell.name} is placed nowhere")
        errors += 1

# pins onto drawn metal
# the DEF reader puts port shapes on datatype 251, and the DRC deck reads metal from datatype 0
top_cell = merged.cell(top)
copied = 0
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = merged.layer(info.layer, drawn_datatype)
    shapes = top_cell.shapes(index)
    copied += shapes.size()
    top_cell.shapes(drawn).insert(shapes)
print(f"stream: {copied} pin shapes copied to the drawn layers")

# no date stamps in the library and structure headers, so that a rebuild writes the same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out_file, save_options)
sys.exit(1 if errors else 0)
