# Core ring with its south loops 2 um apart on TopMetal2

import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
topmetal2 = layout.layer(134, 0)

# Find the two 10 um loops of the south side, drawn as TopMetal2 paths in the top cell
loops = []
for shape in top.shapes(topmetal2).each():
    box = shape.dbbox()
    if box.width() > 1000.0 and abs(box.height() - 10.0) < 0.01 and box.bottom < 400.0:
        loops.append(shape)
if len(loops) != 2:
    raise RuntimeError(f"ring_gap: {len(loops)} TopMetal2 loops of 10 um on the south side, expected 2")
outer, inner = sorted(loops, key=lambda shape: shape.dbbox().bottom)
gap = inner.dbbox().bottom - outer.dbbox().top

# Move the inner loop towards the outer one until 2 um lie between them
inner.transform(pya.DTrans(0.0, -(gap - 2.0)))
print(f"ring_gap: inner south loop moved from {gap:.2f} um to 2.00 um beside the outer loop, "
      f"now {inner.dbbox()}")
layout.write(output)
