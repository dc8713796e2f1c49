# Metal and Activ fill of the final GDS, drawn flat into the top cell
#
#   klayout -b -r flow/fill.py -rd gds_in=cssrx_nofill.gds -rd gds_out=cssrx.gds

import sys
import time

import klayout.db as db

FILL = 22
PIN = 2

# Kit layers
ACTIV = 1
GATPOLY = 5
CONT = 6
TRANS = 26
NWELL = 31
NBULAY = 32
BOUNDARY = (189, 4)

# Sizes in um
# Tiles are tried from the largest down, each size filling what the larger ones
# left. Activ and Metal tiles stay at 4.8 um, under the kit's 5 um limit, and
# TopMetal tiles between its 5 and 10 um.
METAL_TILES = [(4.8, 4.8), (4.8, 2.4), (2.4, 4.8), (2.4, 2.4), (4.8, 1.0), (1.0, 4.8),
               (2.4, 1.0), (1.0, 2.4), (1.0, 1.0)]
ACTIV_TILES = [(4.8, 4.8), (2.4, 2.4), (1.2, 1.2)]
SRAM_MARGIN = 1.0

# Metal5 tiles stand 1.5 um apart. At 0.42 um the open area over the SRAMs took
# Metal5 to 56%, near the 60% limit, while every other layer stays under 51%.
# TopMetal2 carries no wiring of ours, and 4 um between tiles keeps it near 36%.
METALS = [
    # name, layer, space to metal, space to TRANS, space between tiles, edge margin, tiles, off SRAMs
    ("Metal1", 8, 0.42, 1.0, 0.42, 1.0, METAL_TILES, True),
    ("Metal2", 10, 0.42, 1.0, 0.42, 1.0, METAL_TILES, True),
    ("Metal3", 30, 0.42, 1.0, 0.42, 1.0, METAL_TILES, True),
    ("Metal4", 50, 0.42, 1.0, 0.42, 1.0, METAL_TILES, True),
    ("Metal5", 67, 0.42, 1.0, 1.5, 1.0, METAL_TILES, False),
    ("TopMetal1", 126, 3.0, 4.9, 3.0, 3.0, [(6.0, 6.0)], False),
    ("TopMetal2", 134, 3.0, 4.9, 4.0, 3.0, [(6.0, 6.0)], False),
]

# Activ: to Activ, to Cont and GatPoly, to NWell, nBuLay and TRANS, between tiles, edge margin
ACTIV_SPACES = (0.42, 1.1, 1.0, 0.42, 1.0)

start = time.time()
layout = db.Layout()
layout.read(gds_in)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()


def um(value):
    return int(round(value / dbu))


def log(step, text):
    print("fill: %-10s %s (%.0f s)" % (step, text, time.time() - start), flush=True)


# KLayout exits with status 0 on SystemExit with a message, so refusals call sys.exit(1)
def fail(text):
    print("fill: %s" % text, file=sys.stderr, flush=True)
    sys.exit(1)


def drawn(layer, *datatypes, near=None):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        if near is None:
            region += db.Region(top.begin_shapes_rec(index))
        else:
            region += db.Region(db.RecursiveShapeIterator(layout, top, index, near, False))
    region.merge()
    return region


def fill(name, layer, allowed, spacing, tiles):
    target = layout.create_cell("%s_FILL" % name)
    fill_layer = layout.layer(layer, FILL)
    for width, height in tiles:
        tile = layout.create_cell("%s_TILE_%d_%d" % (name, um(width), um(height)))
        box = db.Box(0, 0, um(width), um(height))
        tile.shapes(fill_layer).insert(box)
        partial = db.Region()
        untouched = db.Region()
        target.fill_region(allowed, tile.cell_index(), box,
                           db.Vector(um(width + spacing), 0), db.Vector(0, um(height + spacing)),
                           None, partial, db.Vector(um(spacing), um(spacing)), untouched)
        allowed = partial + untouched

    # Tiles become plain shapes of the top cell
    # Each size keeps its spacing to the tiles of the larger sizes, but separate islands of the
    # allowed region can lie closer than that, so tiles that face a tile of another island too
    # closely are dropped (351 such pairs broke the kit's MxFil.b rules).
    shapes = db.Region(target.begin_shapes_rec(fill_layer)).merged()
    markers = shapes.space_check(um(spacing)).polygons(1)
    if not markers.is_empty():
        crowded = shapes.interacting(markers)
        shapes -= crowded
        log(name, "%d tiles dropped for spacing" % crowded.count())
    top.shapes(fill_layer).insert(shapes)
    for index in sorted(target.called_cells(), reverse=True):
        layout.delete_cell(index)
    layout.delete_cell(target.cell_index())
    return shapes


def report(name, existing, shapes):
    before = existing.area() / die.area()
    after = before + shapes.area() / die.area()
    log(name, "%d tiles, density %.2f%% to %.2f%%" % (shapes.count(), 100 * before, 100 * after))


for layer in [ACTIV] + [entry[1] for entry in METALS]:
    if layout.find_layer(layer, FILL) is not None:
        fail("%s already holds fill on layer %d" % (gds_in, layer))

# Outlines
outlines = db.Region()
srams = db.Region()
boundary = layout.find_layer(*BOUNDARY)
for instance in top.each_inst():
    outline = instance.cell.bbox_per_layer(boundary)
    if outline.empty():
        continue
    outlines.insert(outline.transformed(instance.trans))
    if instance.cell.name.startswith("RM_IHPSG13"):
        srams.insert(outline.transformed(instance.trans))
outlines.merge()
if srams.is_empty():
    fail("no SRAM outline found in %s" % gds_in)
log("outlines", "%d SRAMs, cells cover %.1f%% of the die" %
    (srams.count(), 100.0 * outlines.area() / die.area()))

# Activ
# Only the gaps between cells can take Activ, so only shapes near them are read.
to_activ, to_gate, to_well, activ_spacing, activ_edge = ACTIV_SPACES
gaps = db.Region(die).sized(-um(activ_edge)) - outlines - srams.sized(um(SRAM_MARGIN))
near = gaps.sized(um(max(ACTIV_SPACES)))
keepout = drawn(ACTIV, 0, near=near).sized(um(to_activ))
keepout += (drawn(CONT, 0, near=near) + drawn(GATPOLY, 0, near=near)).sized(um(to_gate))
keepout += (drawn(NWELL, 0, near=near) + drawn(NBULAY, 0, near=near)
            + drawn(TRANS, 0, near=near)).sized(um(to_well))
shapes = fill("Activ", ACTIV, gaps - keepout, activ_spacing, ACTIV_TILES)
report("Activ", drawn(ACTIV, 0), shapes)

# Metals
for name, layer, to_metal, to_trans, spacing, edge, tiles, off_srams in METALS:
    existing = drawn(layer, 0)
    keepout = (existing + drawn(layer, PIN)).sized(um(to_metal))
    keepout += drawn(TRANS, 0).sized(um(to_trans))
    if off_srams:
        keepout += srams.sized(um(SRAM_MARGIN))
    allowed = db.Region(die).sized(-um(edge)) - keepout
    shapes = fill(name, layer, allowed, spacing, tiles)
    report(name, existing, shapes)

layout.write(gds_out)
log("written", gds_out)
