import re
import sys

import pya

technology = pya.Technology()
technology.load(properties)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split(",")

# cells stay empty from the DEF and take their layout from the GDS files read next
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(placed, options)


# A cell that a file brings and the layout already holds with shapes (a via of the DEF, a kit cell
# inside a hardened block's GDS) takes every shape a second time, and sign-off's DRC of the chip
# then lost some of the doubled via pads inside the partitions (M2.d, minimum Metal2 area).
def drop_repeats(cell):
    for index in layout.layer_indexes():
        seen = set()
        repeats = []
        for shape in cell.shapes(index).each():
            key = str(shape)
            if key in seen:
                repeats.append(shape)
            else:
                seen.add(key)
        for shape in repeats:
            cell.shapes(index).erase(shape)


for name in layouts.split(","):
    filled = {cell.name for cell in layout.each_cell() if not cell.is_empty()}
    incoming = pya.Layout()
    incoming.read(name)
    shared = [cell.name for cell in incoming.each_cell() if cell.name in filled]
    layout.read(name)
    for cell_name in shared:
        drop_repeats(layout.cell(cell_name))

chip = pya.Layout()
chip.dbu = layout.dbu
chip.create_cell(top).copy_tree(layout.cell(top))

missing = []
allowed = re.compile(allow_empty) if allow_empty else None
for cell in chip.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        missing.append(cell.name)
if missing:
    print(f"stream: {len(missing)} cells have no layout, first {missing[:10]}")
    sys.exit(1)
chip.write(out)
print(f"stream: {chip.cells()} cells written to {out}")
