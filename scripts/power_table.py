#!/usr/bin/env python3
# Courser-CSD power by unit and by clock gate group

import argparse
import csv
import re
import sys
from collections import Counter, OrderedDict, defaultdict

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"X", "Y", "GCLK", "Q", "Q_N", "p2c"}
FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d$")
GATE = re.compile(r"sg13g2_slgcp_\d$")
TREE = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
UNITS = [("u_core.u_link.", "smp_link"), ("u_core.u_cfg.", "cfg_decoder"), ("u_core.u_chirp.", "chirp_gen"),
         ("u_core.u_dechirp.", "dechirp"), ("u_core.u_table.", "table_mem"), ("u_core.u_delay.", "delay_line"),
         ("u_core.u_sched.", "hop_sched"), ("u_core.g_lane", "bin_lane (2)"), ("u_core.u_bin_store.", "bin_store"),
         ("u_core.u_peak.u_refine.", "peak_refine"), ("u_core.u_peak.", "peak_detect"),
         ("u_core.u_framer.", "report_framer"), ("u_core.u_tap.", "jtag_tap"), ("u_core.u_bist.", "mbist_ctrl"),
         ("u_core.", "courser_core, top")]


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return "courser_core, top"


def register_name(name):
    """Strip what synthesis appends to a register's RTL name."""
    return re.sub(r"\$_\w+$", "", name)


class Build:
    """One layout: its cells, the clock tree below each driver, and each instance's power."""

    def __init__(self, netlist, power):
        self.cells = {}
        self.drives = {}
        loads = defaultdict(list)
        text = open(netlist).read()
        for master, name, body in INSTANCE.findall(text):
            name = name.lstrip("\\")
            pins = {pin: net.lstrip("\\").strip() for pin, net in PIN.findall(body)}
            self.cells[name] = master
            for pin, net in pins.items():
                if pin in ("X", "Y", "GCLK", "p2c"):
                    self.drives[name] = net
                elif pin not in OUTPUTS:
                    loads[net].append((name, pin))
        if not self.cells:
            sys.exit(f"power_table: no cells read from {netlist}")
        self.loads = loads
        self.power = {}
        for row in csv.DictReader(open(power), delimiter="\t"):
            self.power[row["instance"]] = float(row["total_w"])
        missing = [name for name in self.cells if name not in self.power and not name.startswith(("FILLER", "TAP"))]
        if len(missing) > len(self.cells) // 100:
            sys.exit(f"power_table: {len(missing)} cells of {netlist} have no power in {power}")
        self.gates = {name for name, master in self.cells.items() if GATE.match(master)}
        self.tree = set()
        self.sinks = {}
        sys.setrecursionlimit(20000)

        # Walk each clock from its input pad through buffers, inverters, delay cells and gates
        for pad in ("u_pad_clk", "u_pad_smp_clk", "u_pad_tck"):
            if pad not in self.drives:
                sys.exit(f"power_table: no clock pad {pad} in {netlist}")
            queue = [pad]
            while queue:
                driver = queue.pop()
                for load, pin in self.loads.get(self.drives.get(driver), []):
                    master = self.cells.get(load, "")
                    if (TREE.match(master) or GATE.match(master)) and load not in self.tree:
                        self.tree.add(load)
                        queue.append(load)
        self.tree -= self.gates

    def below(self, name):
        """Flop clock pins reached from a driver through tree cells and gates."""
        if name in self.sinks:
            return self.sinks[name]
        found = []
        for load, pin in self.loads.get(self.drives.get(name), []):
            if load in self.tree or load in self.gates:
                found += self.below(load)
            elif pin == "CLK" and FLOP.match(self.cells.get(load, "")):
                found.append(load)
        self.sinks[name] = found
        return found

    def shares(self):
        """Share each tree cell's and gate's power out over the flops below it."""
        share = Counter()
        for name in self.tree | self.gates:
            flops = self.below(name)
            for flop in flops:
                share[flop] += self.power.get(name, 0.0) / len(flops)
        return share


