# The filled GDS must equal the unfilled one but for fill shapes in the top cell
#
#   klayout -b -r flow/fill_check.py -rd unfilled=cssrx_nofill.gds -rd filled=cssrx.gds

import sys

import klayout.db as db

FILL = 22

reference = db.Layout()
reference.read(unfilled)
layout = db.Layout()
layout.read(filled)
top = layout.top_cell()

problems = []
fill_layers = [index for index in layout.layer_indexes() if layout.get_info(index).datatype == FILL]
if not fill_layers:
    problems.append("no fill layer in %s" % filled)
for index in fill_layers:
    info = layout.get_info(index)
    if reference.find_layer(info) is not None:
        problems.append("layer %s holds shapes before fill" % info)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.shapes(index).is_empty():
            problems.append("fill on %s in cell %s" % (info, cell.name))
    print("fill_check: %-8s %d shapes in %s" % (info, top.shapes(index).size(), top.name))

for index in fill_layers:
    layout.delete_layer(index)
difference = db.LayoutDiff()
if not difference.compare(reference, layout, db.LayoutDiff.Verbose):
    problems.append("cells, instances or shapes other than fill differ")

for problem in problems:
    print("fill_check: FAIL %s" % problem, flush=True)
if problems:
    sys.exit(1)
print("fill_check: PASS %s equals %s but for fill" % (filled, unfilled))
