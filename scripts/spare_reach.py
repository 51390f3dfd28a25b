#!/usr/bin/env python3
# Courser-CSD spare reach

import argparse
import math
import statistics
import sys
from collections import defaultdict

TYPES = ["inv", "nand2", "nor2", "aoi21", "oai21", "mux2", "xor2", "buf", "dff", "tielo", "tiehi"]
LEFT_OUT = {
    "spare": "spare cells",
    "tie": "tie cells",
    "fill_decap": "fill and decap cells",
    "antenna": "antenna diodes",
    "tap": "tap cells",
    "clock_tree": "clock-tree buffers and inverters",
    "clock_gate": "clock gates",
    "not_standard_cell": "pads, bond pads, corners and SRAMs",
}


def fail(text):
    print(f"spare_reach: FAIL {text}")
    sys.exit(1)


def read_cells(path):
    source = None
    spares = []
    cells = []
    left_out = {}
    try:
        stream = open(path)
    except OSError as error:
        fail(f"{path} cannot be read: {error}")
    with stream:
        for number, line in enumerate(stream, start=1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "source" and len(fields) == 2:
                    source = fields[1]
                elif fields[0] == "spare" and len(fields) == 11:
                    name, island, kind, clock = fields[1:5]
                    x, y, x1, y1, x2, y2 = map(float, fields[5:11])
                    spares.append(dict(name=name, island=island, type=kind, clock=clock, x=x, y=y,
                                       box=(x1, y1, x2, y2)))
                elif fields[0] == "cell" and len(fields) == 7:
                    name, master, unit, clock = fields[1:5]
                    cells.append(dict(name=name, master=master, unit=unit, clock=clock,
                                      x=float(fields[5]), y=float(fields[6])))
                elif fields[0] == "left_out" and len(fields) == 3 and fields[1] in LEFT_OUT:
                    left_out[fields[1]] = int(fields[2])
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path} line {number} cannot be read")
    if source is None or set(left_out) != set(LEFT_OUT):
        fail(f"{path} lacks its source or its left-out counts")
    if not spares or not cells:
        fail(f"{path} holds {len(spares)} spares and {len(cells)} logic cells")
    return source, spares, cells, left_out


def median(values):
    return statistics.median(values) if values else math.nan


