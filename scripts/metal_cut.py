"""Cut for a metal-only fix."""

import argparse
import hashlib
import random
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

SEGMENT = 512
SEGMENTS = 56
WEIGHTS = (0, 1, -1, 3, -3, 5, -5)
BITS = SEGMENT * SEGMENTS
MASK = (1 << BITS) - 1
WORDS = BITS // 64
START = time.time()
VERBOSE = False

# Spare flip-flops that stand for new registers of the patched netlist
CLAIMED = set()

# Spare types of an island, with the count that one island holds
SPARES = {
    "inv": ("sg13g2_inv_1", 2),
    "nand2": ("sg13g2_nand2_1", 1),
    "nor2": ("sg13g2_nor2_1", 1),
    "a21oi": ("sg13g2_a21oi_1", 1),
    "o21ai": ("sg13g2_o21ai_1", 1),
    "mux2": ("sg13g2_mux2_1", 1),
    "xor2": ("sg13g2_xor2_1", 1),
    "buf": ("sg13g2_buf_2", 1),
    "tielo": ("sg13g2_tielo", 3),
    "tiehi": ("sg13g2_tiehi", 1),
}

# Other cells written in spare types, by function name (the master without kit prefix and drive)
TEMPLATES = {
    "buf": "A",
    "dlygate4sd1": "A",
    "dlygate4sd2": "A",
    "dlygate4sd3": "A",
    "inv": "inv(A)",
    "nand2": "nand2(A,B)",
    "nor2": "nor2(A,B)",
    "xor2": "xor2(A,B)",
    "a21oi": "a21oi(A1,A2,B1)",
    "o21ai": "o21ai(A1,A2,B1)",
    "mux2": "mux2(A0,A1,S)",
    "and2": "inv(nand2(A,B))",
    "or2": "inv(nor2(A,B))",
    "xnor2": "inv(xor2(A,B))",
    "nand2b": "nand2(inv(A_N),B)",
    "nor2b": "nor2(A,inv(B_N))",
    "a21o": "inv(a21oi(A1,A2,B1))",
    "nand3": "nand2(inv(nand2(A,B)),C)",
    "nor3": "nor2(inv(nor2(A,B)),C)",
    "and3": "nor2(nand2(A,B),inv(C))",
    "or3": "nand2(nor2(A,B),inv(C))",
    "nand3b": "inv(nor2(A_N,nand2(B,C)))",
    "nand4": "inv(nor2(nand2(A,B),nand2(C,D)))",
    "nor4": "inv(nand2(nor2(A,B),nor2(C,D)))",
    "and4": "nor2(nand2(A,B),nand2(C,D))",
    "or4": "nand2(nor2(A,B),nor2(C,D))",
    "a22oi": "a21oi(A1,A2,inv(nand2(B1,B2)))",
    "a221oi": "a21oi(A1,A2,inv(a21oi(B1,B2,C1)))",
    "mux4": "mux2(mux2(A0,A1,S0),mux2(A2,A3,S0),S1)",
}


def say(text):
    print(f"metal_cut: {text}", flush=True)


def fail(text):
    print(f"metal_cut: FAIL: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def elapsed():
    return f"{time.time() - START:.1f} s"


# Read the cells' pins and functions
# Cells of the views given as fixed (pads, SRAMs) are boundaries whatever their function.
def read_liberty(paths, fixed=False):
    cells = {}
    for path in paths:
        cell = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            line = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = cells.setdefault(match[1], {"pins": {}, "functions": {}, "boundary": fixed,
                                                   "clocks": set(), "buses": set()})
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'bus\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match[1]
                cell["buses"].add(pin)
                continue
            match = re.match(r'pin\s*\(\s*"?([\w\[\]:]+)"?\s*\)', line)
            if match:
                pin = match[1]
                continue
            if re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line) or \
                    line.startswith(("clock_gating_integrated_cell", "three_state")):
                cell["boundary"] = True
                continue
            base = re.sub(r"\[.*", "", pin) if pin else None
            match = re.match(r'direction\s*:\s*"?(\w+)"?', line)
            if match and pin is not None:
                cell["pins"][base] = match[1]
                continue
            if re.match(r'clock\s*:\s*"?true"?', line) and pin is not None:
                cell["clocks"].add(base)
                continue
            match = re.match(r'function\s*:\s*"([^"]*)"', line)
            if match and pin is not None:
                cell["functions"][pin] = match[1]
    for cell in cells.values():
        cell["combinational"] = not cell["boundary"] and bool(cell["functions"]) and \
            all(direction != "inout" for direction in cell["pins"].values())
        cell["inputs"] = sorted(pin for pin, direction in cell["pins"].items() if direction == "input")
        cell["evaluate"] = {}
        if cell["combinational"]:
            for pin, function in cell["functions"].items():
                cell["evaluate"][pin] = compile_function(function, cell["inputs"])
    return cells


# Turn a Liberty function into a function of pattern words
def compile_function(function, inputs):
    text = function.replace("*", "&").replace("+", "|").replace("!", "~")
    text = re.sub(r"\b1\b", "M", text)

    def name(match):
        if match[1] == "M":
            return "M"
        if match[1] not in inputs:
            fail(f"function {function} reads {match[1]}, which is not an input")
        return f"v_{match[1]}"

    text = re.sub(r"\b([A-Za-z_]\w*)\b", name, text)
    arguments = "".join(f", v_{pin}" for pin in inputs)
    return eval(f"lambda M{arguments}: ({text}) & M")


# Tokens of a flat structural netlist
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=\#])
  | (?P<bad>.)
