"""ECO cut and patch from two netlists."""

import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1
WEIGHTS = (0, 1, -1, 3, -3, 5, -5)


# Read the cells' pins and functions
# Cells of the views given as fixed (pads, SRAMs) are taken as boundaries whatever their function.
def read_liberty(paths, fixed=False):
    cells = {}
    for path in paths:
        cell = pin = None
        bus = None
        for line in Path(path).read_text(errors="replace").splitlines():
            line = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = cells.setdefault(match.group(1), {"pins": {}, "functions": {}, "boundary": fixed})
                pin = bus = None
                continue
            if cell is None:
                continue
            match = re.match(r'bus\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                bus = match.group(1)
                pin = bus
                continue
            match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r'(ff|latch|ff_bank|latch_bank|statetable)\s*\(', line) or \
                    line.startswith("clock_gating_integrated_cell"):
                cell["boundary"] = True
                continue
            match = re.match(r'direction\s*:\s*"?(\w+)"?', line)
            if match and pin is not None:
                cell["pins"][re.sub(r"\[.*", "", pin)] = match.group(1)
                continue
            match = re.match(r'function\s*:\s*"([^"]*)"', line)
            if match and pin is not None:
                cell["functions"][pin] = match.group(1)
    return cells


# Turn a Liberty function into Python code on pattern words
COMPILED = {}


def compiled_function(function):
    if function not in COMPILED:
        COMPILED[function] = compile(python_expression(function), function, "eval")
    return COMPILED[function]


def python_expression(function):
    text = function.replace("*", "&").replace("+", "|").replace("!", "~")
    text = re.sub(r"\b0\b", "0", text)
    text = re.sub(r"\b1\b", "MASK", text)
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) == "MASK" else f"v['{m.group(1)}']", text)


# Read a flat netlist: instances with their pins and nets
def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", body, re.M | re.S):
        master, name, pins = match.groups()
        name = name.lstrip("\\")
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", pins, re.S):
            value = value.strip()
            if value.startswith("{"):
                nets = [net.strip().lstrip("\\") for net in value.strip("{} ").split(",")]
                for bit, net in enumerate(reversed(nets)):
                    connections[f"{pin}[{bit}]"] = net
            elif value:
                connections[pin] = value.lstrip("\\").strip()
        instances[name] = (master, connections)
    return instances


