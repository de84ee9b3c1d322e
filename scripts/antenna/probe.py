import os
import sys

import klayout.db as db

# An inverter whose input carries a large Metal1 plate, with a diode joined
# only through Metal2. The kit's deck counts the diode for every metal and
# passes the net; the stricter deck must flag the Metal1 step.
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)


def main(out_path):
    kit = db.Layout()
    kit.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))

    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell("antenna_probe")
    for name, x in (("sg13g2_inv_1", 0), ("sg13g2_antennanp", -90000)):
        cell = layout.create_cell(name)
        cell.copy_tree(kit.cell(name))
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, 0)))

    metal1 = layout.layer(*METAL1)
    via1 = layout.layer(*VIA1)
    metal2 = layout.layer(*METAL2)

    # plate on the inverter's input pin, about 700 times its gate area
    top.shapes(metal1).insert(db.Box(-60000, 500, -1000, 3300))
    top.shapes(metal1).insert(db.Box(-1000, 1520, 625, 1850))

    # diode reached from the plate over Metal2 alone
    top.shapes(metal1).insert(db.Box(-89620, 2080, -89020, 2680))
    for x in (-89410, -59000):
        top.shapes(via1).insert(db.Box(x, 2285, x + 190, 2475))
    top.shapes(metal2).insert(db.Box(-89620, 2230, -58700, 2530))

    layout.write(out_path)


if __name__ == "__main__":
    main(sys.argv[1])
