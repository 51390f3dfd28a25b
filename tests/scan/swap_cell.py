#!/usr/bin/env python3
# Courser-CSD changed gate case

import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_chains import BUFFER, CheckError, Netlist  # noqa: E402

ORIGINAL = "sg13g2_nand2_1"
REPLACEMENT = "sg13g2_nor2_1"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: swap_cell.py CHAINS NETLIST BROKEN")
    chain_file, netlist_file, broken = sys.argv[1:]
    with open(chain_file, newline="") as stream:
        rows = [row for row in csv.reader(stream) if row and not row[0].startswith("#")][1:]
    flops = [row[2] for row in sorted(rows, key=lambda row: (int(row[0]), int(row[1])))
             if row[3] == "clk"]
    try:
        netlist = Netlist(netlist_file)
    except (OSError, CheckError, ValueError, IndexError) as problem:
        sys.exit(f"swap_cell: {netlist_file} cannot be read: {problem}")

    # Find the first clk flop in chain order whose D comes from a nand2, through buffers
    chosen = None
    for flop in flops:
        driver = netlist.driving(netlist.pins.get(flop, {}).get("D"))
        while driver is not None and BUFFER.match(netlist.cells[driver[0]]):
            driver = netlist.driving(netlist.pins[driver[0]].get("A"))
        if driver is not None and netlist.cells[driver[0]] == ORIGINAL:
            chosen = (driver[0], flop)
            break
    if chosen is None:
        sys.exit(f"swap_cell: no clk flop in {chain_file} takes its D from a {ORIGINAL}")
    gate, flop = chosen

    # Give that gate the other cell
    with open(netlist_file) as stream:
        text = stream.read()
    pattern = re.compile(rf"(?m)^(\s*){ORIGINAL}(\s+\\?{re.escape(gate)}\s+\()")
    text, count = pattern.subn(rf"\g<1>{REPLACEMENT}\g<2>", text)
    if count != 1:
        sys.exit(f"swap_cell: found {count} statements for {gate}")
    with open(broken, "w") as stream:
        stream.write(text)
    print(f"swap_cell: {gate} in front of {flop} is now a {REPLACEMENT}")


if __name__ == "__main__":
    main()
