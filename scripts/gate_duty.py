#!/usr/bin/env python3
# Courser-CSD clock gate duty

import argparse
import re
import sys
from collections import OrderedDict

GATE_CELL = "sg13g2_slgcp_1"
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    """Return the gates with their clocks and gated nets, and the clock net of every flop."""
    gates = OrderedDict()
    flops = []
    text = open(path).read()
    for master, name, body in INSTANCE.findall(text):
        pins = dict(PIN.findall(body))
        name = name.lstrip("\\")
        if master == GATE_CELL:
            for pin in ("CLK", "GATE", "SCE", "GCLK"):
                if pin not in pins:
                    sys.exit(f"gate_duty: {name} has no {pin} pin in {path}")
            gates[name] = pins
        elif re.match(r"sg13g2_s?dfrbpq?_\d$", master):
            flops.append((name, pins.get("CLK", "")))
    if not gates:
        sys.exit(f"gate_duty: no {GATE_CELL} in {path}")
    return gates, flops


def group_of(gate):
    """Name a gate's group: the instance path without the gate cell and the channel indexes."""
    path = re.sub(r"\.u_cell$", "", gate)
    path = re.sub(r"\.u_gate$", "", path)
    return re.sub(r"\[\d+\]", "[]", path)


def source_clock(gate):
    return "smp_clk" if ".u_link." in gate else "clk"


def rtl_path(gate):
    """Turn a flat netlist name into the testbench's hierarchical path of the wrapper's output."""
    wrapper = re.sub(r"\.u_cell$", "", gate)
    return "bench.dut." + wrapper + ".gated_clk"


# Write a testbench top that counts the edges of every gated clock
def write_probe(args):
    gates, _ = read_netlist(args.netlist)
    lines = ["// Clock gate edge counter", "", "`timescale 1ns/1ps", "", "module gate_duty_tb;", "",
             "  courser_tb bench ();", "",
             "  longint clk_edges;", "  longint smp_clk_edges;",
             f"  longint gated_edges [{len(gates)}];", "",
             "  initial begin", "    clk_edges = 0;", "    smp_clk_edges = 0;",
             "    foreach (gated_edges[index]) gated_edges[index] = 0;", "  end", "",
             "  always @(posedge bench.dut.u_core.clk) clk_edges++;",
             "  always @(posedge bench.dut.u_core.smp_clk) smp_clk_edges++;", ""]
    for index, gate in enumerate(gates):
        lines.append(f"  always @(posedge {rtl_path(gate)}) gated_edges[{index}]++;")
    lines += ["", "  final begin"]
    for index, gate in enumerate(gates):
        total = "smp_clk_edges" if source_clock(gate) == "smp_clk" else "clk_edges"
        lines.append(f'    $display("gate_duty: {gate} %0d %0d", gated_edges[{index}], {total});')
    lines += ["  end", "", "endmodule", ""]
    open(args.output, "w").write("\n".join(lines))
    print(f"gate_duty: probe for {len(gates)} gates written to {args.output}")


# Read the counts and the registers below each gate
def write_report(args):
    gates, flops = read_netlist(args.netlist)
    below = {gate: 0 for gate in gates}
    by_net = {pins["GCLK"]: gate for gate, pins in gates.items()}
    for _, clock in flops:
        if clock in by_net:
            below[by_net[clock]] += 1
    counts = {}
    for line in open(args.log):
        match = re.match(r"^gate_duty: (\S+) (\d+) (\d+)\s*$", line)
        if match:
            counts[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    missing = [gate for gate in gates if gate not in counts]
    if missing:
        sys.exit(f"gate_duty: {len(missing)} gates have no count in {args.log}, first {missing[0]}")
    for gate in gates:
        if below[gate] == 0:
            sys.exit(f"gate_duty: {gate} clocks no register")
        if counts[gate][1] == 0:
            sys.exit(f"gate_duty: no {source_clock(gate)} edge counted for {gate}")

    # Sum up each group
    groups = OrderedDict()
    for gate in gates:
        group = groups.setdefault(group_of(gate), {"gates": 0, "registers": 0, "edges": 0, "total": 0,
                                                    "clock": source_clock(gate)})
        group["gates"] += 1
        group["registers"] += below[gate]
        group["edges"] += counts[gate][0] * below[gate]
        group["total"] += counts[gate][1] * below[gate]
    rows = [("group", "clock", "gates", "registers", "duty_pct")]
    gated = 0
    for name, group in groups.items():
        duty = 100.0 * group["edges"] / group["total"]
        rows.append((name, group["clock"], str(group["gates"]), str(group["registers"]), f"{duty:.2f}"))
        gated += group["registers"]
    text = "\n".join(",".join(row) for row in rows) + "\n"
    open(args.output, "w").write(text)
    sys.stdout.write(text)
    print(f"gate_duty: {len(gates)} gates, {gated} registers below them, {len(flops)} registers in all")


parser = argparse.ArgumentParser(description="Measure how often each clock gate opens")
commands = parser.add_subparsers(dest="command", required=True)
probe = commands.add_parser("probe", help="write the edge counter for the gates of a netlist")
probe.add_argument("netlist")
probe.add_argument("output")
report = commands.add_parser("report", help="sum up the counts of a simulation by group")
report.add_argument("netlist")
report.add_argument("log")
report.add_argument("output")
args = parser.parse_args()
if args.command == "probe":
    write_probe(args)
else:
    write_report(args)
