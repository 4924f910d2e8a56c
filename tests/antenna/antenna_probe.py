import os
import sys

import klayout.db as db

layout = db.Layout()
layout.read(os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
top = layout.create_cell("antenna_probe")
inverter = layout.cell("sg13g2_inv_1")
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))

# a 300 um Metal1 wire west from the input pin, with no diode
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(db.DBox(-300.0, 1.52, 0.625, 1.85))

options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(sys.argv[1], options)