""", re.X | re.S)

PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.text = Path(path).read_text()
        self.net_id = {}
        self.net_names = []
        self.net_text = []
        self.vectors = {}
        self.ports = {}
        self.instances = []
        self.modified = set()
        self.new_nets = []
        self.parse()
        self.index()

    # Report a line that the reader does not take
    def unparsed(self, position, what):
        line = self.text.count("\n", 0, position) + 1
        shown = self.text.splitlines()[line - 1].strip()[:100] if line <= self.text.count("\n") + 1 else ""
        fail(f"{self.path}:{line}: unparsed line ({what}): {shown}")

    def net(self, name, text=None):
        if name not in self.net_id:
            self.net_id[name] = len(self.net_names)
            self.net_names.append(name)
            self.net_text.append(text or name)
        return self.net_id[name]

    # Read the module: declarations, instances and plain assignments
    def parse(self):
        tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "bad":
                self.unparsed(match.start(), f"character {match[0]!r}")
            tokens.append((kind, match[0], match.start()))
        tokens.append(("end", "end of file", len(self.text)))
        position = 0
        modules = 0
        self.first_instance = None
        self.end_position = None

        def expect(value):
            nonlocal position
            if position >= len(tokens) or tokens[position][1] != value:
                where = tokens[min(position, len(tokens) - 1)][2]
                self.unparsed(where, f"expected {value!r}")
            position += 1

        def number():
            nonlocal position
            kind, value, where = tokens[position]
            if kind != "number" or "'" in value:
                self.unparsed(where, "expected an index")
            position += 1
            return int(value)

        def range_or_none():
            nonlocal position
            if tokens[position][1] != "[":
                return None
            position += 1
            msb = number()
            expect(":")
            lsb = number()
            expect("]")
            return msb, lsb

        def bits_of(msb, lsb):
            step = -1 if msb >= lsb else 1
            return list(range(msb, lsb + step, step))

        # One reference: a net, a bit, a part or a constant, as bits from the most significant
        def reference():
            nonlocal position
            kind, value, where = tokens[position]
            position += 1
            if kind == "number":
                match = re.match(r"(\d+)'([bBhHdDoO])([0-9a-fA-F_]+)$", value)
                if not match:
                    self.unparsed(where, f"constant {value}")
                width = int(match[1])
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[match[2].lower()]
                number_value = int(match[3].replace("_", ""), base)
                return [self.net(f"1'b{(number_value >> bit) & 1}") for bit in reversed(range(width))]
            if kind == "escaped":
                name = value[1:]
                text = value + " "
            elif kind == "ident":
                name = value
                text = value
            else:
                self.unparsed(where, f"unexpected {value!r}")
            if tokens[position][1] == "[":
                position += 1
                first = number()
                second = first
                if tokens[position][1] == ":":
                    position += 1
                    second = number()
                expect("]")
                return [self.net(f"{name}[{bit}]", f"{value}[{bit}]" if kind == "ident" else f"{value} [{bit}]")
                        for bit in bits_of(first, second)]
            if name in self.vectors:
                msb, lsb = self.vectors[name]
                return [self.net(f"{name}[{bit}]", f"{name}[{bit}]") for bit in bits_of(msb, lsb)]
            return [self.net(name, text)]

        def expression():
            nonlocal position
            if tokens[position][1] == ")":
                return "empty", []
            if tokens[position][1] == "{":
                position += 1
                bits = []
                while True:
                    bits += reference()
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    expect("}")
                    return "concat", bits
            return "single", reference()

        while position < len(tokens) - 1:
            kind, value, where = tokens[position]
            if value == "module":
                modules += 1
                if modules > 1:
                    self.unparsed(where, "a second module; the netlist must be flat")
                while tokens[position][1] != ";":
                    if tokens[position][0] == "end":
                        self.unparsed(where, "a module header without its end")
                    if tokens[position][1] in ("input", "output", "inout"):
                        self.unparsed(tokens[position][2], "ports declared in the module header")
                    position += 1
                position += 1
            elif value in ("input", "output", "inout", "wire"):
                position += 1
                declared = range_or_none()
                while True:
                    kind_name, name, name_where = tokens[position]
                    if kind_name not in ("ident", "escaped"):
                        self.unparsed(name_where, "expected a name")
                    name = name[1:] if kind_name == "escaped" else name
                    position += 1
                    if declared:
                        self.vectors[name] = declared
                    bits = [f"{name}[{bit}]" for bit in bits_of(*declared)] if declared else [name]
                    for bit in bits:
                        text = bit if declared or kind_name == "ident" else f"\\{name} "
                        self.net(bit, text)
                        if value != "wire":
                            self.ports[bit] = value
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif value == "assign":
                position += 1
                left = reference()
                expect("=")
                right = reference()
                expect(";")
                if len(left) != len(right):
                    self.unparsed(where, "assignment of unequal widths")
                for target, source in zip(left, right):
                    self.instances.append({"master": "=assign", "name": f"assign_{len(self.instances)}",
                                           "pins": {"A": source, "X": target}, "order": [], "span": None})
            elif value == "endmodule":
                self.end_position = where
                position += 1
            elif kind == "ident":
                master = value
                start = where
                position += 1
                kind_name, name, name_where = tokens[position]
                if kind_name not in ("ident", "escaped"):
                    self.unparsed(name_where, "expected an instance name")
                name = name[1:] if kind_name == "escaped" else name
                position += 1
                expect("(")
                pins = {}
                order = []
                if master not in self.cells:
                    fail(f"{self.path}: no view of {master} ({name})")
                view = self.cells[master]
                while tokens[position][1] != ")":
                    expect(".")
                    pin_kind, pin, pin_where = tokens[position]
                    if pin_kind != "ident":
                        self.unparsed(pin_where, "expected a pin name")
                    position += 1
                    expect("(")
                    _, bits = expression()
                    expect(")")
                    if pin not in view["pins"]:
                        fail(f"{self.path}: {master} has no pin {pin} ({name})")
                    if pin in view["buses"]:
                        for bit, net in enumerate(reversed(bits)):
                            pins[f"{pin}[{bit}]"] = net
                        order.append((pin, len(bits)))
                    elif len(bits) == 1:
                        pins[pin] = bits[0]
                        order.append((pin, None))
                    elif bits:
                        self.unparsed(pin_where, f"{len(bits)} bits on the single pin {pin}")
                    if tokens[position][1] == ",":
                        position += 1
                expect(")")
                expect(";")
                if self.first_instance is None:
                    self.first_instance = start
                self.instances.append({"master": master, "name": name, "pins": pins, "order": order,
                                       "span": (start, tokens[position - 1][2] + 1)})
            else:
                self.unparsed(where, f"unexpected {value!r}")
        if modules != 1 or self.end_position is None:
            fail(f"{self.path}: expected one module with its endmodule")

    def direction(self, cell, pin):
        if cell["master"] == "=assign":
            return "output" if pin == "X" else "input"
        return self.cells[cell["master"]]["pins"][re.sub(r"\[.*", "", pin)]

    def is_combinational(self, index):
        master = self.instances[index]["master"]
        return master == "=assign" or self.cells[master]["combinational"]

    # Drivers, loads, order of evaluation and the clock nets
    def index(self):
        self.driver = [None] * len(self.net_names)
        self.loads = [[] for _ in self.net_names]
        for index, cell in enumerate(self.instances):
            for pin, net in cell["pins"].items():
                if self.direction(cell, pin) == "output":
                    if self.driver[net] is not None:
                        other = self.instances[self.driver[net][0]]["name"]
                        fail(f"{self.path}: net {self.net_names[net]} has two drivers, {other} and {cell['name']}")
                    self.driver[net] = (index, pin)
                else:
                    self.loads[net].append((index, pin))
        for name in ("1'b0", "1'b1"):
            if name in self.net_id and self.driver[self.net_id[name]] is not None:
                fail(f"{self.path}: constant {name} is driven")

        self.supports = {}

        # Evaluate the gates in order, leaves first
        self.gates = []
        waiting = {}
        ready = []
        for index, cell in enumerate(self.instances):
            if not self.is_combinational(index):
                continue
            count = 0
            for pin, net in cell["pins"].items():
                if self.direction(cell, pin) == "input":
                    driver = self.driver[net]
                    if driver is not None and self.is_combinational(driver[0]):
                        count += 1
            waiting[index] = count
            if count == 0:
                ready.append(index)
        self.order = {}
        while ready:
            index = ready.pop()
            self.order[index] = len(self.gates)
            cell = self.instances[index]
            if cell["master"] == "=assign":
                inputs = [cell["pins"]["A"]]
                outputs = [(cell["pins"]["X"], lambda M, v_A: v_A)]
            else:
                view = self.cells[cell["master"]]
                missing = [pin for pin in view["inputs"] if pin not in cell["pins"]]
                if missing:
                    fail(f"{self.path}: {cell['name']} ({cell['master']}) leaves input {missing[0]} open")
                inputs = [cell["pins"][pin] for pin in view["inputs"]]
                outputs = [(cell["pins"][pin], function) for pin, function in view["evaluate"].items()
                           if pin in cell["pins"]]
            self.gates.append((index, inputs, outputs))
            for net, _ in outputs:
                for load, pin in self.loads[net]:
                    if load in waiting and self.direction(self.instances[load], pin) == "input":
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
        if len(self.gates) != len(waiting):
            stuck = [self.instances[i]["name"] for i, count in waiting.items() if count and i not in self.order]
            fail(f"{self.path}: combinational loop through {len(stuck)} gates, such as {stuck[:3]}")

        # Mark the clock nets back from every clock pin through gates and clock gates
        self.clock_nets = set()
        stack = []
        for index, cell in enumerate(self.instances):
            if cell["master"] == "=assign":
                continue
            clocks = self.cells[cell["master"]]["clocks"]
            stack += [net for pin, net in cell["pins"].items() if re.sub(r"\[.*", "", pin) in clocks]
        while stack:
            net = stack.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            driver = self.driver[net]
            if driver is None:
                continue
            cell = self.instances[driver[0]]
            if self.is_combinational(driver[0]):
                stack += [n for p, n in cell["pins"].items() if self.direction(cell, p) == "input"]
            elif cell["master"] != "=assign":
                clocks = self.cells[cell["master"]]["clocks"]
                stack += [n for p, n in cell["pins"].items() if re.sub(r"\[.*", "", p) in clocks]

    # Leaves behind a net, or None beyond a size
    def support(self, net, limit=5000):
        if net in self.supports:
            return self.supports[net]
        leaves = set()
        seen = set()
        stack = [net]
        result = None
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > limit:
                break
            driver = self.driver[current]
            if driver is None or not self.is_combinational(driver[0]):
                if self.net_names[current] not in ("1'b0", "1'b1"):
                    leaves.add(self.leaf_key(current))
                continue
            cell = self.instances[driver[0]]
            stack += [n for p, n in cell["pins"].items() if self.direction(cell, p) == "input"]
        else:
            result = frozenset(leaves)
        self.supports[net] = result
        return result

    # Name each leaf by the boundary pin that drives it
    def leaf_key(self, net):
        driver = self.driver[net]
        if driver is None:
            return ("port", self.net_names[net])
        return (register_name(self.instances[driver[0]]["name"]), driver[1])

    def leaf_nets(self):
        leaves = []
        for net in range(len(self.net_names)):
            driver = self.driver[net]
            if driver is None or not self.is_combinational(driver[0]):
                leaves.append(net)
        return leaves

    # Evaluate every net on the leaves' patterns
    def simulate(self, leaves):
        values = [0] * len(self.net_names)
        for net in self.leaf_nets():
            values[net] = leaves(self.leaf_key(net))
        for _, inputs, outputs in self.gates:
            arguments = [values[net] for net in inputs]
            for net, function in outputs:
                values[net] = function(MASK, *arguments)
        return values

    # Input pins of boundary cells, by register name and pin
    def compare_points(self):
        points = {}
        for index, cell in enumerate(self.instances):
            if self.is_combinational(index) or cell["master"] == "=assign":
                continue
            for pin, net in cell["pins"].items():
                if self.direction(cell, pin) == "input":
                    key = (register_name(cell["name"]), pin)
                    if key in points:
                        fail(f"{self.path}: two cells named {key[0]}")
                    points[key] = (index, pin)
        return points

    # Add a cell and its output net, or move a pin to another net
    def add_cell(self, master, name, pins):
        self.instances.append({"master": master, "name": name, "pins": dict(pins),
                               "order": [(pin, None) for pin in pins], "span": None})
        return len(self.instances) - 1

    def add_net(self, name):
        if name in self.net_id:
            fail(f"net {name} exists already")
        self.new_nets.append(name)
        return self.net(name)

    def move(self, index, pin, net):
        self.instances[index]["pins"][pin] = net
        self.modified.add(index)

    # Write the netlist back, with moved pins, new nets and new cells
    def instance_text(self, cell):
        connections = []
        for pin, width in cell["order"]:
            if width is None:
                connections.append(f".{pin}({self.net_text[cell['pins'][pin]]})")
            else:
                bits = [self.net_text[cell["pins"][f"{pin}[{bit}]"]] for bit in reversed(range(width))]
                connections.append(f".{pin}({{{', '.join(bits)}}})")
        name = cell["name"] if PLAIN.match(cell["name"]) else f"\\{cell['name']} "
        separator = ",\n    "
        return f"{cell['master']} {name} ({separator.join(connections)});"

    def write(self, path):
        edits = []
        for index in sorted(self.modified):
            cell = self.instances[index]
            if cell["span"] is None:
                continue
            edits.append((cell["span"][0], cell["span"][1], self.instance_text(cell)))
        wires = "".join(f"wire {name};\n " for name in self.new_nets)
        edits.append((self.first_instance, self.first_instance, wires))
        added = "".join(" " + self.instance_text(cell) + "\n" for cell in self.instances
                        if cell["span"] is None and cell["master"] != "=assign")
        edits.append((self.end_position, self.end_position, added))
        text = self.text
        for start, end, replacement in sorted(edits, key=lambda edit: edit[0], reverse=True):
            text = text[:start] + replacement + text[end:]
        Path(path).write_text(text)


# Random patterns for a leaf, the same for a leaf of either netlist
# A positive weight ORs that many more words into a segment and a negative one ANDs them, so that
# wide conditions and the upper bits of counters also see both values. The first half of the
# segments gives every leaf the same weight. In the second half each leaf draws a weight for each
# segment, or, with a focus, each pattern starts from one of the given patterns of an earlier set
# (those in which a compare point differed) and redraws some of its leaves. A change that shows at
# one compare point in a rare condition, such as a counter's enable, then also shows at the others
# behind the same condition, such as a clock gate whose other terms must all be 0.
KEEP = (5, 3, 2, 1)


def leaf_patterns(seed, held, focus=None):
    cache = {}
    half = SEGMENTS // 2

    def leaves(key):
        if key[0] == "port" and key[1] in ("1'b0", "1'b1"):
            return MASK if key[1] == "1'b1" else 0
        if key in held:
            return 0
        if key not in cache:
            generator = random.Random(hashlib.sha256(repr((seed, key)).encode()).digest())

            def weighted(weight):
                word = generator.getrandbits(SEGMENT)
                for _ in range(weight):
                    word |= generator.getrandbits(SEGMENT)
                for _ in range(-weight):
                    word &= generator.getrandbits(SEGMENT)
                return word

            value = 0
            for position in range(half):
                value |= weighted(WEIGHTS[position % len(WEIGHTS)]) << (position * SEGMENT)
            if focus is None:
                for position in range(half, SEGMENTS):
                    value |= weighted(generator.choice(WEIGHTS)) << (position * SEGMENT)
            else:
                earlier, origins = focus
                base = earlier(key)
                lanes = sum(((base >> origin) & 1) << lane for lane, origin in enumerate(origins))
                template = int.from_bytes(lanes.to_bytes(8, "little") * (SEGMENT // 64), "little")
                for position in range(half, SEGMENTS):
                    keep = 0
                    for _ in range(KEEP[position % len(KEEP)]):
                        keep |= generator.getrandbits(SEGMENT)
                    word = (template & keep) | (weighted(generator.choice(WEIGHTS)) & ~keep)
                    value |= word << (position * SEGMENT)
            cache[key] = value
        return cache[key]

    return leaves


# Up to 64 pattern positions in which compare points differ, taken from each point in turn so that
# a point that differs in few patterns has its share
def difference_positions(layout, layout_values, pairs, patched_values, numbers, seed):
    generator = random.Random(seed)
    by_point = []
    for number in numbers:
        key, point, net = pairs[number]
        differences = layout_values[point_net(layout, point)] ^ patched_values[net]
        positions = [BITS - 1 - bit for bit, digit in enumerate(bin(differences)[2:].zfill(BITS)) if digit == "1"]
        generator.shuffle(positions)
        by_point.append(positions)
    chosen = []
    while len(chosen) < 64 and any(by_point):
        for positions in by_point:
            if positions and len(chosen) < 64:
                position = positions.pop()
                if position not in chosen:
                    chosen.append(position)
    return [chosen[lane % len(chosen)] for lane in range(64)] if chosen else []


# Patterns focused on the differences between the layout and the patched netlist
def focused_patterns(seed, layout, patched, pairs, skip):
    base = leaf_patterns(seed, set())
    layout_values = layout.simulate(base)
    patched_values = patched.simulate(base)
    numbers = differing(layout, layout_values, pairs, patched_values, skip)
    positions = difference_positions(layout, layout_values, pairs, patched_values, numbers, seed)
    if not positions:
        return base
    return leaf_patterns(seed, set(), (base, positions))


# Leaves held at 0: a held port and the outputs of the pad on it
def held_leaves(netlist, ports):
    held = set()
    for port in ports:
        if port not in netlist.net_id:
            fail(f"{netlist.path}: no port {port} to hold")
        net = netlist.net_id[port]
        held.add(("port", port))
        for index, _ in netlist.loads[net]:
            cell = netlist.instances[index]
            if not netlist.is_combinational(index):
                for pin in cell["pins"]:
                    if netlist.direction(cell, pin) == "output":
                        held.add((register_name(cell["name"]), pin))
    return held


def to_words(value):
    return np.frombuffer(value.to_bytes(BITS // 8, "little"), dtype=np.uint64)


# Signatures a word a row and a net a column
def columns(values):
    rows = np.frombuffer(b"".join(value.to_bytes(BITS // 8, "little") for value in values), dtype=np.uint64)
    return np.ascontiguousarray(rows.reshape(-1, WORDS).T)


# Pair the compare points of both netlists and check that every leaf of the patched one exists
def pair_points(layout, patched):
    layout_points = layout.compare_points()
    pairs = []
    for key, (index, pin) in sorted(patched.compare_points().items()):
        if key not in layout_points:
            fail(f"{key[0]}/{key[1]} of the patched netlist has no counterpart in the layout")
        pairs.append((key, layout_points[key], patched.instances[index]["pins"][pin]))
    layout_leaves = {layout.leaf_key(net) for net in layout.leaf_nets()}
    for net in patched.leaf_nets():
        key = patched.leaf_key(net)
        if key[0] == "port" and key[1] not in patched.ports and key[1] not in ("1'b0", "1'b1") \
                and patched.loads[net]:
            fail(f"{patched.path}: net {key[1]} has no driver")
        if key not in layout_leaves and patched.loads[net]:
            fail(f"leaf {key[0]}/{key[1]} of the patched netlist has no counterpart in the layout; a new "
                 "register takes a spare flip-flop by hand")
    return pairs


def point_net(layout, point):
    index, pin = point
    return layout.instances[index]["pins"][pin]


# Compare the layout with the patched netlist on the points
def differing(layout, layout_values, pairs, patched_values, skip=()):
    return [number for number, (key, point, net) in enumerate(pairs)
            if key not in skip and layout_values[point_net(layout, point)] != patched_values[net]]


# Points that differ only while scan_en or test_mode is 1
def scan_only_points(layout, patched, pairs, seed, held_ports):
    free = leaf_patterns(seed, set())
    layout_free = layout.simulate(free)
    patched_free = patched.simulate(free)
    found = differing(layout, layout_free, pairs, patched_free)
    held = leaf_patterns(seed, held_leaves(layout, held_ports) | held_leaves(patched, held_ports))
    layout_held = layout.simulate(held)
    patched_held = patched.simulate(held)
    functional = set(differing(layout, layout_held, pairs, patched_held))
    return {pairs[number][0] for number in found if number not in functional}


class Builder:
    """New logic for a cut net, in spare types, from the nets that the layout already holds."""

    def __init__(self, search, values, anchors, divisors, forbidden, support=None):
        self.search = search
        self.values = values
        self.anchors = anchors
        self.divisors = divisors
        self.forbidden = forbidden
        self.memo = {}
        self.node_values = {}
        self.found = {}
        self.near = {node[1] for node in anchors + divisors if node[0] == "net"}
        self.support = support
        self.within = {}

    def usable(self, net):
        return self.search.allowed[net] and net not in self.forbidden

    # Layout nets equal to a function, or to its complement, on the care patterns
    def existing(self, required, care):
        key = (required, care)
        if key not in self.found:
            self.found[key] = matching(self.search.columns, self.search.exact, self.values, required, care,
                                       self.usable, 12)
        return self.found[key]

    def value(self, node):
        kind = node[0]
        if kind == "net":
            return self.values[node[1]]
        if kind == "const":
            return MASK if node[1] else 0
        if node not in self.node_values:
            arguments = [self.value(child) for child in node[2]]
            self.node_values[node] = SPARE_FUNCTIONS[node[1]](MASK, *arguments)
        return self.node_values[node]

    @staticmethod
    def cells(node):
        gates = set()
        stack = [node]
        while stack:
            current = stack.pop()
            if current[0] == "gate" and current not in gates:
                gates.add(current)
                stack += current[2]
        return len(gates)

    # Cells of a node, and one more for each net that it reads from beyond the leaves of the
    # patched netlist's version of the function
    # A net that fits on the patterns but reads other registers has been seen to differ in a
    # condition that the patterns never met, so it is taken only where it saves two cells.
    def cost(self, node):
        gates = set()
        nets = set()
        stack = [node]
        while stack:
            current = stack.pop()
            if current[0] == "gate" and current not in gates:
                gates.add(current)
                stack += current[2]
            elif current[0] == "net":
                nets.add(current[1])
        return len(gates) + sum(not self.supported(net) for net in nets)

    def supported(self, net):
        if self.support is None:
            return True
        if net not in self.within:
            leaves = self.search.layout.support(net)
            self.within[net] = leaves is not None and leaves <= self.support
        return self.within[net]

    def invert(self, node):
        if node[0] == "gate" and node[1] == "inv":
            return node[2][0]
        if node[0] == "const":
            return ("const", 1 - node[1])
        if node[0] == "net":
            for net, inverted in self.existing(~self.values[node[1]] & MASK, MASK):
                if not inverted:
                    return ("net", net)
        return ("gate", "inv", (node,))

    # A node for an existing net, or for the complement of one
    # Several nets can fit a function on a few hundred care patterns. The cheapest is taken, a net
    # from beyond the patched function's leaves counting as a cell, and then a net near the cut.
    def take(self, required, care):
        nodes = []
        for net, inverted in self.existing(required, care):
            node = self.invert(("net", net)) if inverted else ("net", net)
            nodes.append((self.cost(node), net not in self.near, node))
        return min(nodes)[2] if nodes else None

    def variants(self, nodes):
        both = []
        for node in nodes:
            both += [node, self.invert(node)]
        return both

    # Cheapest node for a function on the care patterns, or None within the budget
    def build(self, required, care, depth=0, budget=16):
        required &= care
        key = (required, care, depth)
        if key in self.memo:
            spent, result = self.memo[key]
            if result is not None:
                return result if result[0] < budget else None
            if spent >= budget:
                return None
        best = None

        def offer(node):
            nonlocal best
            if node is None:
                return
            if (self.value(node) ^ required) & care:
                fail("internal: a built node does not give its function")
            cost = self.cost(node)
            if cost < budget and (best is None or cost < best[0]):
                best = (cost, node)

        def limit():
            return best[0] if best else budget

        # Take a constant or a net that exists
        if required == 0:
            offer(("const", 0))
        elif required == care:
            offer(("const", 1))
        else:
            offer(self.take(required, care))

        # Take one gate on existing nets: a divisor and a net found by its function
        if limit() > 1 and depth <= 1:
            divisors = self.variants(self.divisors if depth == 0 else self.divisors[:12])
            for kind in ("nand2", "nor2", "xor2"):
                for first in divisors:
                    for inverted in (False, True):
                        spent = 1 + inverted + self.cost(first)
                        if spent >= limit():
                            continue
                        target = (~required & care) if inverted else required
                        other = other_input(kind, [self.value(first), None], 1, target, care)
                        if other is None:
                            continue
                        second = self.take(*other)
                        if second is None or spent + self.cost(second) >= limit():
                            continue
                        node = ("gate", kind, (first, second))
                        offer(self.invert(node) if inverted else node)

            # A qualified term: an anchor on B1, a divisor on A1 and a net found by its function on A2
            if depth == 0:
                for kind in ("a21oi", "o21ai"):
                    for anchor in self.variants(self.anchors):
                        for first in divisors:
                            for inverted in (False, True):
                                spent = 1 + inverted + self.cost(anchor) + self.cost(first)
                                if spent >= limit():
                                    continue
                                target = (~required & care) if inverted else required
                                other = other_input(kind, [self.value(first), None, self.value(anchor)], 1,
                                                    target, care)
                                if other is None:
                                    continue
                                second = self.take(*other)
                                if second is None or spent + self.cost(second) >= limit():
                                    continue
                                node = ("gate", kind, (first, second, anchor))
                                offer(self.invert(node) if inverted else node)

        # Combine an anchor with a function that is built in turn
        if limit() > 2 and depth == 0:
            for anchor in self.variants(self.anchors):
                for kind in ("nand2", "nor2", "xor2"):
                    for inverted in (False, True):
                        spent = 1 + inverted + self.cost(anchor)
                        if spent >= limit():
                            continue
                        target = (~required & care) if inverted else required
                        other = other_input(kind, [self.value(anchor), None], 1, target, care)
                        if other is None:
                            continue
                        second = self.build(other[0], other[1], depth + 1, limit() - spent)
                        if second is None:
                            continue
                        node = ("gate", kind, (anchor, second[1]))
                        offer(self.invert(node) if inverted else node)

        # Copy a gate of the patched netlist and build its inputs
        if limit() > 1 and depth <= 6:
            search = self.search
            patched = search.patched
            copies = matching(search.patched_columns, search.patched_exact, search.patched_values, required,
                              care, search.patched_usable, 3)
            for net, inverted in copies[:4]:
                driver = patched.driver[net]
                if driver is None or not patched.is_combinational(driver[0]):
                    continue
                cell = patched.instances[driver[0]]
                template = template_for(search.cells, cell["master"], driver[1])
                spent = 0
                children = {}
                for pin in search.cells[cell["master"]]["inputs"]:
                    child = self.build(search.patched_values[cell["pins"][pin]], MASK, depth + 1, limit() - spent)
                    if child is None:
                        break
                    children[pin] = child[1]
                    spent += child[0]
                else:
                    node = expand(template, children, self.invert)
                    offer(self.invert(node) if inverted else node)
        self.memo[key] = (budget, best)
        return best


# The function that one input of a gate needs, the others given, or None where none serves
def other_input(kind, arguments, position, target, care):
    function = SPARE_FUNCTIONS[kind]
    low = list(arguments)
    high = list(arguments)
    low[position] = 0
    high[position] = MASK
    good_low = ~(target ^ function(MASK, *low)) & care
    good_high = ~(target ^ function(MASK, *high)) & care
    if (good_low | good_high) != care:
        return None
    other_care = good_low ^ good_high
    return good_high & other_care, other_care


# Nets equal to a function, or to its complement, on the care patterns
# The signatures are held a word a row, so that a few words where the care patterns lie sort
# out most nets before the whole signature is compared.
def matching(columns, exact, values, required, care, usable, limit=2):
    if care == MASK:
        same = [net for net in exact.get(required, ()) if usable(net)][:limit]
        opposite = [net for net in exact.get(~required & MASK, ()) if usable(net)][:limit]
        return [(net, False) for net in same] + [(net, True) for net in opposite]
    care_words = to_words(care)
    required_words = to_words(required)
    weight = np.unpackbits(care_words.view(np.uint8)).reshape(-1, 64).sum(axis=1).astype(np.int64)
    rows = [row for row in np.argsort(-weight, kind="stable")[:8] if weight[row]]
    difference = columns[rows] ^ required_words[rows, None]
    selected = care_words[rows, None]
    found = []
    for inverted, candidates in ((False, ~np.any(difference & selected, axis=0)),
                                 (True, ~np.any(~difference & selected, axis=0))):
        kept = 0
        for net in np.flatnonzero(candidates)[:400]:
            net = int(net)
            value = ~values[net] if inverted else values[net]
            if (value ^ required) & care or not usable(net):
                continue
            found.append((net, inverted))
            kept += 1
            if kept == limit:
                break
    return found


# Truth tables and functions of the spare types
TRUTH_TABLES = {
    "nand2": {(0, 0): 1, (0, 1): 1, (1, 0): 1, (1, 1): 0},
    "nor2": {(0, 0): 1, (0, 1): 0, (1, 0): 0, (1, 1): 0},
    "xor2": {(0, 0): 0, (0, 1): 1, (1, 0): 1, (1, 1): 0},
}
SPARE_FUNCTIONS = {}
SPARE_PINS = {}


def load_spares(cells):
    for kind, (master, _) in SPARES.items():
        if master not in cells:
            fail(f"no view of the spare type {master}")
        view = cells[master]
        if kind.startswith("tie"):
            continue
        output, function = next(iter(view["evaluate"].items()))
        SPARE_FUNCTIONS[kind] = function
        SPARE_PINS[kind] = (view["inputs"], output)
    for kind, table in TRUTH_TABLES.items():
        for (a, b), out in table.items():
            if SPARE_FUNCTIONS[kind](1, a, b) != out:
                fail(f"{SPARES[kind][0]} does not give the truth table of {kind}")
    for master, view in cells.items():
        if view["combinational"] and function_name(master) in TEMPLATES:
            for output in view["evaluate"]:
                template_for(cells, master, output)


# A template as a tree: a pin name, or (kind, children)
def parse_template(text):
    match = re.match(r"(\w+)\((.*)\)$", text)
    if not match:
        return text
    children = []
    depth = 0
    part = ""
    for character in match[2]:
        if character == "," and depth == 0:
            children.append(parse_template(part))
            part = ""
            continue
        depth += character == "("
        depth -= character == ")"
        part += character
    children.append(parse_template(part))
    return (match[1], tuple(children))


def function_name(master):
    return re.sub(r"^sg13g2_|_\d+$", "", master)


TEMPLATE_CACHE = {}


# Write a cell's function in spare types, from the table or by multiplexers on its inputs
def template_for(cells, master, output):
    key = (master, output)
    if key in TEMPLATE_CACHE:
        return TEMPLATE_CACHE[key]
    view = cells[master]
    inputs = view["inputs"]
    if function_name(master) in TEMPLATES:
        template = parse_template(TEMPLATES[function_name(master)])
    else:
        def shannon(table, names):
            if all(bit == table[0] for bit in table):
                return ("const", table[0])
            select = len(names) - 1
            zero = [table[row] for row in range(len(table)) if not (row >> select) & 1]
            one = [table[row] for row in range(len(table)) if (row >> select) & 1]
            return ("mux2", (shannon(zero, names[1:]), shannon(one, names[1:]), names[0]))

        width = len(inputs)
        function = view["evaluate"][output]
        table = [function(1, *[(row >> (width - 1 - i)) & 1 for i in range(width)]) for row in range(1 << width)]
        template = shannon(table, inputs)
    check_template(cells, master, output, template)
    TEMPLATE_CACHE[key] = template
    return template


def evaluate_template(template, values):
    if isinstance(template, str):
        return values[template]
    if template[0] == "const":
        return MASK if template[1] else 0
    arguments = [evaluate_template(child, values) for child in template[1]]
    return SPARE_FUNCTIONS[template[0]](MASK, *arguments)


def check_template(cells, master, output, template):
    view = cells[master]
    inputs = view["inputs"]
    width = len(inputs)
    patterns = {}
    for position, pin in enumerate(inputs):
        value = 0
        for row in range(1 << width):
            if (row >> position) & 1:
                value |= 1 << row
        patterns[pin] = value
    rows = (1 << (1 << width)) - 1
    wanted = view["evaluate"][output](MASK, *[patterns[pin] for pin in inputs]) & rows
    got = evaluate_template(template, patterns) & rows
    if wanted != got:
        fail(f"the spare-type form of {master} does not give its function")


def expand(template, children, invert):
    if isinstance(template, str):
        return children[template]
    if template[0] == "const":
        return ("const", template[1])
    nodes = tuple(expand(child, children, invert) for child in template[1])
    if template[0] == "inv":
        return invert(nodes[0])
    return ("gate", template[0], nodes)


class Search:
    def __init__(self, cells, layout, patched, pairs, skip, seed):
        self.cells = cells
        self.layout = layout
        self.patched = patched
        self.pairs = pairs
        self.skip = skip
        self.seed = seed
        self.leaves = focused_patterns(seed, layout, patched, pairs, skip)
        self.patched_values = patched.simulate(self.leaves)
        self.targets = [self.patched_values[net] for _, _, net in pairs]

        # Hold back patterns of another seed to try each cut on before it is taken
        self.trial_leaves = focused_patterns(seed + 500, layout, patched, pairs, skip)
        self.trial_values = patched.simulate(self.trial_leaves)
        self.trial_wrong = set(differing(layout, layout.simulate(self.trial_leaves), pairs, self.trial_values, skip))
        self.cuts = []
        self.new_cells = []
        self.new_nets = []

        # Signatures of the patched netlist, for copying its gates
        self.patched_columns = columns(self.patched_values)
        self.patched_exact = defaultdict(list)
        constants = {patched.net_id[name] for name in ("1'b0", "1'b1") if name in patched.net_id}
        for net, value in enumerate(self.patched_values):
            if net not in constants:
                self.patched_exact[value].append(net)
        self.patched_usable = lambda net: net not in constants

    # Nets that new logic may read
    def sources(self):
        layout = self.layout
        allowed = np.ones(len(layout.net_names), dtype=bool)
        for net, name in enumerate(layout.net_names):
            driver = layout.driver[net]
            if net in layout.clock_nets or name in ("1'b0", "1'b1") or name.startswith("spare_"):
                allowed[net] = False
            elif driver is not None and layout.instances[driver[0]]["name"].startswith("spare_") \
                    and layout.instances[driver[0]]["name"] not in CLAIMED:
                allowed[net] = False
            elif driver is None and name not in layout.ports:
                allowed[net] = False
            elif not layout.loads[net] and driver is not None and not name.startswith("cut_"):
                allowed[net] = False
        return allowed

    def point_index(self):
        index = {}
        for number, (key, point, _) in enumerate(self.pairs):
            if key not in self.skip:
                index[point] = number
        return index

    # The pins behind a candidate, up to the compare points
    def fanout(self, pins):
        layout = self.layout
        cells = set()
        stack = [index for index, _ in pins if layout.is_combinational(index)]
        while stack:
            index = stack.pop()
            if index in cells:
                continue
            cells.add(index)
            cell = layout.instances[index]
            for pin, net in cell["pins"].items():
                if layout.direction(cell, pin) == "output":
                    stack += [load for load, _ in layout.loads[net] if layout.is_combinational(load)]
        return sorted(cells, key=layout.order.__getitem__)

    # Force the pins to 0 and to 1 and see each compare point behind them
    def forced(self, pins, cells, values, points):
        layout = self.layout
        moved = set(pins)
        results = []
        for forced in (0, MASK):
            changed = {}
            for index in cells:
                cell = layout.instances[index]
                if cell["master"] == "=assign":
                    inputs, outputs = ["A"], [("X", lambda M, v_A: v_A)]
                else:
                    view = self.cells[cell["master"]]
                    inputs = view["inputs"]
                    outputs = [(pin, function) for pin, function in view["evaluate"].items() if pin in cell["pins"]]
                arguments = []
                for pin in inputs:
                    net = cell["pins"][pin]
                    arguments.append(forced if (index, pin) in moved else changed.get(net, values[net]))
                for pin, function in outputs:
                    changed[cell["pins"][pin]] = function(MASK, *arguments)
            seen = {}
            for index, pin in pins:
                if (index, pin) in points:
                    seen[points[(index, pin)]] = forced
            for net, value in changed.items():
                for load, pin in layout.loads[net]:
                    if (load, pin) in points and (load, pin) not in moved:
                        seen[points[(load, pin)]] = value
            results.append(seen)
        return results

    # What one candidate fixes, and the function that its new net needs
    def evaluate(self, pins, values, points, wrong):
        cells = self.fanout(pins)
        low, high = self.forced(pins, cells, values, points)
        keep_low = keep_high = MASK
        for number in low:
            if number in wrong:
                continue
            target = self.targets[number]
            keep_low &= ~(low[number] ^ target)
            keep_high &= ~(high[number] ^ target)
        if (keep_low | keep_high) & MASK != MASK:
            return None
        fixed = []
        for number in sorted(low):
            if number not in wrong:
                continue
            target = self.targets[number]
            with_low = keep_low & ~(low[number] ^ target)
            with_high = keep_high & ~(high[number] ^ target)
            if (with_low | with_high) & MASK == MASK:
                keep_low, keep_high = with_low, with_high
                fixed.append(number)
        if not fixed:
            return None
        care = (keep_low ^ keep_high) & MASK
        required = keep_high & care
        forbidden = set()
        for index in cells:
            cell = self.layout.instances[index]
            forbidden |= {net for pin, net in cell["pins"].items() if self.layout.direction(cell, pin) == "output"}
        return fixed, required, care, forbidden

    # Loads of a net that a cut may move
    def movable(self, net, points):
        layout = self.layout
        pins = []
        for index, pin in layout.loads[net]:
            if layout.is_combinational(index) and not layout.instances[index]["name"].startswith("spare_"):
                pins.append((index, pin))
            elif (index, pin) in points:
                pins.append((index, pin))
        return pins

    def run(self, limit):
        layout = self.layout
        points = self.point_index()
        self.differed = set()
        while True:
            values = layout.simulate(self.leaves)
            wrong = set(differing(layout, values, self.pairs, self.patched_values, self.skip))
            say(f"round {len(self.cuts) + 1}: {len(wrong)} compare points differ ({elapsed()})")
            if not wrong and not self.cuts:
                fail("no compare point differs on the patterns, so there is nothing to cut")
            self.differed |= {self.pairs[number][0] for number in wrong}
            if not wrong:
                return
            if len(self.cuts) >= limit:
                fail(f"{len(wrong)} compare points still differ after {limit} cut nets")
            for number in sorted(wrong)[:20]:
                key = self.pairs[number][0]
                say(f"  differs: {key[0]}/{key[1]}")

            # Take the nets in the fan-in of the differing points
            cone = set()
            cone_cells = set()
            stack = [point_net(layout, self.pairs[number][1]) for number in wrong]
            while stack:
                net = stack.pop()
                if net in cone:
                    continue
                cone.add(net)
                driver = layout.driver[net]
                if driver is not None and layout.is_combinational(driver[0]):
                    cone_cells.add(driver[0])
                    cell = layout.instances[driver[0]]
                    stack += [n for p, n in cell["pins"].items() if layout.direction(cell, p) == "input"]
            wrong_points = {self.pairs[number][1] for number in wrong}

            # Score each net by the points that a new driver of its loads would fix
            candidates = []
            for net in sorted(cone):
                name = layout.net_names[net]
                if net in layout.clock_nets or name in ("1'b0", "1'b1"):
                    continue
                every = self.movable(net, points)
                reach = [(i, p) for i, p in every if i in cone_cells or (i, p) in wrong_points]
                options = [reach] if len(reach) == len(every) else [reach, every]
                options += [[pin] for pin in reach if len(reach) > 1 and pin in wrong_points]
                for pins in options:
                    if not pins:
                        continue
                    result = self.evaluate(pins, values, points, wrong)
                    if result is not None:
                        candidates.append((len(result[0]), net, pins, result))
            if not candidates:
                fail("no net fixes any differing point")
            best_count = max(candidate[0] for candidate in candidates)
            tied = [candidate for candidate in candidates if candidate[0] == best_count]
            say(f"  {len(cone)} nets in the fan-in, {len(candidates)} candidates, {len(tied)} fix "
                f"{best_count} points ({elapsed()})")

            # Build the new logic of the best candidates, cheapest first, and take the first that
            # also holds on the held-back patterns
            self.allowed = self.sources()
            self.columns = columns(values)
            self.exact = defaultdict(list)
            for net in np.flatnonzero(self.allowed):
                self.exact[values[net]].append(int(net))
            taken = False
            for count in sorted({candidate[0] for candidate in candidates}, reverse=True):
                group = sorted((candidate for candidate in candidates if candidate[0] == count),
                               key=lambda candidate: (len(candidate[2]), candidate[1]))
                options = []
                for _, net, pins, (fixed, required, care, forbidden) in group[:40]:
                    result = self.build(net, required, care, values, forbidden)
                    if result is not None:
                        options.append((result[0], len(pins), net, pins, result[1], fixed))
                for _, _, net, pins, node, fixed in sorted(options, key=lambda option: option[:3]):
                    undo = self.apply(net, pins, node, fixed)
                    if self.holds(fixed):
                        taken = True
                        break
                    say(f"  the cut of {layout.net_names[net]} fails on the held-back patterns, taken back")
                    self.take_back(undo)
                if taken:
                    break
            if not taken:
                fail("no candidate could be built from spare types within 16 cells and hold on the "
                     "held-back patterns")

    # New logic for a candidate, from the patched netlist's own function where one matches
    # The care patterns only say where the loads are sensitive, and a few hundred of them can fit
    # a wrong function, so a net of the patched netlist that gives the function is built exactly first.
    def build(self, net, required, care, values, forbidden):
        anchors = [("net", net)] + [("net", new) for new in self.new_nets if new not in forbidden]
        divisors = self.divisors(net, required, care, values, forbidden, anchors)
        results = []
        for patched_net, inverted in matching(self.patched_columns, self.patched_exact, self.patched_values,
                                              required, care, self.patched_usable, 2):
            exact = self.patched_values[patched_net]
            builder = Builder(self, values, anchors, divisors, forbidden, self.patched.support(patched_net))
            result = builder.build(~exact & MASK if inverted else exact, MASK, 0, 16)
            if result is not None:
                results.append(result)
        if not results:
            builder = Builder(self, values, anchors, divisors, forbidden)
            result = builder.build(required, care, 0, 16)
            if result is not None:
                results.append(result)
        best = min(results, key=lambda result: result[0]) if results else None
        if VERBOSE:
            say(f"    {self.layout.net_names[net]}: care {bin(care).count('1')}, {len(divisors)} divisors, "
                f"cost {best and best[0]}")
        return best

    # Check a cut on the held-back patterns: it must fix what it fixed and break nothing
    def holds(self, fixed):
        values = self.layout.simulate(self.trial_leaves)
        wrong = set(differing(self.layout, values, self.pairs, self.trial_values, self.skip))
        if wrong - self.trial_wrong or wrong & set(fixed):
            return False
        self.trial_wrong = wrong
        return True

    # Nets near a cut that its new logic may combine
    # These are the layout's copies of the nets behind the patched netlist's version of the
    # function, and the nets a few gates behind the cut net itself.
    def divisors(self, net, required, care, values, forbidden, anchors):
        layout = self.layout
        patched = self.patched
        usable = lambda candidate: self.allowed[candidate] and candidate not in forbidden
        found = list(anchors)
        queue = [(patched_net, 0) for patched_net, _ in
                 matching(self.patched_columns, self.patched_exact, self.patched_values, required, care,
                          self.patched_usable, 3)]
        seen = set()
        while queue and len(found) < 48:
            patched_net, depth = queue.pop(0)
            if patched_net in seen:
                continue
            seen.add(patched_net)
            for candidate, inverted in matching(self.columns, self.exact, values, self.patched_values[patched_net],
                                                MASK, usable, 1)[:1]:
                if ("net", candidate) not in found:
                    found.append(("net", candidate))
            driver = patched.driver[patched_net]
            if depth < 4 and driver is not None and patched.is_combinational(driver[0]):
                cell = patched.instances[driver[0]]
                queue += [(n, depth + 1) for p, n in cell["pins"].items() if patched.direction(cell, p) == "input"]
        queue = [(net, 0)]
        seen = set()
        while queue and len(found) < 64:
            current, depth = queue.pop(0)
            if current in seen:
                continue
            seen.add(current)
            if usable(current) and ("net", current) not in found:
                found.append(("net", current))
            driver = layout.driver[current]
            if depth < 3 and driver is not None and layout.is_combinational(driver[0]):
                cell = layout.instances[driver[0]]
                queue += [(n, depth + 1) for p, n in cell["pins"].items() if layout.direction(cell, p) == "input"]
        return found

    # Write the new logic into the layout and move the loads
    def apply(self, net, pins, node, fixed):
        layout = self.layout
        made = {}
        undo = {"instances": len(layout.instances), "nets": len(layout.net_names),
                "layout_new": len(layout.new_nets), "modified": set(layout.modified),
                "moved": {(index, pin): layout.instances[index]["pins"][pin] for index, pin in pins},
                "cells": len(self.new_cells), "new_nets": len(self.new_nets), "cuts": len(self.cuts)}

        def materialize(current):
            if current in made:
                return made[current]
            if current[0] == "net":
                made[current] = current[1]
                return current[1]
            children = [materialize(child) for child in current[2]] if current[0] == "gate" else []
            name = f"cut_{len(self.new_cells)}"
            output = layout.add_net(f"{name}_y")
            if current[0] == "const":
                master = SPARES["tiehi" if current[1] else "tielo"][0]
                pins_of = {"L_HI" if current[1] else "L_LO": output}
            else:
                inputs, out_pin = SPARE_PINS[current[1]]
                master = SPARES[current[1]][0]
                pins_of = dict(zip(inputs, children))
                pins_of[out_pin] = output
            self.new_cells.append((name, master))
            layout.add_cell(master, name, pins_of)
            made[current] = output
            return output

        def describe(current):
            if current[0] == "net":
                return layout.net_names[current[1]]
            if current[0] == "const":
                return f"1'b{current[1]}"
            return f"{current[1]}({', '.join(describe(child) for child in current[2])})"

        first = len(self.new_cells)
        driver = materialize(node)
        for index, pin in pins:
            layout.move(index, pin, driver)
        if driver not in self.new_nets and layout.net_names[driver].startswith("cut_"):
            self.new_nets.append(driver)
        layout.index()
        loads = [f"{layout.instances[index]['name']}/{pin}" for index, pin in pins]
        self.cuts.append({"net": layout.net_names[net], "driver": layout.net_names[driver], "loads": loads,
                          "function": describe(node), "cells": self.new_cells[first:], "fixed": len(fixed)})
        say(f"  cut {len(self.cuts)}: {len(pins)} loads of {layout.net_names[net]} to {layout.net_names[driver]} "
            f"= {describe(node)}, {Builder.cells(node)} new cells, fixes {len(fixed)} points")
        return undo

    def take_back(self, undo):
        layout = self.layout
        for (index, pin), net in undo["moved"].items():
            layout.instances[index]["pins"][pin] = net
        del layout.instances[undo["instances"]:]
        for name in layout.net_names[undo["nets"]:]:
            del layout.net_id[name]
        del layout.net_names[undo["nets"]:]
        del layout.net_text[undo["nets"]:]
        del layout.new_nets[undo["layout_new"]:]
        layout.modified = undo["modified"]
        del self.new_cells[undo["cells"]:]
        del self.new_nets[undo["new_nets"]:]
        del self.cuts[undo["cuts"]:]
        layout.index()


# Re-simulate a netlist against the patched one on fresh patterns
def check(netlist, patched, pairs, skip, seeded):
    worst = []
    for seed, leaves in seeded:
        layout_values = netlist.simulate(leaves)
        patched_values = patched.simulate(leaves)
        wrong = differing(netlist, layout_values, pairs, patched_values, skip)
        say(f"check with seed {seed}: {len(pairs) - len(skip)} compare points, {len(wrong)} differ ({elapsed()})")
        worst += [pairs[number][0] for number in wrong if pairs[number][0] not in worst]
    return worst


def main():
    parser = argparse.ArgumentParser(description="Find the fewest nets of a layout netlist whose new "
                                     "drivers give the function of a patched netlist.")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell views")
    parser.add_argument("--fixed", nargs="+", required=True, help="views taken as boundaries (pads, SRAMs)")
    parser.add_argument("--layout", required=True, help="netlist of the layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--out", help="folder for the patched layout netlist and the report")
    parser.add_argument("--check", help="only compare this netlist, a cut of the layout, with the patched one")
    parser.add_argument("--hold", nargs="*", default=["scan_en", "test_mode"],
                        help="ports whose value 1 only the scan checks cover")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check-seeds", type=int, default=4)
    parser.add_argument("--limit", type=int, default=32, help="most cut nets")
    parser.add_argument("--verbose", action="store_true", help="report each candidate's new logic")
    parser.add_argument("--spare-flop", nargs="*", default=[], metavar="REGISTER=SPARE",
                        help="a new register of the patched netlist and the spare flip-flop that takes it")
    args = parser.parse_args()
    global VERBOSE
    VERBOSE = args.verbose

    # Read the views and the netlists
    cells = read_liberty(args.liberty)
    cells.update(read_liberty(args.fixed, fixed=True))
    load_spares(cells)
    say(f"{len(cells)} cell views read, {BITS} patterns a pass ({elapsed()})")
    layout = Netlist(args.layout, cells)
    say(f"{layout.path}: {len(layout.instances)} cells, {len(layout.gates)} gates, "
        f"{len(layout.net_names)} nets ({elapsed()})")
    patched = Netlist(args.patched, cells)
    say(f"{patched.path}: {len(patched.instances)} cells, {len(patched.gates)} gates ({elapsed()})")

    # Give each new register the name of the spare flip-flop that takes it
    for claim in args.spare_flop:
        register, spare = claim.split("=")
        found = [cell for cell in patched.instances if register_name(cell["name"]) == register]
        if len(found) != 1:
            fail(f"{register} names {len(found)} registers of the patched netlist")
        if not any(cell["name"] == spare for cell in layout.instances):
            fail(f"spare {spare} is not in the layout")
        found[0]["name"] = spare
        CLAIMED.add(spare)
        say(f"new register {register} takes spare {spare}")
    pairs = pair_points(layout, patched)

    # Leave out the points that differ only in scan mode
    skip = scan_only_points(layout, patched, pairs, args.seed, args.hold)
    say(f"{len(pairs)} compare points, {len(skip)} of them differ only with "
        f"{' or '.join(args.hold)} at 1 and are left to the scan checks ({elapsed()})")
    for key in sorted(skip)[:10]:
        say(f"  scan only: {key[0]}/{key[1]}")

    # Draw the patterns of the final check, focused on where the layout differs
    seeded = []
    for number in range(1, args.check_seeds + 1):
        seed = args.seed * 1000 + number
        seeded.append((seed, focused_patterns(seed, layout, patched, pairs, skip)))

    # Only compare a given netlist
    if args.check:
        checked = Netlist(args.check, cells)
        say(f"{checked.path}: {len(checked.instances)} cells ({elapsed()})")
        wrong = check(checked, patched, pair_points(checked, patched), skip, seeded)
        if wrong:
            for key in wrong[:10]:
                say(f"  differs: {key[0]}/{key[1]}")
            fail(f"{len(wrong)} compare points of {args.check} differ from {args.patched}")
        say("PASS: every compare point matches")
        return

    # Find the cut and apply it to a copy of the layout
    if not args.out:
        fail("--out is needed to write the cut")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    search = Search(cells, layout, patched, pairs, skip, args.seed)
    search.run(args.limit)
    netlist_path = out / Path(args.layout).name
    layout.write(netlist_path)
    say(f"wrote {netlist_path} ({elapsed()})")

    # Report the cut nets, their loads and the new cells
    by_master = Counter(master for _, master in search.new_cells)
    by_kind = {kind: by_master.get(master, 0) for kind, (master, _) in SPARES.items()}
    islands = max([-(-count // SPARES[kind][1]) for kind, count in by_kind.items() if count] or [0])
    report = [f"cut nets {len(search.cuts)}"]
    for number, cut in enumerate(search.cuts, 1):
        report.append(f"  {number}: {cut['net']}, {len(cut['loads'])} loads to {cut['driver']} = {cut['function']}, "
                      f"fixes {cut['fixed']} compare points")
        report += [f"      load {load}" for load in cut["loads"]]
        report += [f"      cell {name} {master}" for name, master in cut["cells"]]
    report.append(f"new cells {len(search.new_cells)}")
    report += [f"  {master} {count}" for master, count in sorted(by_master.items())]
    report.append(f"islands needed {islands} (" + ", ".join(f"{kind} {count} of {SPARES[kind][1]}"
                                                             for kind, count in by_kind.items() if count) + ")")
    (out / "cut.txt").write_text("\n".join(report) + "\n")
    (out / "differing.txt").write_text("".join(f"{name}/{pin}\n" for name, pin in sorted(search.differed)))
    for line in report:
        say(line)

    # Read the written netlist back and compare it on fresh patterns
    written = Netlist(netlist_path, cells)
    wrong = check(written, patched, pair_points(written, patched), skip, seeded)
    if wrong:
        for key in wrong[:10]:
            say(f"  differs: {key[0]}/{key[1]}")
        fail(f"{len(wrong)} compare points of the cut layout differ from the patched netlist")
    say(f"PASS: {len(search.cuts)} cut nets, {len(search.new_cells)} new cells, every compare point matches "
        f"({elapsed()})")


if __name__ == "__main__":
    main()
