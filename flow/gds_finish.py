# Seal ring and Activ fill

import pya

ACTIV = (1, 0)
ACTIV_FILL = (1, 22)
FILL_SIZE = 3.4
FILL_PITCH = 5.0
CELL_KEEPOUT = 1.1

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
print(f"gds_finish: read {input}, top cell {top.name}")

# Flatten the seal ring into the top cell
# The decks hold the GDS to the database cell by cell, so the ring goes in as plain shapes of the
# top cell rather than as an instance of its own cell.
seal_layout = pya.Layout()
seal_layout.read(seal_ring)
seal_top = seal_layout.top_cell()
seal_top.flatten(True)
seal_edge = None
for layer_index in seal_layout.layer_indexes():
    info = seal_layout.get_info(layer_index)
    target = layout.layer(info.layer, info.datatype)
    shapes = seal_top.shapes(layer_index)
    top.shapes(target).insert(shapes)
    if (info.layer, info.datatype) == (39, 0):
        seal_edge = pya.Region(shapes)
        seal_edge.merge()
if seal_edge is None:
    raise RuntimeError("gds_finish: the seal ring has no EdgeSeal shapes")
print(f"gds_finish: seal ring added, {seal_edge.count()} EdgeSeal polygons")

# Find the free area inside the seal ring
# Every cell outline is kept out with a margin, so fill never lands on a cell's own layers.
inside = seal_edge.holes()
outlines = pya.Region()
for instance in top.each_inst():
    outlines.insert(instance.bbox())
outlines.merge()
free = inside - outlines.sized(int(CELL_KEEPOUT / dbu))

# Keep the fill off the seal ring's own Activ
# The ring's inner corners are cut at 45 degrees, so squares next to them broke AFil.c1.
seal_activ = pya.Region(top.shapes(layout.layer(*ACTIV)))
free -= seal_activ.sized(int(CELL_KEEPOUT / dbu))
print(f"gds_finish: {free.area() * dbu * dbu:.0f} um2 free for Activ fill")

# Fill Activ in a square grid
fill_cell = layout.create_cell("beas_tg_activ_fill")
fill_cell.shapes(layout.layer(*ACTIV_FILL)).insert(pya.Box(0, 0, int(FILL_SIZE / dbu), int(FILL_SIZE / dbu)))
pitch = int(FILL_PITCH / dbu)
top.fill_region(free, fill_cell.cell_index(), pya.Box(0, 0, pitch, pitch), pya.Point(0, 0))
fill_count = 0
for instance in list(top.each_inst()):
    if instance.cell_index == fill_cell.cell_index():
        fill_count += instance.size()
        instance.flatten()
layout.delete_cell(fill_cell.cell_index())
print(f"gds_finish: {fill_count} Activ fill squares")

# Fill Metal2 to Metal5 in the core
# The kit's filler keeps 1.5 to 2 um between its squares and finds few spots among the signal
# wires, which left 800 um windows of the core at 13 to 24% on Metal2 to Metal5 against the 25%
# minimum (MxFil.h). Squares of 1 um at a 1.8 um pitch alone still left eight Metal2 windows over
# the SRAM columns under it. Squares of 2 um at a 2.6 um pitch go first into the open areas, then
# squares of 1 um at a 1.8 um pitch into every spot left, each 0.42 um from any metal of its layer
# (MFil.c). The SRAMs are kept out below Metal5, because their array cells are empty in the kit's
# layout. The kit's filler then fills what is left.
METAL_LAYERS = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TRANS = (26, 0)
METAL_FILL_PASSES = ((2.0, 2.6), (1.0, 1.8))
METAL_KEEPOUT = 0.42
CHANNEL_LAYERS = ("Metal2", "Metal3", "Metal4")

ring = pya.Region()
macros = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
        ring.insert(instance.bbox())
    elif name.startswith("RM_IHPSG13"):
        macros.insert(instance.bbox())
ring.merge()
core = ring.holes()
print(f"gds_finish: core {core.area() * dbu * dbu:.0f} um2, {macros.count()} SRAMs")


def layer_region(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index))


trans = layer_region(*TRANS).sized(int(1.0 / dbu))
keepout = int(METAL_KEEPOUT / dbu)
area = core.bbox()
for name, number in METAL_LAYERS.items():
    blocked = layer_region(number, 0) + layer_region(number, 2) + layer_region(number, 22) + layer_region(number, 23)
    blocked = blocked.sized(keepout) + trans
    if name != "Metal5":
        blocked += macros.sized(int(1.0 / dbu))
    for size, step in METAL_FILL_PASSES:
        square = int(size / dbu)
        pitch = int(step / dbu)
        squares = pya.Region()
        for x in range(area.left, area.right - square, pitch):
            for y in range(area.bottom, area.top - square, pitch):
                squares.insert(pya.Box(x, y, x + square, y + square))
        squares = squares.inside(core).not_interacting(blocked)
        top.shapes(layout.layer(number, 22)).insert(squares)
        blocked += squares.sized(keepout)
        print(f"gds_finish: {squares.count()} {name} fill squares of {size:g} um", flush=True)
    if name not in CHANNEL_LAYERS:
        continue

    # Fill the routing channels with every shape that the rules allow
    # The square passes miss most spots between signal wires, which left the logic-dense centre of
    # the core at 20% on Metal2 and 22% on Metal3. What is left of the free area is opened by half
    # the 1 um minimum width, cut into pieces of at most 4.16 um with 0.42 um between them (the
    # filler's 5 um maximum width and minimum space), and opened again. Pieces that still break
    # the width or space rule are dropped.
    half_width = int(0.5 / dbu)
    free = (core - blocked).merged()
    channels = free.sized(-half_width).sized(half_width) & free
    piece = int(4.16 / dbu)
    piece_pitch = int(4.58 / dbu)
    pieces = pya.Region()
    for x in range(area.left, area.right, piece_pitch):
        for y in range(area.bottom, area.top, piece_pitch):
            pieces.insert(pya.Box(x, y, x + piece, y + piece))
    channels = channels & pieces
    channels = (channels.sized(-half_width).sized(half_width) & channels).merged()
    broken = channels.width_check(int(1.0 / dbu)).polygons(1) + channels.space_check(keepout).polygons(1)
    channels = channels.not_interacting(broken)
    top.shapes(layout.layer(number, 22)).insert(channels)
    print(f"gds_finish: {channels.count()} {name} channel fill shapes, {channels.area() * dbu * dbu:.0f} um2", flush=True)

layout.write(output)
print(f"gds_finish: wrote {output}")
