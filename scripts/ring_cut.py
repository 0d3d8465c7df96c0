# Pad ring cut

import pya

DIE = 2400.0
RING_DEPTH = 320.0

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
print(f"ring_cut: read {input}, top cell {top.name}, die {top.dbbox()}")
if abs(top.dbbox().width() - DIE) > 1.0 or abs(top.dbbox().height() - DIE) > 1.0:
    raise RuntimeError(f"ring_cut: the top cell is not the {DIE:.0f} um die")

# Take out the fill
# Fill squares that cross the cut would break the fill width rules, and sign-off judges the fill,
# which is not drawn inside the pads. The kit's own cells keep every layer.
kit_cells = set()
for library in kit_views.split():
    kit_layout = pya.Layout()
    kit_layout.read(library)
    kit_cells.update(cell.name for cell in kit_layout.each_cell())
fill_layers = [index for index in layout.layer_indexes() if layout.get_info(index).datatype == 22]
fill_shapes = 0
for cell in layout.each_cell():
    if cell.name in kit_cells:
        continue
    for index in fill_layers:
        fill_shapes += cell.shapes(index).size()
        cell.shapes(index).clear()
print(f"ring_cut: {fill_shapes} fill shapes on {len(fill_layers)} layers taken out")

# Cut four strips from the die edge to the pad cells' inner edge
# Together the strips cover the ring, so a shape cut where two of them meet is whole again in the
# ring cell. Only wires that leave the ring towards the core stay cut, across their width.
inner = DIE - RING_DEPTH
strips = {
    "west": pya.DBox(0.0, 0.0, RING_DEPTH, DIE),
    "east": pya.DBox(inner, 0.0, DIE, DIE),
    "south": pya.DBox(RING_DEPTH, 0.0, inner, RING_DEPTH),
    "north": pya.DBox(RING_DEPTH, inner, inner, DIE),
}
ring = layout.create_cell(f"{top.name}_ring")
for side, box in strips.items():
    clipped = layout.clip(top.cell_index(), box.to_itype(dbu))
    layout.cell(clipped).name = f"{top.name}_ring_{side}"
    ring.insert(pya.CellInstArray(clipped, pya.Trans()))
    print(f"ring_cut: {side} strip {box}")

# Keep the ring and what it uses
options = pya.SaveLayoutOptions()
options.select_cell(ring.cell_index())
layout.write(output, options)
print(f"ring_cut: wrote {output}, top cell {ring.name}")
