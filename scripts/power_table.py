#!/usr/bin/env python3
"""Power at the workload by class and unit, and the clock gating prediction."""

import argparse
import collections
import csv
import re
import sys

CLOCK_CELL = re.compile(r"^(BUF|HB|INV|ICG)")
REGISTER_CELL = re.compile(r"^(SDFH|SDFL|DFF|DLL|DHL|ASYNC)")
CLOCK_PORTS = ("core_clk", "sdi_clk", "frl_clk", "ring_clk")
CLOCK_INPUTS = ("A", "CLK")
CLOCK_OUTPUTS = ("Y", "GCLK")


def bank_of(name):
    """Name the candidate bank of a register, or None"""
    match = re.match(r"u_deskew\.g_link\[(\d)\]\.(capture|pending)_", name)
    if match:
        kind = "capture" if match.group(2) == "capture" else "write"
        return f"deskew {kind} link {match.group(1)}"
    match = re.match(r"u_raster\.read_data\[(\d)\]", name)
    if match:
        return f"raster read_data link {match.group(1)}"
    match = re.match(r"u_raster\.quads\[(\d+)\]", name)
    if match:
        return f"raster quad {int(match.group(1)) // 60}"
    match = re.match(r"u_lanes\.storage\[(\d+)\]", name)
    if match:
        return f"lanes storage group {int(match.group(1)) // 8}"
    return None


def unit_of(name):
    """Name the top-level unit of an instance"""
    first = name.split(".")[0]
    if first.startswith("g_ingress["):
        return "ingress"
    if first.startswith("spare_"):
        return "spares"
    if first.startswith("scan_lockup"):
        return "scan lockup"
    return first


def read_netlist(path):
    """Return each instance's cell and pin nets, and each net's loads"""
    text = open(path).read()
    cells = {}
    loads = collections.defaultdict(list)
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {pin_name: net.strip().lstrip("\\").strip() for pin_name, net in pin.findall(body)}
        cells[name] = (cell, pins)
        for pin_name, net in pins.items():
            loads[net].append((name, pin_name))
    if not cells:
        sys.exit(f"power_table: no instances read from {path}")
    return cells, loads


def trace_clocks(cells, loads):
    """Give each clock-network cell its clock and the gate above it"""
    network = {}
    sinks = collections.defaultdict(int)
    for port in CLOCK_PORTS:
        queue = [(port, None)]
        while queue:
            net, gate = queue.pop()
            for name, pin_name in loads.get(net, []):
                cell, pins = cells[name]
                if CLOCK_CELL.match(cell) and pin_name in CLOCK_INPUTS:
                    if name in network:
                        continue
                    below = name if cell.startswith("ICG") else gate
                    network[name] = (port, gate, cell.startswith("ICG"))
                    for output in CLOCK_OUTPUTS:
                        if output in pins:
                            queue.append((pins[output], below))
                elif not CLOCK_CELL.match(cell):
                    sinks[(port, gate)] += 1
    return network, sinks


def read_power(path):
    """Return each instance's cell and its internal, switching and leakage power in mW"""
    power = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"]] = (row["cell"], 1e3 * float(row["internal_w"]),
                                      1e3 * float(row["switching_w"]), 1e3 * float(row["leakage_w"]))
    if not power:
        sys.exit(f"power_table: no instances read from {path}")
    return power


def tree_name(port, gate, is_gate, name):
    """Name the part of a clock tree that a clock-network cell belongs to"""
    if port != "core_clk":
        return f"{port} tree"
    if is_gate:
        return "core_clk clock gates"
    if gate:
        return "core_clk below gates"
    if name.startswith("core_clk_"):
        return "core_clk trunk"
    return "core_clk leaves, ungated"