def worst(values):
    return max(values) if values else math.nan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("cells")
    parser.add_argument("report")
    args = parser.parse_args()
    source, spares, cells, left_out = read_cells(args.cells)

    # Place the islands
    members = defaultdict(list)
    for spare in spares:
        members[spare["island"]].append(spare)
    islands = []
    for name in sorted(members):
        group = members[name]
        x1 = min(spare["box"][0] for spare in group)
        y1 = min(spare["box"][1] for spare in group)
        x2 = max(spare["box"][2] for spare in group)
        y2 = max(spare["box"][3] for spare in group)
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        by_type = defaultdict(list)
        for spare in group:
            if spare["type"] != "dff" or spare["clock"] == "clk":
                by_type[spare["type"]].append((spare["x"], spare["y"]))
        islands.append(dict(name=name, x=x, y=y, by_type=by_type))
    radius = max(math.hypot(spare["x"] - island["x"], spare["y"] - island["y"])
                 for island in islands for spare in members[island["name"]])
    print(f"spare_reach: {len(islands)} islands and {len(spares)} spares read from {source}")

    # Measure each logic cell
    # Islands are taken nearest first, and the search for a type stops once no spare of a
    # farther island can be nearer than the best one found.
    for cell in cells:
        ranked = sorted((math.hypot(island["x"] - cell["x"], island["y"] - cell["y"]), index)
                        for index, island in enumerate(islands))
        cell["island"] = ranked[0][0]
        cell["island_name"] = islands[ranked[0][1]]["name"]
        for kind in TYPES:
            best = math.inf
            for distance, index in ranked:
                if distance - radius >= best:
                    break
                for x, y in islands[index]["by_type"].get(kind, []):
                    best = min(best, math.hypot(x - cell["x"], y - cell["y"]))
            cell[kind] = best

    # Measure the TAP and the sample link against their own spare flops
    def nearest_flop(cell, clock):
        return min((math.hypot(spare["x"] - cell["x"], spare["y"] - cell["y"])
                    for spare in spares if spare["type"] == "dff" and spare["clock"] == clock),
                   default=math.inf)
    tap = [nearest_flop(cell, "tck") for cell in cells if cell["name"].startswith("u_core.u_tap.")]
    sample_cells = [cell for cell in cells if cell["clock"] == "smp_clk"]
    sample = [nearest_flop(cell, "smp_clk") for cell in sample_cells]

    # Gather the units
    units = defaultdict(list)
    for cell in cells:
        units[cell["unit"]].append(cell)
    order = sorted(name for name in units if name != "(top)") + (["(top)"] if "(top)" in units else [])
    groups = [(name, units[name]) for name in order] + [("all", cells)]
    beyond = sorted((cell for cell in cells if cell["island"] > args.limit), key=lambda cell: -cell["island"])

    # Write the table
    def number(value):
        return "none" if math.isinf(value) else f"{value:.1f}"
    width = max([len(name) for name, _ in groups] + [len("smp_clk flops to smp_clk")]) + 2
    lines = [
        f"Spare reach of {source}",
        "",
        f"{len(islands)} islands with {len(spares)} spares, {len(cells)} logic cells in {len(units)} units.",
        "Distances are straight lines in um from the centre of a logic cell to the centre of an island,",
        "or to the centre of a spare cell. The dff column counts only the spare flops on clk.",
        "Left out of the logic cells: " + ", ".join(f"{left_out[key]} {text}" for key, text in LEFT_OUT.items()) + ".",
        "A unit is the first two levels of the instance name. Cells that synthesis or repair named at the",
        "top level, which are most of the combinational cells, fall in (top).",
        "",
        f"Nearest island (limit {args.limit:.0f} um)",
        "",
        f"{'unit':<{width}}{'cells':>8}{'median':>9}{'worst':>9}{'beyond':>8}",
    ]
    for name, group in groups:
        values = [cell["island"] for cell in group]
        over = sum(value > args.limit for value in values)
        lines.append(f"{name:<{width}}{len(group):>8}{number(median(values)):>9}{number(worst(values)):>9}{over:>8}")
    for title, reduce in (("median", median), ("worst", worst)):
        lines += ["", f"Nearest spare of each type, {title}", "",
                  f"{'unit':<{width}}" + "".join(f"{kind:>7}" for kind in TYPES)]
        for name, group in groups:
            lines.append(f"{name:<{width}}" + "".join(
                f"{number(reduce([cell[kind] for cell in group])):>7}" for kind in TYPES))
    lines += ["", "Nearest spare flop on the same clock", "",
              f"{'cells':<{width}}{'count':>8}{'median':>9}{'worst':>9}",
              f"{'TAP to tck':<{width}}{len(tap):>8}{number(median(tap)):>9}{number(worst(tap)):>9}",
              f"{'smp_clk flops to smp_clk':<{width}}{len(sample):>8}{number(median(sample)):>9}"
              f"{number(worst(sample)):>9}"]
    sample_units = defaultdict(list)
    for cell, value in zip(sample_cells, sample):
        sample_units[cell["unit"]].append(value)
    for name in sorted(sample_units):
        values = sample_units[name]
        lines.append(f"{'  ' + name:<{width}}{len(values):>8}{number(median(values)):>9}{number(worst(values)):>9}")
    lines += ["", f"Logic cells beyond {args.limit:.0f} um of an island: {len(beyond)}"]
    for cell in beyond[:50]:
        lines.append(f"  {cell['name']} ({cell['master']}) at {cell['x']:.1f} {cell['y']:.1f}, "
                     f"{cell['island']:.1f} um from {cell['island_name']}")
    if len(beyond) > 50:
        lines.append(f"  and {len(beyond) - 50} more")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # Sum up
    island_values = [cell["island"] for cell in cells]
    far = max(cells, key=lambda cell: cell["island"])
    print(f"spare_reach: {len(cells)} logic cells in {len(units)} units, nearest island median "
          f"{median(island_values):.1f} um, worst {far['island']:.1f} um ({far['name']}, {far['unit']})")
    print("spare_reach: nearest spare, worst: " + ", ".join(
        f"{kind} {number(worst([cell[kind] for cell in cells]))}" for kind in TYPES))
    print(f"spare_reach: TAP, {len(tap)} cells to the nearest tck spare flop: median {number(median(tap))}, "
          f"worst {number(worst(tap))} um")
    print(f"spare_reach: {len(sample)} smp_clk flops to the nearest smp_clk spare flop: median "
          f"{number(median(sample))}, worst {number(worst(sample))} um")
    print(f"spare_reach: table written to {args.report}")
    if not tap or not sample or math.isinf(worst(tap)) or math.isinf(worst(sample)):
        fail("the TAP, the smp_clk flops or their spare flops are missing")
    if beyond:
        fail(f"{len(beyond)} logic cells lie beyond {args.limit:.0f} um of every island")
    print(f"spare_reach: PASS every logic cell lies within {args.limit:.0f} um of an island")


if __name__ == "__main__":
    main()
