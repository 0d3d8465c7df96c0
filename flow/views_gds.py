# Hand-off GDS read back in KLayout

import sys

import klayout.db as db

gds_file, die_um, pad_count = sys.argv[1], float(sys.argv[2]), int(sys.argv[3])

# Read the layout
layout = db.Layout()
layout.read(gds_file)
tops = layout.top_cells()
names = ", ".join(cell.name for cell in tops)
print(f"views_gds: {gds_file} has top cell {names}")
if len(tops) != 1 or tops[0].name != "beas_tg":
    sys.exit("views_gds: the top cell must be beas_tg alone")
top = tops[0]

# Check the die outline
# The seal ring and fill lie inside the die, so the top cell's extent is the die.
box = top.dbbox()
print(f"views_gds: extent ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
if (box.left, box.bottom, box.right, box.top) != (0.0, 0.0, die_um, die_um):
    sys.exit(f"views_gds: the extent is not the {die_um:.0f} um die")

# Count the bond pads and pad cells
counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name == "bondpad_70x70" or name.startswith("sg13g2_IOPad"):
        kind = "bond pads" if name == "bondpad_70x70" else "pad cells"
        counts[kind] = counts.get(kind, 0) + instance.size()
print(f"views_gds: {counts.get('bond pads', 0)} bond pads, {counts.get('pad cells', 0)} pad cells")
if counts.get("bond pads") != pad_count or counts.get("pad cells") != pad_count:
    sys.exit(f"views_gds: the ring must hold {pad_count} pads")