def read_duty(path):
    """Return each gated macro's and bank's open cycles over the whole run as a fraction"""
    rows = []
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    cycles = [int(row["whole_run"]) for row in rows if row["item"] == "core_clk" and row["quantity"] == "cycles"]
    if len(cycles) != 1:
        sys.exit(f"power_table: no core_clk cycle count in {path}")
    duty = {}
    for row in rows:
        if row["quantity"] != "open" or row["gate"] == "-":
            continue
        item = row["item"]
        name = None
        match = re.match(r"(u_rb\d|u_stage\d)$", item)
        if match:
            name = f"{item}.u_macro"
        match = re.match(r"u_deskew\.g_link\[(\d)\]\.(capture|pending)$", item)
        if match:
            name = f"deskew {'capture' if match.group(2) == 'capture' else 'write'} link {match.group(1)}"
        match = re.match(r"u_raster\.read_data\[(\d)\]$", item)
        if match:
            name = f"raster read_data link {match.group(1)}"
        match = re.match(r"u_raster\.quads\[(\d)\]$", item)
        if match:
            name = f"raster quad {match.group(1)}"
        match = re.match(r"u_lanes\.storage\[(\d+):(\d+)\]$", item)
        if match:
            name = f"lanes storage group {int(match.group(2)) // 8}"
        if name is None:
            sys.exit(f"power_table: unknown gated item {item} in {path}")
        duty[name] = int(row["whole_run"]) / cycles[0]
    if not duty:
        sys.exit(f"power_table: no gated item in {path}")
    return duty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="sign-off power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist of the same layout")
    parser.add_argument("--macro-mw", type=float, default=3.0, help="power that the specification counts for each macro")
    parser.add_argument("--total-mw", type=float, required=True, help="sign-off power_mw, which the table must add up to")
    parser.add_argument("--counts", help="workload counts (make workload-counts), for the prediction")
    parser.add_argument("--gates", type=int, default=0, help="clock gates that the prediction adds")
    arguments = parser.parse_args()

    print(f"power table: reading {arguments.netlist}")
    cells, loads = read_netlist(arguments.netlist)
    network, sinks = trace_clocks(cells, loads)
    print(f"power table: {len(cells)} instances, {len(network)} clock-network cells")
    power = read_power(arguments.instances)

    classes = collections.OrderedDict()
    registers = collections.defaultdict(lambda: [0, 0.0])
    banks = collections.defaultdict(lambda: [0, 0.0])
    macros = {}
    leakage = 0.0
    for name, (cell, internal, switching, leak) in power.items():
        if cell.startswith("fakeram"):
            macros[name] = (internal, switching + leak)
            continue
        leakage += leak
        dynamic = internal + switching
        if name in network:
            part = tree_name(*network[name], name)
        elif REGISTER_CELL.match(cell):
            part = "registers"
            registers[unit_of(name)][0] += 1
            registers[unit_of(name)][1] += dynamic
            bank = bank_of(name)
            if bank:
                banks[bank][0] += 1
                banks[bank][1] += dynamic
        else:
            part = "logic"
        classes[part] = classes.get(part, 0.0) + dynamic
    if len(macros) != 6:
        sys.exit(f"power_table: {len(macros)} macros in {arguments.instances}, expected 6")
    missing = [name for name in network if name not in power]
    if missing:
        sys.exit(f"power_table: {len(missing)} clock-network cells have no power, first {missing[0]}")

    rows = []
    rows.append(("macros, as the specification counts them", 6 * arguments.macro_mw))
    rows.append(("macro clock pins", sum(clock for clock, _ in macros.values())))
    rows.append(("macro other pins and leakage", sum(other for _, other in macros.values())))
    for part in ("core_clk trunk", "core_clk leaves, ungated", "core_clk clock gates", "core_clk below gates",
                 "sdi_clk tree", "frl_clk tree", "ring_clk tree"):
        rows.append((part, classes.pop(part, 0.0)))
    rows.append(("registers", classes.pop("registers", 0.0)))
    rows.append(("logic", classes.pop("logic", 0.0)))
    rows.append(("leakage of the standard cells", leakage))
    if classes:
        sys.exit(f"power_table: unsorted classes {list(classes)}")
    total = sum(value for _, value in rows)
    print()
    print(f"{'part':44s} {'mW':>8s}")
    for part, value in rows:
        print(f"{part:44s} {value:8.3f}")
    print(f"{'total':44s} {total:8.3f}")
    if abs(total - arguments.total_mw) > 0.01:
        sys.exit(f"power_table: the parts add up to {total:.3f} mW, sign-off gives {arguments.total_mw:.3f} mW")
    clock_total = sum(value for part, value in rows if "tree" in part or part.startswith("core_clk"))
    print(f"{'clock trees together':44s} {clock_total:8.3f}")

    print()
    print(f"{'registers by unit':28s} {'count':>6s} {'mW':>8s} {'uW each':>8s}")
    for unit, (count, value) in sorted(registers.items(), key=lambda item: -item[1][1]):
        if value >= 0.001:
            print(f"{unit:28s} {count:6d} {value:8.3f} {1e3 * value / count:8.3f}")

    core_leaf_sinks = sinks[("core_clk", None)]
    leaves = dict(rows)["core_clk leaves, ungated"]
    per_sink = leaves / core_leaf_sinks
    print()
    print(f"core_clk ungated leaves: {leaves:.3f} mW over {core_leaf_sinks} sinks, {1e3 * per_sink:.3f} uW a sink")
    print()
    print(f"{'candidate bank':28s} {'count':>6s} {'mW':>8s}")
    for bank, (count, value) in sorted(banks.items()):
        print(f"{bank:28s} {count:6d} {value:8.3f}")

    if not arguments.counts:
        return
    duty = read_duty(arguments.counts)
    print()
    print(f"prediction from {arguments.counts}")
    print(f"{'gated part':28s} {'duty':>6s} {'now mW':>8s} {'gated mW':>9s} {'clock mW saved':>15s}")
    saved_total = 0.0
    saved_clock = 0.0
    for name, (clock, _) in sorted(macros.items()):
        if name in duty:
            gated = clock * duty[name]
            saved_total += clock - gated
            print(f"{name:28s} {duty[name]:6.3f} {clock:8.3f} {gated:9.3f} {0.0:15.3f}")
    for bank, (count, value) in sorted(banks.items()):
        if bank not in duty:
            continue
        gated = value * duty[bank]
        clock_saved = per_sink * count * (1.0 - duty[bank])
        saved_total += value - gated + clock_saved
        saved_clock += clock_saved
        print(f"{bank:28s} {duty[bank]:6.3f} {value:8.3f} {gated:9.3f} {clock_saved:15.3f}")
    unknown = [name for name in duty if name not in macros and name not in banks]
    if unknown:
        sys.exit(f"power_table: no such macro or bank: {', '.join(unknown)}")
    gate_cost = arguments.gates * dict(rows)["core_clk clock gates"] / 2
    print(f"added clock gates: {arguments.gates}, about {gate_cost:.3f} mW at the cost of the two gates of release 1.3")
    print(f"predicted power_mw       {total - saved_total + gate_cost:8.3f}  (now {total:.3f})")
    print(f"predicted clock_power_mw {clock_total - saved_clock + gate_cost:8.3f}  (now {clock_total:.3f})")


if __name__ == "__main__":
    main()
