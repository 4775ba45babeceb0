# Writes a layout whose antenna fault only the stricter reading sees: an inverter's
# input carries a 25 x 25 um Metal2 plate, a ratio of about 2,600 to its gate, and
# reaches its driver's output only through Metal3. The kit's deck counts the driver
# as a diode (limit 20,000); the stricter reading judges the plate without it (200).
# klayout -b -r tests/cases/antenna_case.py -rd cells=KIT_CELLS_GDS -rd out=GDS
import pya

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

layout = pya.Layout()
layout.read(cells)
top = layout.create_cell("antenna_case")
inverter = layout.cell("sg13g2_inv_1")
dbu = layout.dbu


def box(layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    top.shapes(index).insert(pya.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu)))


def via(layer, x, y):
    box(layer, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


# driver at the origin, receiver 40 um to the east
for x in (0.0, 40.0):
    top.insert(pya.CellInstArray(inverter.cell_index(), pya.Trans(round(x / dbu), 0)))

# driver output Y up to Metal3
via(VIA1, 0.97, 2.0)
box(METAL2, 0.8, 1.8, 1.2, 2.2)
via(VIA2, 1.0, 2.0)

# receiver input A up to the plate on Metal2
via(VIA1, 40.47, 1.685)
box(METAL2, 40.2, 1.45, 65.2, 26.45)
via(VIA2, 41.0, 2.0)

# the only join between them, on Metal3
box(METAL3, 0.8, 1.8, 41.2, 2.2)

layout.write(out)
