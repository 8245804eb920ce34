# ============================================================================
# compare_gds.py : two GDS files compared by content
# ============================================================================

# The GDS writer puts the time into the header, so two streams of one
# layout never match byte for byte. The layouts are compared cell by cell,
# shape by shape, and by their placements; the header is left out.

import sys

import klayout.db as db

# ---- bad input: one shape of the top cell moved by one database unit -----------
if len(sys.argv) == 4 and sys.argv[1] == "--move-one":
    layout = db.Layout()
    layout.read(sys.argv[2])
    top = layout.top_cell()
    layer = next(index for index in layout.layer_indexes() if top.shapes(index).size())
    next(iter(top.shapes(layer).each())).transform(db.Trans(0, 1))
    layout.write(sys.argv[3])
    sys.exit(0)

if len(sys.argv) != 3:
    sys.exit("usage: compare_gds.py BUILT.gds RELEASE.gds, or --move-one IN.gds OUT.gds")

layouts = []
for path in sys.argv[1:]:
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)
built, release = layouts

# ---- counts ----------------------------------------------------------------------
for name, layout in (("built", built), ("release", release)):
    top = layout.top_cell()
    shapes = sum(layout.cell(index).shapes(layer).size()
                 for index in range(layout.cells()) for layer in layout.layer_indexes())
    print(f"{name:8s} top {top.name}, {layout.cells()} cells, {shapes} shapes, dbu {layout.dbu}")

# ---- difference ------------------------------------------------------------------
if db.LayoutDiff().compare(built, release, db.LayoutDiff.Silent):
    print("RESULT gds: same content")
    sys.exit(0)
print("RESULT gds: the layouts differ")
sys.exit(1)
