#!/usr/bin/env python3
# Courser-CSD broken chain cases

import csv
import re
import sys


def statement(text, name):
    escaped = re.escape(name)
    match = re.search(rf"(?m)^\s*\S+\s+\\?{escaped}\s+\(", text)
    if match is None:
        sys.exit(f"break_chain: {name} is not in the netlist")
    return match.start(), text.index(";", match.end()) + 1


def pin_net(body, pin):
    match = re.search(rf"\.{pin}\(([^()]*)\)", body)
    if match is None:
        sys.exit(f"break_chain: no pin {pin} in {body[:60]}")
    return match.group(1)


def set_pin(text, name, pin, net):
    start, end = statement(text, name)
    body = re.sub(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", text[start:end])
    return text[:start] + body + text[end:]


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("swap", "unlatch", "unlatch-fall", "gate-enable"):
        sys.exit("usage: break_chain.py swap|unlatch|unlatch-fall|gate-enable CHAIN_MAP NETLIST BROKEN")
    case, map_file, netlist, broken = sys.argv[1:]
    with open(map_file, newline="") as stream:
        rows = [[field.replace("\\", "") for field in row]
                for row in csv.reader(stream) if row and not row[0].startswith("#")][1:]
    with open(netlist) as stream:
        text = stream.read()

    # Swap the scan inputs of two neighbours in the middle of chain 3
    if case == "swap":
        chain = [row[2] for row in rows if row[0] == "3"]
        first, second = chain[len(chain) // 2], chain[len(chain) // 2 + 1]
        first_net = pin_net(text[slice(*statement(text, first))], "SCD")
        second_net = pin_net(text[slice(*statement(text, second))], "SCD")
        text = set_pin(text, first, "SCD", second_net)
        text = set_pin(text, second, "SCD", first_net)
        print(f"break_chain: swapped the scan inputs of {first} and {second}")

    # Drive the first clock gate's test enable from its functional enable
    elif case == "gate-enable":
        match = re.search(r"(?m)^\s*sg13g2_slgcp_\d+\s+(\\?\S+)\s+\(", text)
        if match is None:
            sys.exit(f"break_chain: {netlist} has no clock gate")
        gate = match.group(1).lstrip("\\")
        enable = pin_net(text[slice(*statement(text, gate))], "GATE")
        text = set_pin(text, gate, "SCE", enable)
        print(f"break_chain: {gate} takes its test enable from {enable}")

    # Take out the first lockup latch, or the first in front of a falling edge, and join its
    # neighbours
    else:
        latched = [row for row in rows if row[5] and (case == "unlatch" or row[4] == "fall")]
        if not latched:
            sys.exit(f"break_chain: {map_file} has no lockup latch for {case}")
        row = latched[0]
        latch, flop = row[5], row[2]
        start, end = statement(text, latch)
        data_net = pin_net(text[start:end], "D")
        text = text[:start] + text[end:]
        text = set_pin(text, flop, "SCD", data_net)
        print(f"break_chain: removed {latch} in front of {flop}")

    with open(broken, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
