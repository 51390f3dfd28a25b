#!/usr/bin/env python3
# Courser-CSD grid current density

import argparse
import csv
import os
import sys
from collections import defaultdict

# DC limits of the kit
# SG13G2 Process Specification, section 2.15 Maximum Current Densities (11 years at 105 C). The
# technology LEF's DCCURRENTDENSITY AVERAGE values are the same. Metal1 to Metal5 are given per
# um of width above 0.36 um (Metal1) or 0.3 um, and as a current below it.
WIRE_LIMIT_MA_PER_UM = {"Metal1": 1.0, "Metal2": 2.0, "Metal3": 2.0, "Metal4": 2.0, "Metal5": 2.0,
                        "TopMetal1": 15.0, "TopMetal2": 16.0}
NARROW_WIRE = {"Metal1": (0.36, 0.36), "Metal2": (0.3, 0.6), "Metal3": (0.3, 0.6),
               "Metal4": (0.3, 0.6), "Metal5": (0.3, 0.6)}
VIA_LIMIT_MA_PER_CUT = {"Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4,
                        "TopVia2": 10.0}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
BUCKET_UM = 50.0
EPSILON = 0.002

parser = argparse.ArgumentParser(description="Hold grid currents to the kit's DC limits")
parser.add_argument("--shapes", required=True, help="folder with NET.shapes.csv of the layout")
parser.add_argument("--scale", type=float, default=1.0, help="factor on every current")
parser.add_argument("cases", nargs="+", help="NAME:FOLDER with NET.current.csv")
args = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def buckets(x_min, y_min, x_max, y_max):
    for column in range(int(x_min // BUCKET_UM), int(x_max // BUCKET_UM) + 1):
        for row in range(int(y_min // BUCKET_UM), int(y_max // BUCKET_UM) + 1):
            yield column, row


# Read the wires and vias of each net
def read_shapes(net):
    path = os.path.join(args.shapes, f"{net}.shapes.csv")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    wires = defaultdict(lambda: defaultdict(list))
    vias = defaultdict(lambda: defaultdict(list))
    bond_pads = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != ["kind", "layer", "x_min", "y_min", "x_max", "y_max", "cuts"]:
            fail(f"{path} has no shape header")
        for row in reader:
            try:
                kind, layer = row[0], row[1]
                box = tuple(float(value) for value in row[2:6])
                cuts = int(row[6])
            except (ValueError, IndexError):
                fail(f"unreadable line in {path}: {row}")
            table = wires if kind == "wire" else vias
            entry = (box, cuts)
            for key in buckets(*box):
                table[layer][key].append(entry)
            if kind == "wire" and layer == "TopMetal2" and \
                    abs(box[2] - box[0] - 70.0) < EPSILON and abs(box[3] - box[1] - 70.0) < EPSILON:
                bond_pads.append(box)
    if len(bond_pads) != 5:
        fail(f"{path} holds {len(bond_pads)} bond pads, 5 wanted")
    return wires, vias, bond_pads


def inside(box, x, y):
    return box[0] - EPSILON <= x <= box[2] + EPSILON and box[1] - EPSILON <= y <= box[3] + EPSILON


def wire_width(wires, layer, x0, y0, x1, y1):
    # Take the narrowest wire that holds the whole segment, which is the safe choice where
    # wires overlap
    best = None
    for box, _ in wires[layer].get((int(x0 // BUCKET_UM), int(y0 // BUCKET_UM)), []):
        if inside(box, x0, y0) and inside(box, x1, y1):
            width = box[3] - box[1] if abs(y1 - y0) < EPSILON else box[2] - box[0]
            if best is None or width < best:
                best = width
    return best


def via_at(vias, cut, x, y):
    found = None
    for box, cuts in vias[cut].get((int(x // BUCKET_UM), int(y // BUCKET_UM)), []):
        if inside(box, x, y) and (found is None or cuts > found[1]):
            found = (box, cuts)
    return found


failed = False
for net in ["VDD", "VSS"]:
    wires, vias, bond_pads = read_shapes(net)
    for case in args.cases:
        name, _, folder = case.partition(":")
        path = os.path.join(folder, f"{net}.current.csv")
        if not folder or not os.path.exists(path):
            fail(f"{case}: {path} is missing")
        worst_wire = {}
        worst_via = {}
        via_lines = defaultdict(list)
        pad_current = [0.0] * len(bond_pads)
        unheld = [0, 0.0]
        segments = 0
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if not header or header[-1] != "Current":
                fail(f"{path} has no current header")
            for row in reader:
                try:
                    layer0, x0, y0, layer1, x1, y1, current = row[0], float(row[1]), float(row[2]), \
                        row[3], float(row[4]), float(row[5]), abs(float(row[6]))
                except (ValueError, IndexError):
                    fail(f"unreadable line in {path}: {row}")
                current *= 1000.0 * args.scale
                segments += 1

                # Count the current that leaves each bond pad
                # The pad's current leaves its square on TopMetal2 and through the pin shapes of
                # the I/O cell on the layers below, so every segment with one end in it counts.
                for index, box in enumerate(bond_pads):
                    if inside(box, x0, y0) != inside(box, x1, y1):
                        pad_current[index] += current

                if layer0 == layer1:
                    if layer0 not in WIRE_LIMIT_MA_PER_UM:
                        fail(f"{path}: segment on unknown layer {layer0}")
                    width = wire_width(wires, layer0, x0, y0, x1, y1)
                    if width is None:
                        unheld[0] += 1
                        unheld[1] = max(unheld[1], current)
                        continue
                    if layer0 in NARROW_WIRE and width <= NARROW_WIRE[layer0][0]:
                        usage = current / NARROW_WIRE[layer0][1]
                        figure = f"{current:.3f} mA in {width:.2f} um"
                    else:
                        usage = current / width / WIRE_LIMIT_MA_PER_UM[layer0]
                        figure = f"{current / width:.3f} mA/um in {width:.2f} um"
                    if layer0 not in worst_wire or usage > worst_wire[layer0][0]:
                        worst_wire[layer0] = (usage, figure, x0, y0)
                else:
                    low, high = sorted([LAYERS.index(layer0), LAYERS.index(layer1)])
                    if high != low + 1:
                        fail(f"{path}: via from {layer0} to {layer1}")
                    cut = CUTS[low]
                    found = via_at(vias, cut, x0, y0)
                    if found is None:
                        unheld[0] += 1
                        unheld[1] = max(unheld[1], current)
                        continue
                    via_lines[(cut, found[0], found[1])].append((current, x0, y0))
        if segments == 0:
            fail(f"{path} holds no segment")

        # Share each via's current among its cuts
        # A via array is one connection of the solver or one per cut; either way the worst cut
        # carries at least the mean over the cuts and at least the largest single line.
        for (cut, box, cuts), lines in via_lines.items():
            total = sum(line[0] for line in lines)
            per_cut = max(total / max(cuts, 1), max(line[0] for line in lines) if len(lines) > 1 else 0.0)
            usage = per_cut / VIA_LIMIT_MA_PER_CUT[cut]
            if cut not in worst_via or usage > worst_via[cut][0]:
                worst_via[cut] = (usage, f"{per_cut:.3f} mA a cut of {cuts}", lines[0][1], lines[0][2])

        # Report and judge
        print(f"current_check: {name} {net}: {segments} segments from {path}"
              + (f", currents times {args.scale:g}" if args.scale != 1.0 else ""))
        for layer in LAYERS:
            if layer not in worst_wire and not wires[layer]:
                print(f"NOTE {name} {net} {layer}: the grid has no wire on this layer, only vias")
                continue
            if layer not in worst_wire:
                print(f"FAIL {name} {net} {layer}: no segment held")
                failed = True
                continue
            usage, figure, x, y = worst_wire[layer]
            verdict = "PASS" if usage <= 1.0 else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} {name} {net} {layer}: {figure}, {100 * usage:.1f}% of the limit, "
                  f"at {x:.1f} {y:.1f} um")
        for cut in CUTS:
            if cut not in worst_via:
                print(f"FAIL {name} {net} {cut}: no via held")
                failed = True
                continue
            usage, figure, x, y = worst_via[cut]
            verdict = "PASS" if usage <= 1.0 else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} {name} {net} {cut}: {figure}, {100 * usage:.1f}% of the limit, "
                  f"at {x:.1f} {y:.1f} um")

        # Give each pad's current
        # The kit gives no current rating for its supply pad cells. The pad strap and ring
        # beyond the pad are held by the wire and via limits above.
        for index, box in enumerate(bond_pads):
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            print(f"current_check: {name} {net} pad at {centre[0]:.0f} {centre[1]:.0f} um carries "
                  f"{pad_current[index]:.2f} mA")
        print(f"current_check: {name} {net} pads carry {sum(pad_current):.2f} mA together")
        if sum(pad_current) <= 0.0:
            print(f"FAIL {name} {net}: no current leaves the bond pads")
            failed = True
        if unheld[0]:
            print(f"NOTE {name} {net}: {unheld[0]} segments lie in cell or macro pins, outside the "
                  f"grid's wires, and are not held; the largest carries {unheld[1]:.3f} mA")

print("CURRENT FAIL" if failed else "CURRENT PASS")
sys.exit(1 if failed else 0)