def by_unit(build):
    table = OrderedDict((unit, Counter()) for _, unit in UNITS)
    share = build.shares()
    for name, master in build.cells.items():
        if FLOP.match(master):
            row = table[unit_of(name)]
            row["registers"] += 1
            row["register_mw"] += build.power.get(name, 0.0) * 1e3
            row["tree_mw"] += share[name] * 1e3
        elif GATE.match(master):
            table[unit_of(name)]["gates"] += 1
    rest = Counter()
    for name, master in build.cells.items():
        watts = build.power.get(name, 0.0) * 1e3
        if FLOP.match(master):
            continue
        if name in build.tree or name in build.gates:
            continue
        if master.startswith("RM_"):
            rest["SRAMs"] += watts
        elif master.startswith("sg13g2_IOPad"):
            rest["pads"] += watts
        else:
            rest["other logic"] += watts
    clock = sum(build.power.get(name, 0.0) for name in build.tree | build.gates) * 1e3
    rest["clock tree to SRAMs and pads"] = clock - sum(row["tree_mw"] for row in table.values())
    return table, rest


def groups_of(build):
    """Name every register below a gate after the gate's group."""
    group = {}
    for gate in build.gates:
        name = re.sub(r"\.u_cell$", "", gate)
        name = re.sub(r"\.u_gate$", "", name)
        name = re.sub(r"\[\d+\]", "[]", name)
        name = re.sub(r"^u_core\.", "", name)
        for flop in build.below(gate):
            group[register_name(flop)] = name
    return group


def by_group(build, group):
    share = build.shares()
    table = defaultdict(Counter)
    for name, master in build.cells.items():
        if FLOP.match(master):
            key = group.get(register_name(name), "ungated")
            table[key]["registers"] += 1
            table[key]["mw"] += (build.power.get(name, 0.0) + share[name]) * 1e3
    return table


def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


parser = argparse.ArgumentParser(description="Compare two layouts' power by unit and by gate group")
parser.add_argument("--before", nargs=2, required=True, metavar=("NETLIST", "INSTANCES_TSV"))
parser.add_argument("--after", nargs=2, required=True, metavar=("NETLIST", "INSTANCES_TSV"))
parser.add_argument("--output", required=True)
args = parser.parse_args()

print("power_table: reading the layout before the change")
before = Build(*args.before)
print("power_table: reading the layout after the change")
after = Build(*args.after)
if not after.gates:
    sys.exit("power_table: the layout after the change has no clock gate")

# Units
units_before, rest_before = by_unit(before)
units_after, rest_after = by_unit(after)
rows = []
for unit in units_before:
    one, two = units_before[unit], units_after[unit]
    rows.append((unit, one["registers"], two["gates"], f"{one['register_mw'] + one['tree_mw']:.2f}",
                 f"{two['register_mw'] + two['tree_mw']:.2f}"))
for item in ("clock tree to SRAMs and pads", "other logic", "SRAMs", "pads"):
    rows.append((item, "", "", f"{rest_before[item]:.2f}", f"{rest_after[item]:.2f}"))
total_before = sum(before.power.values()) * 1e3
total_after = sum(after.power.values()) * 1e3
rows.append(("Total", sum(row["registers"] for row in units_before.values()),
             sum(row["gates"] for row in units_after.values()), f"{total_before:.2f}", f"{total_after:.2f}"))
unit_text = rst_table(("Unit", "Registers", "Gates", "Before (mW)", "After (mW)"), rows)

# Groups
group = groups_of(after)
groups_before = by_group(before, group)
groups_after = by_group(after, group)
rows = []
for name in sorted(groups_after, key=lambda key: -groups_before[key]["mw"]):
    rows.append((name, groups_after[name]["registers"], f"{groups_before[name]['mw']:.2f}",
                 f"{groups_after[name]['mw']:.2f}"))
group_text = rst_table(("Group", "Registers", "Before (mW)", "After (mW)"), rows)

open(args.output, "w").write(unit_text + "\n\n" + group_text + "\n")
print(unit_text)
print()
print(group_text)
print(f"power_table: {total_before:.2f} mW before, {total_after:.2f} mW after, {len(after.gates)} gates")
