import os

import pya

# a stream that holds no cell at all
pya.Layout().write(os.path.join(out, "no_top.gds"))

# a 1 mm die whose block covers it with Metal1 far above the density limit
chip = pya.Layout()
top = chip.create_cell("metal1_plate")
plate = chip.create_cell("plate")
plate.shapes(chip.layer(8, 0)).insert(pya.DBox(0, 0, 800, 800).to_itype(chip.dbu))
top.insert(pya.CellInstArray(plate.cell_index(), pya.DTrans(pya.DVector(100, 100)).to_itype(chip.dbu)))
top.shapes(chip.layer(189, 4)).insert(pya.DBox(0, 0, 1000, 1000).to_itype(chip.dbu))
chip.write(os.path.join(out, "metal1_plate.gds"))

# an IO supply pad abutting a core supply pad, with the kit's fillers at hand
pads = pya.Layout()
pads.read(io)
joint = pads.create_cell("supply_joint")
joint.insert(pya.CellInstArray(pads.cell("sg13g2_IOPadIOVdd").cell_index(), pya.Trans()))
joint.insert(pya.CellInstArray(pads.cell("sg13g2_IOPadVdd").cell_index(), pya.DTrans(pya.DVector(80, 0)).to_itype(pads.dbu)))
options = pya.SaveLayoutOptions()
options.select_cell(joint.cell_index())
for filler in ("sg13g2_Filler200", "sg13g2_Filler400"):
    options.add_cell(pads.cell(filler).cell_index())
pads.write(os.path.join(out, "supply_joint.gds"), options)