class Netlist:
    def __init__(self, path, cells):
        self.instances = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.instances.items():
            if master not in cells:
                sys.exit(f"eco_cut: {path}: no view of {master} ({name})")
            pins = cells[master]["pins"]
            for pin, net in connections.items():
                direction = pins.get(re.sub(r"\[.*", "", pin))
                if direction is None:
                    sys.exit(f"eco_cut: {path}: {master} has no pin {pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.cells = cells

    def combinational(self, name):
        master = self.instances[name][0]
        return not self.cells[master]["boundary"] and bool(self.cells[master]["functions"]) \
            and all(self.cells[master]["pins"][pin] != "inout" for pin in self.cells[master]["pins"])

    # Name each leaf net by the boundary pin that drives it
    def leaf_key(self, net):
        if net not in self.driver:
            return ("port", net)
        name, pin = self.driver[net]
        return (name, pin)

    # Evaluate every combinational net on the leaves' patterns
    def simulate(self, leaf_values):
        values = {}
        order = []
        state = {}

        def visit(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                driver = self.driver.get(current)
                if driver is None or not self.combinational(driver[0]):
                    values[current] = leaf_values(self.leaf_key(current))
                    stack.pop()
                    continue
                name = driver[0]
                master, connections = self.instances[name]
                inputs = [n for p, n in connections.items() if self.cells[master]["pins"][p] == "input"]
                pending = [n for n in inputs if n not in values]
                if pending:
                    if state.get(current) == "open":
                        sys.exit(f"eco_cut: combinational loop through {name}")
                    state[current] = "open"
                    stack.extend(pending)
                    continue
                v = {p: values[n] for p, n in connections.items() if self.cells[master]["pins"][p] == "input"}
                for pin, function in self.cells[master]["functions"].items():
                    out = connections.get(pin)
                    if out is not None:
                        values[out] = eval(compiled_function(function), {"MASK": MASK}, {"v": v}) & MASK
                order.append(name)
                stack.pop()

        return values, visit

    # Input pins of boundary cells, each with its net
    def compare_points(self):
        points = {}
        for name, (master, connections) in self.instances.items():
            if self.combinational(name):
                continue
            for pin, net in connections.items():
                if self.cells[master]["pins"][re.sub(r"\[.*", "", pin)] == "input":
                    points[(name, pin)] = net
        return points

    # Combinational cells behind a net, up to the leaves
    def cone(self, nets):
        cells = []
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            driver = self.driver.get(net)
            if driver is None or not self.combinational(driver[0]) or driver[0] in seen:
                continue
            seen.add(driver[0])
            cells.append(driver[0])
            master, connections = self.instances[driver[0]]
            stack.extend(n for p, n in connections.items() if self.cells[master]["pins"][p] == "input")
        return cells


def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--fixed", nargs="+", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--layout-netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    cells = read_liberty(args.liberty)
    cells.update(read_liberty(args.fixed, fixed=True))
    print(f"eco_cut: {len(cells)} cell views read")
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    print(f"eco_cut: {len(old.instances)} cells in {args.old}, {len(new.instances)} in {args.new}")

    # Match the boundary cells of both netlists by name
    old_boundary = {register_name(n) for n in old.instances if not old.combinational(n)}
    new_boundary = {register_name(n) for n in new.instances if not new.combinational(n)}
    if old_boundary != new_boundary:
        only_old = sorted(old_boundary - new_boundary)[:10]
        only_new = sorted(new_boundary - old_boundary)[:10]
        sys.exit(f"eco_cut: registers, macros or pads differ: only in old {only_old}, only in new {only_new}")
    print(f"eco_cut: {len(new_boundary)} registers, clock gates, macros and pads in both netlists")

    # Find the boundary pins whose function changed
    # Each pass drives the leaves of both netlists with the same random patterns. The later passes
    # weight the leaves towards 1 or 0, so that wide conditions and the upper bits of counters
    # also see both values. Simulation only finds a cut, and the proof of the final netlist
    # against the new one shows it complete.
    old_points = {(register_name(n), p): net for (n, p), net in old.compare_points().items()}
    new_points = new.compare_points()
    for (name, pin) in new_points:
        if (register_name(name), pin) not in old_points:
            sys.exit(f"eco_cut: {name}/{pin} has no counterpart in the old netlist")
    changed = {}
    for weight in WEIGHTS:
        generator = random.Random(weight)
        leaf_patterns = {}

        def leaf_values(key):
            key = (register_name(key[0]), key[1])
            if key not in leaf_patterns:
                word = generator.getrandbits(PATTERNS)
                for _ in range(weight):
                    word |= generator.getrandbits(PATTERNS)
                for _ in range(-weight):
                    word &= generator.getrandbits(PATTERNS)
                leaf_patterns[key] = word
            return leaf_patterns[key]

        old_values, old_visit = old.simulate(leaf_values)
        new_values, new_visit = new.simulate(leaf_values)
        found = 0
        for (name, pin), net in sorted(new_points.items()):
            if (name, pin) in changed:
                continue
            old_net = old_points[(register_name(name), pin)]
            old_visit(old_net)
            new_visit(net)
            if old_values[old_net] != new_values[net]:
                changed[(name, pin)] = net
                found += 1
        print(f"eco_cut: weight {weight:+d}: {len(new_points)} boundary input pins on {PATTERNS} "
              f"patterns, {found} more changed")
    cut = [(name, pin, net) for (name, pin), net in sorted(changed.items())]
    if not cut:
        sys.exit("eco_cut: no boundary pin changed, so there is nothing to patch")

    # Copy the cut's cones from the new netlist
    cone = new.cone([net for _, _, net in cut])
    layout_name = {register_name(name): name for name in old.instances if not old.combinational(name)}

    # Reuse the old netlist's gates where the copy would repeat them
    # A cone gate whose master and inputs equal those of a gate of the old netlist is not copied:
    # its loads go to that gate's output, which the layout still holds. Without this the copy
    # repeats, for instance, the core reset's test-mode multiplexer, and its long new wire on the
    # synchronizer's output delayed every reset pin behind it.
    def old_key(net):
        driver = old.driver.get(net)
        if driver is None or not old.combinational(driver[0]):
            name, pin = old.leaf_key(net)
            return ("leaf", register_name(name), pin)
        return ("net", net)

    # Only gates that the layout still holds with the same function can be reused, since the
    # flow's repairs resize some gates and take out some buffers and inverters.
    layout_masters = {}
    for line in Path(args.layout).read_text().splitlines():
        match = re.match(r"\s+- (\S+) (\w+)", line)
        if match:
            layout_masters[match.group(1).replace("\\", "")] = match.group(2)

    def same_function(first, second):
        return second in cells and cells[first]["functions"] == cells[second]["functions"]

    # The flow's repairs also move loads between equal buffers and inverters, so a gate of the
    # same name can compute another function in the layout. A gate is reused only where its output
    # in the layout's netlist equals its output in the old netlist on every pattern.
    layout = Netlist(args.layout_netlist, cells)
    candidates = [name for name in old.instances
                  if old.combinational(name) and same_function(old.instances[name][0], layout_masters.get(name, ""))
                  and name in layout.instances]
    kept = set(candidates)
    for weight in WEIGHTS:
        generator = random.Random(1000 + weight)
        leaf_patterns = {}

        def layout_leaf(key):
            key = (register_name(key[0]), key[1])
            if key not in leaf_patterns:
                word = generator.getrandbits(PATTERNS)
                for _ in range(weight):
                    word |= generator.getrandbits(PATTERNS)
                for _ in range(-weight):
                    word &= generator.getrandbits(PATTERNS)
                leaf_patterns[key] = word
            return leaf_patterns[key]

        old_values, old_visit = old.simulate(layout_leaf)
        layout_values, layout_visit = layout.simulate(layout_leaf)
        for name in list(kept):
            for pin, net in old.instances[name][1].items():
                if old.cells[old.instances[name][0]]["pins"][pin] != "output":
                    continue
                layout_net = layout.instances[name][1].get(pin)
                old_visit(net)
                if layout_net is None:
                    kept.discard(name)
                    continue
                layout_visit(layout_net)
                if old_values[net] != layout_values[layout_net]:
                    kept.discard(name)
    print(f"eco_cut: {len(kept)} of {len(candidates)} gates of the old netlist compute the same "
          f"function in the layout")

    old_gates = {}
    for name, (master, connections) in old.instances.items():
        if name in kept:
            inputs = tuple(sorted((pin, old_key(net)) for pin, net in connections.items()
                                  if old.cells[master]["pins"][pin] == "input"))
            outputs = [(pin, net) for pin, net in connections.items() if old.cells[master]["pins"][pin] == "output"]
            old_gates.setdefault((master, inputs), (name, outputs))

    # Sources in the layout: a pin of an old cell, or a new net
    source = {}

    def new_key(net):
        if net in source:
            kind, instance, pin, old_net = source[net]
            return ("leaf", register_name(instance), pin) if kind == "boundary" else ("net", old_net)
        name, pin = new.leaf_key(net)
        return ("leaf", register_name(name), pin)

    def boundary_source(net):
        leaf_name, leaf_pin = new.leaf_key(net)
        if leaf_name == "port":
            sys.exit(f"eco_cut: the cone reaches {net}, which has no driver")
        instance = layout_name[register_name(leaf_name)]
        return ("boundary", instance, leaf_pin, old.instances[instance][1].get(leaf_pin))

    order = []
    placed = set()

    def visit(name):
        stack = [(name, False)]
        while stack:
            current, done = stack.pop()
            if done:
                if current not in placed:
                    placed.add(current)
                    order.append(current)
                continue
            if current in placed:
                continue
            stack.append((current, True))
            master, connections = new.instances[current]
            for pin, net in connections.items():
                driver = new.driver.get(net)
                if new.cells[master]["pins"][pin] == "input" and driver is not None and driver[0] in cone:
                    stack.append((driver[0], False))

    for name in sorted(cone):
        visit(name)

    copied = []
    reused_gates = set()
    for name in order:
        master, connections = new.instances[name]
        inputs = [(pin, net) for pin, net in connections.items() if new.cells[master]["pins"][pin] == "input"]
        outputs = [(pin, net) for pin, net in connections.items() if new.cells[master]["pins"][pin] == "output"]
        for pin, net in inputs:
            driver = new.driver.get(net)
            if net not in source and (driver is None or driver[0] not in cone):
                source[net] = boundary_source(net)
        key = (master, tuple(sorted((pin, new_key(net)) for pin, net in inputs)))
        match = old_gates.get(key)
        if match is not None and len(match[1]) == len(outputs):
            old_name, old_outputs = match
            old_pins = dict(old_outputs)
            for pin, net in outputs:
                source[net] = ("gate", old_name, pin, old_pins[pin])
            reused_gates.add(old_name)
            continue
        copied.append(name)
        for pin, net in outputs:
            source[net] = ("new", f"eco_net_{len(copied)}_{pin}", pin, None)

    # Write the patch for the layout
    def source_text(net):
        kind, instance, pin, _ = source[net]
        return f"new {instance}" if kind == "new" else f"leaf {{{instance}}} {pin}"

    lines = []
    for index, name in enumerate(copied):
        master, connections = new.instances[name]
        pins = [f"{pin} {source_text(net)}" for pin, net in connections.items()]
        lines.append(f"cell eco_cell_{index} {master} {' '.join(pins)}")
    for name, pin, net in cut:
        if net not in source:
            source[net] = boundary_source(net)
        lines.append(f"cut {{{layout_name[register_name(name)]}}} {pin} {source_text(net)}")
    cone_nets = {net for net, entry in source.items() if entry[0] == "new"}
    gaining = {entry[3] for entry in source.values() if entry[0] != "new"}
    logic = sorted(name for name, cell in cells.items() if not cell["boundary"] and cell["functions"])
    lines.append(f"combinational {' '.join(logic)}")
    (out / "patch.txt").write_text("\n".join(lines) + "\n")

    # Estimate what the old netlist loses
    # Gates that fed only the cut lose every load and are removed, and the nets ahead of them lose
    # a load. The layout has buffers and repairs that the old netlist lacks, so this is an estimate.
    cut_pins = {(register_name(name), pin) for name, pin, _ in cut}
    old_cut_nets = {old_points[key] for key in cut_pins}
    removed = set()
    losing = set(old_cut_nets)
    stack = list(old_cut_nets)
    while stack:
        net = stack.pop()
        driver = old.driver.get(net)
        if driver is None or not old.combinational(driver[0]) or driver[0] in removed:
            continue
        live = [load for load in old.loads[net]
                if load[0] not in removed and (register_name(load[0]), load[1]) not in cut_pins]
        if driver[0] in reused_gates:
            live.append(driver)
        if live:
            continue
        removed.add(driver[0])
        master, connections = old.instances[driver[0]]
        for pin, input_net in connections.items():
            if old.cells[master]["pins"][pin] == "input":
                losing.add(input_net)
                stack.append(input_net)
    losing_live = {net for net in losing if old.driver.get(net) is None or old.driver[net][0] not in removed}

    # Report the cut and the estimate
    report = [f"cut pins {len(cut)}"]
    report += [f"  {name}/{pin}" for name, pin, _ in cut]
    report += [f"cone cells {len(cone)}, of which {len(reused_gates)} equal a gate of the old netlist",
               f"cells added {len(copied)}", f"nets added {len(cone_nets)}",
               f"existing nets that gain a load {len(gaining)}",
               f"cells removed {len(removed)}",
               f"nets that lose a load {len(losing_live)}",
               f"nets touched {len(cone_nets) + len(gaining | losing_live)}"]
    (out / "cut.txt").write_text("\n".join(report) + "\n")
    print("\n".join(f"eco_cut: {line}" for line in report))


if __name__ == "__main__":
    main()
