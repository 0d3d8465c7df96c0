# TopMetal2 wide-line spacing over the whole layout
#
# The kit's design rule TM2.bR (a recommended rule): TopMetal2 lines keep 5 um apart where at
# least one of them is wider than 5 um and they run side by side for more than 50 um. The values
# are read from the kit's rule table. The kit's deck computes the rule as a separation between
# TopMetal2 and its own wide part, and KLayout then lets an edge of the wide line shield itself:
# two wide lines 2 um apart give no marker, while a narrow line beside a wide one does. Sign-off's
# drc runs that deck. Here the same separation is measured without shielding, on the drawn
# TopMetal2 of the flattened layout (fill and pin shapes are other datatypes and stay out, as in
# the deck).
#
# usage: $PYTHON_EXE scripts/check_wide_spacing.py GDS

import json
import os
import sys

import klayout.db as db


def fail(message):
    print(f"wide_spacing: FAIL {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: check_wide_spacing.py GDS")
gds = sys.argv[1]
if not os.path.isfile(gds):
    fail(f"no GDS at {gds}")
table = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                     "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
try:
    with open(table) as file:
        rules = json.load(file)["drc_rules"]
    space, width, run = (float(rules[key]) for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"))
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read TM2.bR from the kit's rule table {table} ({error!r})")
print(f"wide_spacing: TM2.bR from the kit's rule table: {space} um beside a line wider than {width} um "
      f"over a parallel run of more than {run} um")

layout = db.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds} has {len(tops)} top cells, expected 1")
top = tops[0]
dbu = layout.dbu


def drawn(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index)).merged()


# As the deck: the wide part leaves out the inductor marker, and a line is wide where it is more
# than the width across (sized in and out by half of it).
topmetal2 = drawn(134, 0)
inductor = drawn(27, 0)
if topmetal2.is_empty():
    fail(f"no TopMetal2 drawing (134/0) in {top.name}")
half = round(width / 2 / dbu)
wide = (topmetal2 - inductor).sized(-half).sized(half)
print(f"wide_spacing: {top.name}, {topmetal2.count()} TopMetal2 polygons, {wide.count()} with wide parts")

found = topmetal2.separation_check(wide, round(space / dbu), False, db.Metrics.Euclidian, None,
                                   round(run / dbu) + 1, None, False)
places = []
for pair in found.each():
    box = pair.bbox()
    places.append((box.center().x * dbu, box.center().y * dbu, box.width() * dbu, box.height() * dbu))
# An unshielded check finds each pair from both sides: report each place once
places = sorted(set((round(x, 3), round(y, 3), round(w, 3), round(h, 3)) for x, y, w, h in places))
if places:
    print(f"wide_spacing: TM2.bR: {len(places)} at " + "; ".join(
        f"({x:.2f}, {y:.2f}), marker {w:.2f} by {h:.2f} um" for x, y, w, h in places[:6]))
    fail(f"{len(places)} TM2.bR places in {top.name}")
print(f"wide_spacing: PASS no TM2.bR place in {top.name}")
