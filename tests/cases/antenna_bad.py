# Bad input for the antenna check: one inverter whose input carries a 3,600 um2 Metal1 plate and no
# diode, a ratio of about 15,000 against the limit of 200.
import sys

import klayout.db as db

kit_gds, out_gds = sys.argv[1], sys.argv[2]
kit = db.Layout()
kit.read(kit_gds)

layout = db.Layout()
layout.dbu = kit.dbu
top = layout.create_cell("antenna_bad")
inverter = layout.create_cell("sg13g2_inv_1")
inverter.copy_tree(kit.cell("sg13g2_inv_1"))
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))

metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(db.DBox(-60.0, 1.52, 0.625, 1.85))
top.shapes(metal1).insert(db.DBox(-120.0, -30.0, -60.0, 30.0))
layout.write(out_gds)
