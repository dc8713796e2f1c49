# Writes the fill check's test layouts into tests/cases/fill
#
#   klayout -b -r tests/fill/make_cases.py

import os

import klayout.db as db

OUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cases", "fill")


def build(fill_in_top=True, fill_in_cell=False, moved_wire=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cssrx")
    cell = layout.create_cell("sg13g2_inv_1")
    metal1 = layout.layer(8, 0)
    metal2 = layout.layer(10, 0)
    metal2_fill = layout.layer(10, 22)

    cell.shapes(metal1).insert(db.Box(0, -220, 1440, 220))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(10000, 11340))))
    shift = 5 if moved_wire else 0
    top.shapes(metal2).insert(db.Box(9000, 12000 + shift, 30000, 12200 + shift))

    if fill_in_top:
        top.shapes(metal2_fill).insert(db.Box(20000, 20000, 24800, 24800))
    if fill_in_cell:
        cell.shapes(metal2_fill).insert(db.Box(0, 1000, 1000, 2000))
    return layout


options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
os.makedirs(OUT, exist_ok=True)
cases = {
    "unfilled": build(fill_in_top=False),
    "filled_good": build(),
    "filled_moved_wire": build(moved_wire=True),
    "filled_in_cell": build(fill_in_cell=True),
}
for name, layout in cases.items():
    layout.write(os.path.join(OUT, name + ".gds"), options)
    print("wrote", name)
