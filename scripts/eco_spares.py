"""Spare cells for a metal-only fix."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# Fanout limit of the kit's cells
MOST_LOADS = 8

# Wire that a new load on the root of a buffered net or its first buffer stands for, in um, since
# it slows every branch: the core reset's bypass mux, loaded with 200 um more, cost its slowest
# branch 0.1 ns
ROOT_UM = 400

# Distance over which a spare buffer drives a branch without a repeater, in um
REPEAT_UM = 400

# Wire that one buffer of a tree stands for, in um, when a new cell picks the copy of a net that
# it reads: a deep copy of the reset tree arrives nanoseconds after its root
BUFFER_UM = 60

# Output and input pins of the spare types
OUTPUTS = {"sg13g2_inv_1": "Y", "sg13g2_nand2_1": "Y", "sg13g2_nor2_1": "Y", "sg13g2_a21oi_1": "Y",
           "sg13g2_o21ai_1": "Y", "sg13g2_mux2_1": "X", "sg13g2_xor2_1": "X", "sg13g2_buf_2": "X",
           "sg13g2_sdfrbpq_1": "Q", "sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")


def say(text):
    print(f"eco_spares: {text}", flush=True)


def fail(text):
    print(f"eco_spares: FAIL: {text}", flush=True)
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Read a flat netlist: every instance's master and its pins' nets
def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module")) + 2:]
    cells = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in PIN.findall(pins)
                                       if not net.startswith("{")})
    if not cells:
        fail(f"{path}: no instance read")
    return cells


# Read the placed cells of a DEF, in microns
def read_places(path):
    places = {}
    units = 1000
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
        if match:
            places[match[1].replace("\\", "")] = (int(match[3]) / units, int(match[4]) / units)
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser(description="Map a cut onto spare cells and write its connections.")
    parser.add_argument("--layout", required=True, help="netlist of the layout")
    parser.add_argument("--cut", required=True, help="the layout netlist with the cut applied")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout")
    parser.add_argument("--map", required=True, help="spare map")
    parser.add_argument("--out", required=True, help="folder for the connections and the report")
    args = parser.parse_args()

    layout = read_netlist(args.layout)
    cut = read_netlist(args.cut)
    places = read_places(args.def_file)
    say(f"{len(layout)} cells in the layout, {len(cut)} in the cut, {len(places)} placed")

    # Read the spares, by island and type
    spares = {}
    with open(args.map) as handle:
        rows = [row for row in csv.DictReader(line for line in handle if not line.startswith("#"))]
    for row in rows:
        spares[row["instance"]] = row
        if row["instance"] not in layout:
            fail(f"spare {row['instance']} is not in the layout")
    free = defaultdict(list)
    for name, row in spares.items():
        free[(row["island"], row["master"])].append(name)
    islands = defaultdict(list)
    for row in rows:
        islands[row["island"]].append((float(row["x_um"]), float(row["y_um"])))
    island_place = {island: centre(points) for island, points in islands.items()}

    # Find the pins that the cut moves and the cells that it adds
    moves = []
    for name, (master, pins) in cut.items():
        if name not in layout:
            continue
        old_master, old_pins = layout[name]
        if old_master != master:
            fail(f"{name} changed from {old_master} to {master}")
        for pin, net in pins.items():
            if old_pins.get(pin) != net:
                moves.append((name, pin, net))
    added = {name: cell for name, cell in cut.items() if name not in layout}
    removed = [name for name in layout if name not in cut]
    if removed:
        fail(f"the cut removes cells: {removed[:5]}")
    for name, (master, _) in added.items():
        if master not in OUTPUTS:
            fail(f"new cell {name} is a {master}, which no island holds")
    say(f"{len(moves)} pins moved, {len(added)} cells added")

    # Note the pins on each net of the cut
    on_net = defaultdict(list)
    for name, (master, pins) in cut.items():
        for pin, net in pins.items():
            on_net[net].append((name, pin))

    def is_output(name, pin):
        master = cut[name][0]
        return OUTPUTS.get(master) == pin or (master not in OUTPUTS and pin in ("X", "Y", "Q", "L_HI", "L_LO"))

    # Place each new cell in the free island nearest the fixed pins that it joins
    # New cells are taken in order, so that a cell fed by another new cell follows it.
    # Group the nets that carry one signal through buffers only
    driver_of = {}
    load_count = defaultdict(int)
    for name, (master, pins) in cut.items():
        for pin, net in pins.items():
            if is_output(name, pin):
                driver_of[net] = name
            else:
                load_count[net] += 1

    # Follow buffers and inverters back to the net that they copy, counting the inverters
    def root(net):
        depth = 0
        inverted = False
        while net in driver_of and depth < 1000:
            master, pins = cut[driver_of[net]]
            if driver_of[net].startswith("spare_") or not (master.startswith("sg13g2_buf_")
                                                           or master.startswith("sg13g2_inv_")):
                break
            inverted ^= master.startswith("sg13g2_inv_")
            net = pins["A"]
            depth += 1
        return net, depth, inverted

    root_of = {}
    depth_of = {}
    inverted_of = {}
    copies_of = defaultdict(list)
    for net in driver_of:
        if not net.startswith("cut_"):
            root_of[net], depth_of[net], inverted_of[net] = root(net)
            copies_of[root_of[net]].append(net)

    # Choose the copy of a net that a pin at point reads: one of the same sense, or one of the
    # other sense behind a new inverter, whichever is nearer counting each stage as BUFFER_UM
    new_inverters = []

    def nearest_copy(point, net):
        options = []
        for copy in copies_of[root_of[net]]:
            if driver_of.get(copy) not in places or (load_count[copy] >= MOST_LOADS and copy != net):
                continue
            stages = depth_of[copy] + (inverted_of[copy] != inverted_of[net])
            root_penalty = ROOT_UM if depth_of[copy] <= 1 and len(copies_of[root_of[net]]) > 1 else 0
            options.append((distance(point, places[driver_of[copy]]) + BUFFER_UM * stages + root_penalty, copy))
        if not options:
            return net
        best = min(options)[1]
        if best == net:
            return net
        load_count[net] -= 1
        load_count[best] += 1
        if inverted_of[best] == inverted_of[net]:
            return best
        choices = sorted((distance(point, island_place[island]), island)
                         for (island, kind), names in free.items() if kind == "sg13g2_inv_1" and names)
        if not choices:
            fail(f"no free inverter is left to read {best} for {net}")
        inverter = free[(choices[0][1], "sg13g2_inv_1")].pop(0)
        places[inverter] = (float(spares[inverter]["x_um"]), float(spares[inverter]["y_um"]))
        output = f"eco_{inverter}_y"
        new_inverters.append((inverter, best, output))
        cut[inverter] = ("sg13g2_inv_1", {"A": best, "Y": output})
        driver_of[output] = inverter
        load_count[output] = 1
        return output

    # Cells are taken from the cut's output back to its inputs, so that each cell sees where its
    # loads went. A driver of a wide net, such as an input pad, counts only when nothing else does.
    taken = {}
    order = sorted(added, key=lambda name: int(re.sub(r"\D", "", name) or 0), reverse=True)
    for name in order:
        master, pins = added[name]
        points = []
        far = []
        for pin, net in pins.items():
            if net.startswith("1'b"):
                continue
            for other, other_pin in on_net[net]:
                if other == name:
                    continue
                other = taken.get(other, other)
                if other not in places:
                    continue
                if is_output(name, pin):
                    points.append(places[other])
                else:
                    far.append(places[other])
        points = points or far
        if not points:
            fail(f"new cell {name} joins no placed cell")
        target = centre(points)
        choices = sorted((distance(target, island_place[island]), island)
                         for (island, kind), names in free.items() if kind == master and names)
        if not choices:
            fail(f"no free spare {master} is left for {name}")
        island = choices[0][1]
        spare = free[(island, master)].pop(0)
        taken[name] = spare
        places[spare] = (float(spares[spare]["x_um"]), float(spares[spare]["y_um"]))

        # Read each input from the nearest buffered copy of its net that has room for a load
        for pin, net in pins.items():
            if is_output(name, pin) or net.startswith("1'b") or net not in root_of:
                continue
            copy = nearest_copy(places[spare], net)
            if copy != net:
                say(f"{name}/{pin} reads {copy} in place of {net}, {depth_of[net]} stages from their root")
                pins[pin] = copy
        say(f"{name} ({master}) takes {spare}, {choices[0][0]:.0f} um from its pins' centre")

    # Read each moved input from the nearest copy of its net with room for a load
    for number, (name, pin, net) in enumerate(moves):
        if name not in places or is_output(name, pin) or net not in root_of:
            continue
        copy = nearest_copy(places[name], net)
        if copy != net:
            say(f"{name}/{pin} reads {copy} in place of {net}, {depth_of[net]} stages from their root")
            moves[number] = (name, pin, copy)
            cut[name][1][pin] = copy

    # Write the connections: new cells by their spares' names, constants from the island's tie cells
    connections = []
    tie_masters = {"1'b0": "sg13g2_tielo", "1'b1": "sg13g2_tiehi"}
    tie_nets = {}

    def tie_net(value, point):
        master = tie_masters[value]
        best = min((distance(point, (float(row["x_um"]), float(row["y_um"]))), name)
                   for name, row in spares.items() if row["master"] == master)
        tie = best[1]
        net = layout[tie][1].get(OUTPUTS[master])
        if not net:
            net = f"eco_{tie}"
        tie_nets[net] = tie
        return net, tie

    for inverter, source, output in new_inverters:
        connections += [(inverter, "A", source), (inverter, "Y", output)]
        say(f"{inverter} turns {source} into {output}")
    for name, pin, net in moves + [(taken[name], pin, net) for name in order for pin, net in added[name][1].items()]:
        if net.startswith("1'b"):
            net, tie = tie_net(net, places[name])
            connections.append((tie, OUTPUTS[spares[tie]["master"]], net))
        connections.append((name, pin, net))

    # Split nets over the fanout limit with spare buffers near their new loads
    # Loads that the net had before stay on it, and the moved ones are grouped by island.
    loads = defaultdict(list)
    drivers = {}
    for name, (master, pins) in cut.items():
        for pin, net in pins.items():
            if is_output(name, pin):
                drivers[net] = taken.get(name, name)
            else:
                loads[net].append((taken.get(name, name), pin))
    final = {(inst, pin): net for inst, pin, net in connections}

    def take_buffer(point):
        choices = sorted((distance(point, island_place[other]), other)
                         for (other, kind), names in free.items() if kind == "sg13g2_buf_2" and names)
        if not choices:
            fail("no free buffer is left")
        buffer = free[(choices[0][1], "sg13g2_buf_2")].pop(0)
        places[buffer] = (float(spares[buffer]["x_um"]), float(spares[buffer]["y_um"]))
        return buffer

    for net in sorted({net for _, _, net in connections}):
        if net in tie_nets or net not in drivers or len(loads.get(net, [])) <= MOST_LOADS:
            continue
        moved = [(inst, pin) for inst, pin in loads[net] if final.get((inst, pin)) == net]
        kept = len(loads[net]) - len(moved)
        groups = defaultdict(list)
        for inst, pin in moved:
            point = places[inst]
            island = min(island_place, key=lambda island: distance(point, island_place[island]))
            groups[island].append((inst, pin))
        parts = [(island, group[start:start + MOST_LOADS]) for island, group in sorted(groups.items())
                 for start in range(0, len(group), MOST_LOADS)]
        if kept + len(parts) > MOST_LOADS:
            fail(f"net {net} keeps {kept} loads and needs {len(parts)} buffers for its {len(moved)} new ones")
        # A spare gate drives its branches through a buffer of its own island, and a branch more
        # than REPEAT_UM from that buffer through one more buffer halfway
        source = net
        driver = drivers[net]
        if driver in spares and spares[driver]["master"] not in ("sg13g2_buf_2", "sg13g2_sdfrbpq_1"):
            head = take_buffer(places[driver])
            source = f"eco_{net}_head"
            connections += [(head, "A", net), (head, "X", source)]
            say(f"net {net}: {head} drives its branches from {driver}")
            driver = head
        for number, (island, part) in enumerate(parts):
            buffer = take_buffer(centre([places[inst] for inst, _ in part]))
            branch = f"eco_{net}_{number}"
            feed = source
            if distance(places[driver], places[buffer]) > REPEAT_UM:
                middle = take_buffer(centre([places[driver], places[buffer]]))
                feed = f"eco_{net}_{number}_middle"
                connections += [(middle, "A", source), (middle, "X", feed)]
                say(f"net {net}: {middle} repeats the branch to {buffer}")
            connections += [(buffer, "A", feed), (buffer, "X", branch)]
            for inst, pin in part:
                connections.append((inst, pin, branch))
            say(f"net {net}: {buffer} drives {len(part)} of its new loads near island {island}")

    # Keep the last connection of each pin
    ordered = {}
    for inst, pin, net in connections:
        ordered[(inst, pin)] = net
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = [f"{{{inst}}} {pin} {{{net}}}" for (inst, pin), net in ordered.items()]
    (out / "connections.txt").write_text("\n".join(lines) + "\n")
    used = sorted({inst for inst, _ in ordered if inst in spares})
    (out / "spares_used.txt").write_text("\n".join(used) + "\n")
    say(f"{len(ordered)} pin connections, {len(used)} spare cells used, written to {out}")


if __name__ == "__main__":
    main()
