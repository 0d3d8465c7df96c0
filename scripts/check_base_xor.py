# Base-layer XOR of two layouts

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# The kit's layer table lists the CMOS front end in process order ahead of Metal1 (Substrate to
# Cont), so those layers are taken from it. It lists the other device layers and the markers
# after its metal stack, so they are named here. Markers make no mask, but they decide device
# recognition and the checks of the base, and a metal-only ECO has no reason to touch them.
FRONT_END_CORE = ["Activ", "GatPoly", "Cont", "nSD", "pSD", "NWell", "ThickGateOx", "SalBlock"]
FRONT_END_LATER = [
    "PWell", "nBuLayCut", "isoNWell", "EXTBlock", "NLDB", "PLDB", "NLDD", "PLDD", "NExt", "PExt",
    "NExtHV", "PExtHV", "INLDPWL", "RedBuLay", "BiWind", "BasPoly", "EmWind", "EmWind3", "EmWiHV",
    "EmWiHV3", "EmPoly", "DeepCo", "ColOpen", "ColWind",
]
BASE_MARKERS = [
    "Recog", "DigiBnd", "DigiSub", "SRAM", "TRANS", "RES", "HeatRes", "HeatTrans", "Varicap", "SMOS",
    "MemCap", "RadHard", "IC", "EdgeSeal", "prBoundary", "NoDRC", "TEXT",
]

# Metal, via and upper layers, which the ECO may change
UPPER_LAYERS = [
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "MIM", "Vmim",
    "TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "Passiv", "dfpad", "Polimide", "NoMetFiller",
    "NoRCX", "IND",
]


