#!/usr/bin/env python3
# Courser-CSD toggle counts from a simulation dump

import argparse
import os
import sys

parser = argparse.ArgumentParser(description="Count each net's toggles and high time in a VCD")
parser.add_argument("vcd")
parser.add_argument("output", help="folder for one NAME.act file per window")
parser.add_argument("--scope", required=True, help="scope of the chip, such as scan_tb.dut")
parser.add_argument("--window", nargs=3, action="append", required=True, metavar=("NAME", "FROM_NS", "TO_NS"))
args = parser.parse_args()
windows = []
for name, begin, end in args.window:
    try:
        windows.append((name, float(begin) * 1000.0, float(end) * 1000.0))
    except ValueError:
        sys.exit(f"vcd_activity: unreadable window {name} {begin} {end}")
    if windows[-1][2] <= windows[-1][1]:
        sys.exit(f"vcd_activity: empty window {name}")
wanted = args.scope.split(".")

# Read the declarations
# Only the chip's own scope is kept, since the netlist is flat. A vector becomes one entry per bit,
# named as the netlist names its bits.
scope = []
bits = {}
names = []
timescale_ps = None
stream = open(args.vcd, "r", buffering=1 << 22)
header = []
for line in stream:
    header.append(line)
    if "$enddefinitions" in line:
        break
else:
    sys.exit("vcd_activity: no $enddefinitions in " + args.vcd)
tokens = " ".join(header).split()
index = 0
while index < len(tokens):
    token = tokens[index]
    if token == "$timescale":
        text = ""
        index += 1
        while tokens[index] != "$end":
            text += tokens[index]
            index += 1
        units = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6, "ms": 1e9, "s": 1e12}
        number = text.rstrip("fpnums")
        unit = text[len(number):]
        if unit not in units or not number.isdigit():
            sys.exit(f"vcd_activity: unreadable timescale {text}")
        timescale_ps = int(number) * units[unit]
    elif token == "$scope":
        scope.append(tokens[index + 2])
        index += 3
    elif token == "$upscope":
        scope.pop()
        index += 1
    elif token == "$var":
        width = int(tokens[index + 2])
        code = tokens[index + 3]
        name = tokens[index + 4]
        end = tokens.index("$end", index)
        select = tokens[index + 5] if end == index + 6 else ""
        index = end
        if scope == wanted:
            # Write an escaped name as the DEF does, with its brackets escaped
            if name.startswith("\\"):
                name = name[1:].replace("[", "\\[").replace("]", "\\]")
            if width == 1:
                entries = [(name if not select else name + select, 0)]
            else:
                if not select.startswith("[") or ":" not in select:
                    sys.exit(f"vcd_activity: vector {name} has no range")
                high, low = (int(part) for part in select[1:-1].split(":"))
                step = -1 if high >= low else 1
                entries = [(f"{name}[{bit}]", position)
                           for position, bit in enumerate(range(high, low + step, step))]
            slots = bits.setdefault(code, [width, []])
            for entry_name, position in entries:
                slots[1].append((len(names), position))
                names.append(entry_name)
    index += 1
if timescale_ps is None:
    sys.exit("vcd_activity: no timescale")
if not names:
    sys.exit(f"vcd_activity: no net in scope {args.scope}")
print(f"vcd_activity: {len(names)} nets in {args.scope}, timescale {timescale_ps:g} ps", flush=True)

# Follow the values
# A value counts once time moves on, so that several steps in one instant make no toggle. Only
# changes between 0 and 1 are toggles, and each window counts those inside it.
count = len(names)
value = ["x"] * count
settled = ["x"] * count
since = [0.0] * count
toggles = [[0] * count for _ in windows]
high_ps = [[0.0] * count for _ in windows]
changed = set()
now = None
first = None


def settle(time_ps):
    for net in changed:
        old = settled[net]
        new = value[net]
        if old == new:
            continue
        for index, (_, begin, end) in enumerate(windows):
            if old in "01" and new in "01" and begin < time_ps <= end:
                toggles[index][net] += 1
            if old == "1":
                high_ps[index][net] += max(0.0, min(time_ps, end) - max(since[net], begin))
        since[net] = time_ps
        settled[net] = new
    changed.clear()


lines = 0
for line in stream:
    lines += 1
    head = line[0]
    if head == "#":
        time_ps = int(line[1:]) * timescale_ps
        if now is not None and time_ps != now:
            settle(now)
        now = time_ps
        if first is None:
            first = time_ps
    elif head in "01xzXZ":
        slot = bits.get(line[1:].strip())
        if slot:
            for net, _ in slot[1]:
                value[net] = head.lower()
                changed.add(net)
    elif head in "bB":
        text, code = line[1:].split()
        slot = bits.get(code)
        if slot:
            width = slot[0]
            text = text.lower().rjust(width, text[0] if text[0] in "xz" else "0")
            for net, position in slot[1]:
                value[net] = text[position]
                changed.add(net)
    elif head in "$rR" or not line.strip():
        continue
    else:
        sys.exit(f"vcd_activity: unreadable line {lines}: {line.strip()}")
if now is None:
    sys.exit("vcd_activity: the dump holds no time step")
settle(now)
print(f"vcd_activity: {lines} lines from {first / 1000:.1f} to {now / 1000:.1f} ns", flush=True)

# Write one file per window, a line per net: name, toggles, high time in ns
os.makedirs(args.output, exist_ok=True)
for index, (name, begin, end) in enumerate(windows):
    if begin < first or end > now:
        sys.exit(f"vcd_activity: window {name} lies outside the dump")
    for net in range(count):
        if settled[net] == "1":
            high_ps[index][net] += max(0.0, end - max(since[net], begin))
    unknown = [names[net] for net in range(count)
               if toggles[index][net] == 0 and settled[net] not in "01"]
    path = os.path.join(args.output, name + ".act")
    with open(path, "w") as result:
        result.write(f"# Generated by flow/vcd_activity.py from {args.vcd}\n")
        result.write(f"# window_ns {begin / 1000:.4f} {end / 1000:.4f}\n")
        for net in range(count):
            result.write(f"{names[net]} {toggles[index][net]} {high_ps[index][net] / 1000:.4f}\n")
    print(f"vcd_activity: {name} from {begin / 1000:.1f} to {end / 1000:.1f} ns, "
          f"{sum(toggles[index])} toggles, {len(unknown)} nets unknown at the end, written to {path}",
          flush=True)
