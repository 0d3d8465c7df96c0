#!/usr/bin/env python3
"""Supply current density check"""

import argparse
import csv
import os
import re
import subprocess
import sys
from collections import defaultdict

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 20.0


def say(text):
    print(f"check_current_density: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def read_lef(path):
    layers = []
    limits = {}
    widths = {}
    kinds = {}
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) > 1:
                name = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "TYPE":
                kinds[name] = words[1].rstrip(";")
                if kinds[name] in ("ROUTING", "CUT"):
                    layers.append(name)
            elif name and words[0] == "WIDTH" and len(words) == 3 and name not in widths:
                widths[name] = float(words[1])
            elif name and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                limits[name] = float(words[2])
    return layers, limits, widths, kinds


def bucket_keys(x0, y0, x1, y1):
    for i in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
        for j in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
            yield i, j


class Index:
    def __init__(self):
        self.items = []
        self.buckets = defaultdict(list)

    def add(self, box, payload):
        self.items.append((box, payload))
        for key in bucket_keys(*box):
            self.buckets[key].append(len(self.items) - 1)

    def at(self, x, y, slack):
        key = (int(x // BUCKET_UM), int(y // BUCKET_UM))
        for number in self.buckets.get(key, ()):
            box, payload = self.items[number]
            if box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack:
                yield number, box, payload


def main():
    parser = argparse.ArgumentParser(description="Judge supply wires and vias against 70% of the LEF DC limits.")
    parser.add_argument("--current-dir", required=True, help="folder with VDD.current.csv and VSS.current.csv")
    parser.add_argument("--odb", required=True, help="database that the currents were solved on")
    parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--work", default="build/checks/current_density")
    parser.add_argument("--share", type=float, default=0.70)
    options = parser.parse_args()

    # Read the limits
    # The SG13G2 Process Specification (section 2.15, Maximum Current Densities) gives the same
    # values for 11 years at 105 C, with vias in mA per via, and no derating to 125 C. They are
    # therefore used as the 125 C limits, and a via's current is divided by its cuts.
    if not os.path.isfile(options.lef):
        fail(f"cannot read {options.lef}")
    layers, limits, widths, kinds = read_lef(options.lef)
    say("limits are the LEF values, rated by the kit at 105 C and taken as the 125 C limits")
    judged = [layer for layer in layers if layer in limits]
    if not judged:
        fail(f"no DCCURRENTDENSITY in {options.lef}")
    for layer in judged:
        unit = "mA/um" if kinds[layer] == "ROUTING" else "mA/cut"
        say(f"limit {layer} {limits[layer]:g} {unit}, {options.share:.0%} is {options.share * limits[layer]:.3g}")

    # Dump the supply shapes of the database
    if not os.path.isfile(options.odb):
        fail(f"cannot read {options.odb}")
    os.makedirs(options.work, exist_ok=True)
    shapes_file = os.path.join(options.work, "supply_shapes.tsv")
    tcl = os.path.join(os.path.dirname(os.path.abspath(__file__)), "supply_shapes.tcl")
    environment = dict(os.environ, BEAS_CHECK_DB=options.odb, BEAS_SHAPES_FILE=shapes_file)
    say(f"dumping supply shapes of {options.odb}")
    run = subprocess.run(["openroad", "-threads", "4", "-no_init", "-exit", tcl],
                         env=environment, capture_output=True, text=True)
    if run.returncode != 0 or "supply_shapes: FAIL" in run.stdout or not os.path.isfile(shapes_file):
        fail(f"supply shape dump failed:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")

    # Index wires, vias and macro outlines in um
    wires = defaultdict(Index)
    vias = defaultdict(Index)
    macros = Index()
    cell_pins = defaultdict(Index)
    units = None
    with open(shapes_file) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "units":
                units = float(fields[1])
                continue
            if units is None:
                fail(f"{shapes_file} has no units line")
            box = tuple(float(value) / units for value in fields[3:7])
            if fields[0] == "wire":
                wires[fields[2]].add(box, None)
            elif fields[0] == "via":
                vias[fields[2]].add(box, int(fields[7]))
            elif fields[0] == "macro":
                macros.add(box, fields[1])
            elif fields[0] == "cellpin":
                cell_pins[fields[2]].add(box, fields[1])
            else:
                fail(f"unparsed line in {shapes_file}: {line.strip()}")
    say(f"{sum(len(index.items) for index in wires.values())} wire shapes, "
        f"{sum(len(index.items) for index in vias.values())} vias")

    # Walk each net's segments
    slack = 0.002
    worst = {}
    over = []
    fallback = defaultdict(int)
    partial = defaultdict(int)
    in_macro = 0
    in_cell = 0
    via_current = defaultdict(float)
    via_cuts = {}
    via_layer = {}
    for net in ("VDD", "VSS"):
        path = os.path.join(options.current_dir, f"{net}.current.csv")
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
        say(f"reading {path}")
        count = 0
        with open(path) as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if header != HEADER:
                fail(f"unexpected header in {path}: {header}")
            for row in reader:
                try:
                    layer0, layer1 = row[0], row[3]
                    x0, y0, x1, y1 = (float(row[index]) for index in (1, 2, 4, 5))
                    current = abs(float(row[6])) * 1e3
                except (IndexError, ValueError):
                    fail(f"unparsed row in {path}: {row}")
                if layer0 not in layers or layer1 not in layers:
                    fail(f"unknown layer in {path}: {row}")
                count += 1

                # Judge a wire segment by the widest shape that holds it
                if layer0 == layer1:
                    width = 0.0
                    for _, box, _ in wires[layer0].at(x0, y0, slack):
                        if box[0] - slack <= x1 <= box[2] + slack and box[1] - slack <= y1 <= box[3] + slack:
                            if y0 == y1 and x0 != x1:
                                across = box[3] - box[1]
                            elif x0 == x1 and y0 != y1:
                                across = box[2] - box[0]
                            else:
                                across = min(box[2] - box[0], box[3] - box[1])
                            width = max(width, across)
                    if width == 0.0:
                        # A segment from a rail to a node just off it (a cell's supply pin or a
                        # via landing) is carried by the shape under either end
                        for point in ((x0, y0), (x1, y1)):
                            for _, box, _ in wires[layer0].at(*point, slack):
                                width = max(width, min(box[2] - box[0], box[3] - box[1]))
                        if width > 0.0:
                            partial[layer0] += 1
                    if width == 0.0:
                        if any(macros.at(x0, y0, slack)) or any(macros.at(x1, y1, slack)):
                            in_macro += 1
                            continue
                        if any(cell_pins[layer0].at(x0, y0, slack)) or any(cell_pins[layer0].at(x1, y1, slack)):
                            in_cell += 1
                            continue
                        width = widths[layer0]
                        fallback[layer0] += 1
                    density = current / width
                    ratio = density / limits[layer0]
                    place = f"{net} {layer0} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}), {current:.3g} mA over {width:g} um"
                    if ratio > worst.get(layer0, (0.0, ""))[0]:
                        worst[layer0] = (ratio, place)
                    if ratio > options.share:
                        over.append((ratio, place))
                    continue

                # Add a via segment to the arrays that hold its nodes
                lower, upper = sorted((layers.index(layer0), layers.index(layer1)))
                cut = layers[lower + 1]
                if upper != lower + 2 or kinds[cut] != "CUT":
                    fail(f"segment skips a layer in {path}: {row}")
                found = {number: cuts for point in ((x0, y0), (x1, y1))
                         for number, _, cuts in vias[cut].at(*point, slack)}
                if not found:
                    if any(macros.at(x0, y0, slack)) or any(macros.at(x1, y1, slack)):
                        in_macro += 1
                        continue
                    fallback[cut] += 1
                    found = {("single", net, x0, y0): 1}
                key = (net, cut, tuple(sorted(found)))
                via_current[key] += current
                via_cuts[key] = sum(found.values())
                via_layer[key] = (cut, x0, y0)
        say(f"{net}: {count} segments")
        if count == 0:
            fail(f"{path} holds no segments")

    # Judge each via array by its current per cut
    for key, current in via_current.items():
        cut, x, y = via_layer[key]
        per_cut = current / via_cuts[key]
        ratio = per_cut / limits[cut]
        place = f"{key[0]} {cut} at ({x:g}, {y:g}), {current:.3g} mA over {via_cuts[key]} cuts"
        if ratio > worst.get(cut, (0.0, ""))[0]:
            worst[cut] = (ratio, place)
        if ratio > options.share:
            over.append((ratio, place))

    # Report each layer and the verdict
    if in_macro:
        say(f"{in_macro} segments lie in SRAM or pad supply pins and are not judged")
    if in_cell:
        say(f"{in_cell} segments lie only in standard cells' own supply pins and are not judged")
    for layer, count in sorted(partial.items()):
        say(f"{count} {layer} segments end off their shape and are judged at the shape under one end")
    for layer, count in sorted(fallback.items()):
        unit = "minimum width" if kinds[layer] == "ROUTING" else "one cut"
        say(f"{count} {layer} segments match no supply shape and are judged at the {unit}")
    for layer in judged:
        if layer in worst:
            ratio, place = worst[layer]
            say(f"worst {layer} {ratio:.1%} of limit: {place}")
        else:
            say(f"no current on {layer}")
    for ratio, place in sorted(over, reverse=True)[:20]:
        say(f"over {options.share:.0%}: {ratio:.1%} {place}")
    highest = max(ratio for ratio, _ in worst.values())
    if over:
        fail(f"{len(over)} wires or vias above {options.share:.0%} of the LEF limit, worst {highest:.1%}")
    say(f"PASS worst {highest:.1%} of the LEF limit")


if __name__ == "__main__":
    main()