def say(message):
    print(f"check_base_xor: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def read_kit_layers(path):
    names = {}
    stems_before_metal = []
    seen_metal = False
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not name or not source or "/" not in source:
            continue
        number, datatype = (int(field) for field in source.split("@")[0].split("/"))
        names[(number, datatype)] = name
        stem = name.split(".")[0]
        if stem == "Metal1":
            seen_metal = True
        elif not seen_metal and stem not in stems_before_metal:
            stems_before_metal.append(stem)
    return names, stems_before_metal


def read_layout(label, path, top_name):
    if not os.path.isfile(path):
        fail(f"cannot read the {label} layout {path}")
    start = time.time()
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(top_name):
        fail(f"the {label} layout {path} has no top cell {top_name}")
    top = layout.cell(top_name)
    say(f"read {label} {path} in {time.time() - start:.0f} s, top {top_name}, "
        f"{len(top.called_cells())} cells below it")
    return layout, top


# Count the drawn shapes of each layer as if flat
# Texts make no mask, so they are left out of the counts but still make a layer present.
def flat_counts(layout, top):
    multiplicity = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = multiplicity.get(cell_index, 0)
        if count == 0:
            continue
        for instance in layout.cell(cell_index).each_inst():
            child = instance.cell_index
            multiplicity[child] = multiplicity.get(child, 0) + count * instance.size()
    counts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        total = 0
        drawn = False
        for cell_index, count in multiplicity.items():
            shapes = layout.cell(cell_index).shapes(layer_index)
            if shapes.is_empty():
                continue
            drawn = True
            texts = sum(1 for _ in shapes.each(db.Shapes.STexts))
            total += count * (shapes.size() - texts)
        if drawn:
            counts[(info.layer, info.datatype)] = total
    return counts


def main():
    parser = argparse.ArgumentParser(description="XOR of every layer below Metal1 of two layouts")
    parser.add_argument("base", help="layout before the ECO")
    parser.add_argument("eco", help="layout after the ECO")
    parser.add_argument("--top", default="beas_tg")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    parser.add_argument("--layers", help="kit layer table (sg13g2.lyp)")
    arguments = parser.parse_args()
    start = time.time()

    # Read the kit's layer table
    kit = os.environ.get("PDK_ROOT", "")
    table = arguments.layers or os.path.join(kit, "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if not os.path.isfile(table):
        fail(f"cannot read the kit's layer table {table}")
    names, stems_before_metal = read_kit_layers(table)
    missing = [stem for stem in FRONT_END_CORE if stem not in stems_before_metal]
    if missing:
        fail(f"the kit's layer table no longer lists {', '.join(missing)} ahead of Metal1")
    base_stems = set(stems_before_metal) | set(FRONT_END_LATER) | set(BASE_MARKERS)
    upper_stems = set(UPPER_LAYERS)
    say(f"{len(base_stems)} base layer names compared, {len(stems_before_metal)} of them "
        f"ahead of Metal1 in {table}")

    # Read both layouts
    base, base_top = read_layout("base", arguments.base, arguments.top)
    eco, eco_top = read_layout("eco", arguments.eco, arguments.top)
    if abs(base.dbu - eco.dbu) > 1e-9:
        fail(f"database units differ ({base.dbu} and {eco.dbu} um)")

    # Sort the layers present in either layout
    base_counts = flat_counts(base, base_top)
    eco_counts = flat_counts(eco, eco_top)
    present = sorted(set(base_counts) | set(eco_counts))
    compared = []
    skipped = []
    unknown = []
    for key in present:
        name = names.get(key)
        stem = name.split(".")[0] if name else None
        if stem in base_stems:
            compared.append(key)
        elif stem in upper_stems:
            skipped.append(key)
        else:
            unknown.append(f"{name or 'unnamed'} {key[0]}/{key[1]}")
    if unknown:
        fail(f"layers in neither the base nor the upper list: {', '.join(unknown)}")
    if not any(base_counts.get(key, 0) or eco_counts.get(key, 0) for key in compared):
        fail("neither layout has a shape below Metal1")

    # Show the main front-end layers even where neither layout draws them
    drawing = {name: key for key, name in names.items()}
    for stem in FRONT_END_CORE:
        key = drawing.get(f"{stem}.drawing")
        if key and key not in compared:
            compared.append(key)
    compared.sort()
    say("upper layers not compared: " + ", ".join(f"{names[key]} {key[0]}/{key[1]}" for key in skipped))

    # XOR the base layers tile by tile
    processor = db.TilingProcessor()
    processor.threads = max(1, min(arguments.threads, 4))
    processor.dbu = base.dbu
    processor.tile_size(arguments.tile, arguments.tile)
    results = {}
    script = []
    for number, key in enumerate(compared):
        info = db.LayerInfo(*key)
        processor.input(f"a{number}", base, base_top.cell_index(), base.layer(info))
        processor.input(f"b{number}", eco, eco_top.cell_index(), eco.layer(info))
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    say(f"comparing {len(compared)} layers flat in {arguments.tile:g} um tiles on "
        f"{processor.threads} threads")
    xor_start = time.time()
    processor.execute("base-layer XOR")
    say(f"XOR took {time.time() - xor_start:.0f} s")

    # Report each layer
    differing = []
    say(f"{'layer':<24} {'base':>10} {'eco':>10} {'xor':>8}")
    for key in compared:
        result = results[key]
        result.merge()
        label = f"{names[key]} {key[0]}/{key[1]}"
        say(f"{label:<24} {base_counts.get(key, 0):>10} {eco_counts.get(key, 0):>10} {result.count():>8}")
        if not result.is_empty():
            box = result.bbox()
            differing.append(label)
            say(f"  {label} differs inside ({box.left * base.dbu:.2f}, {box.bottom * base.dbu:.2f}) to "
                f"({box.right * base.dbu:.2f}, {box.top * base.dbu:.2f}) um, "
                f"{result.area() * base.dbu * base.dbu:.3f} um2")

    elapsed = time.time() - start
    if differing:
        fail(f"{len(differing)} of {len(compared)} base layers differ ({', '.join(differing)}), {elapsed:.0f} s")
    say(f"PASS {len(compared)} base layers identical, {elapsed:.0f} s")


try:
    main()
except SystemExit:
    raise
except Exception as error:
    fail(f"error: {error}")
