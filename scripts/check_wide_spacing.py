# Wide-line spacing over the whole layout, without shielding
#
# The kit's rules M1.e, M1.f, Mn.e and Mn.f (Metal2 to Metal5) and its recommended rule TM2.bR each
# ask for a larger space beside a line wider than a set width where the two run side by side for
# more than a set length; TM2.bR asks for 5 um beside a TopMetal2 line wider than 5 um over more
# than 50 um. The kit's deck measures each as a separation between the metal and its own wide part,
# and KLayout then lets an edge of the wide line shield itself: two wide lines 2 um apart give no
# marker, while a narrow line beside a wide one does. Sign-off's drc runs that deck. Here the same
# separations are measured with the kit's values and without shielding, on the drawn metal of the
# flattened layout (fill and pin shapes are other datatypes and stay out, as in the deck).
#
# usage: $PYTHON_EXE scripts/check_wide_spacing.py GDS

import json
import os
import sys
import time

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

# Rule, metal, GDS layer, key in the kit's rule table, and whether the inductor marker is taken out
# of the wide part (TM2.bR only, as in the deck)
RULES = [("M1.e", "Metal1", 8, "M1_e", False), ("M1.f", "Metal1", 8, "M1_f", False)]
for number, (metal, layer) in enumerate((("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)), 2):
    RULES += [(f"M{number}.e", metal, layer, "Mn_e", False), (f"M{number}.f", metal, layer, "Mn_f", False)]
RULES.append(("TM2.bR", "TopMetal2", 134, "TM2_bR", True))

try:
    with open(table) as file:
        values = json.load(file)["drc_rules"]
    limits = {key: tuple(float(values[key + part]) for part in ("", "_w", "_cr")) for *_, key, _ in RULES}
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read the rule values from the kit's rule table {table} ({error!r})")

layout = db.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds} has {len(tops)} top cells, expected 1")
top = tops[0]
dbu = layout.dbu
store = db.DeepShapeStore()


def drawn(number):
    index = layout.find_layer(number, 0)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


inductor = drawn(27)
total = 0
metals = {}
for rule, metal, number, key, without_inductor in RULES:
    start = time.time()
    if metal not in metals:
        metals[metal] = drawn(number)
        if metals[metal].is_empty():
            fail(f"no {metal} drawing ({number}/0) in {top.name}")
    shapes = metals[metal]
    space, width, run = limits[key]
    half = round(width / 2 / dbu)
    wide = ((shapes - inductor) if without_inductor else shapes).sized(-half).sized(half)
    found = shapes.separation_check(wide, round(space / dbu), False, db.Metrics.Euclidian, None,
                                    round(run / dbu) + 1, None, False)
    # An unshielded check finds each pair from both sides: report each place once
    places = sorted({(round(pair.bbox().center().x * dbu, 3), round(pair.bbox().center().y * dbu, 3),
                      round(pair.bbox().width() * dbu, 3), round(pair.bbox().height() * dbu, 3))
                     for pair in found.each()})
    spent = time.time() - start
    if places:
        print(f"wide_spacing: {rule}: {len(places)} at " + "; ".join(
            f"({x:.2f}, {y:.2f}), marker {w:.2f} by {h:.2f} um" for x, y, w, h in places[:6]))
        total += len(places)
    else:
        print(f"wide_spacing: {rule} ({space} um beside {metal} wider than {width} um over more than "
              f"{run} um): none ({spent:.0f} s)")
if total:
    fail(f"{total} wide-line spacing places in {top.name}")
print(f"wide_spacing: PASS no wide-line spacing place in {top.name} ({len(RULES)} rules)")
