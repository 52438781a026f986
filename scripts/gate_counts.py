#!/usr/bin/env python3
# Gated clock edge counts

import argparse
import csv
import re
import sys

MACROS = ["u_rb0", "u_rb1", "u_rb2", "u_rb3", "u_stage0", "u_stage1"]

# Gates of the power-recovery revision
REVISION_GATES = (
    [f"{macro}.u_clock_gate.u_icg" for macro in MACROS]
    + [f"u_deskew.g_link[{link}].u_{kind}_gate.u_icg" for link in range(4) for kind in ("capture", "write")]
    + [f"u_raster.g_read_data[{link}].u_clock_gate.u_icg" for link in range(4)]
    + [f"u_raster.g_quad[{quad}].u_clock_gate.u_icg" for quad in range(4)]
    + [f"u_lanes.g_storage_group[{group}].u_clock_gate.u_icg" for group in range(4)]
    + ["u_packer.u_clock_gate.u_icg", "u_staging.u_clock_gate.u_icg"]
)

RESET_FLOP = "u_core_rst_sync.release_stage[1]"


def gate_list(names):
    if not names or names == ["all"]:
        return list(REVISION_GATES)
    return names


def escaped(name):
    return f"\\{name} "


def netlist_instances(path):
    """Return {instance: cell} for every cell instance of the netlist."""
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+\\(\S+)\s+\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                instances[match.group(2)] = match.group(1)
    return instances


def wrapper_of(gate):
    return gate[: -len(".u_icg")] if gate.endswith(".u_icg") else gate


def find_cells(gates, instances, netlist):
    """Map each listed gate to its cell, which may sit in a generate block of the wrapper."""
    cells = {}
    clock_gates = {name for name, cell in instances.items() if cell.startswith("ICG")}
    for gate in gates:
        pattern = re.compile(re.escape(wrapper_of(gate)) + r"(\.\w+(\[\d+\])?)?\.u_icg")
        found = sorted(name for name in clock_gates if pattern.fullmatch(name))
        if len(found) == 1:
            cells[gate] = found[0]
            if found[0] != gate:
                print(f"gate_counts: {gate} is the cell {found[0]}")
        else:
            print(f"gate_counts: FAIL, {len(found)} clock gate cells for {gate} in {netlist}")
    for name in sorted(clock_gates - set(cells.values())):
        print(f"gate_counts: FAIL, clock gate {name} of the netlist has no required count")
    return cells if len(cells) == len(gates) and len(cells) == len(clock_gates) else None


def write_probes(arguments):
    gates = gate_list(arguments.gates)
    lines = []
    if arguments.netlist:
        print(f"gate_counts: reading {arguments.netlist}", flush=True)
        instances = netlist_instances(arguments.netlist)
        cells = find_cells(gates, instances, arguments.netlist)
        reset_flops = [name for name, cell in instances.items()
                       if (name == RESET_FLOP or name.startswith(RESET_FLOP + "$")) and "DFF" in cell]
        if len(reset_flops) != 1:
            print(f"gate_counts: FAIL, {len(reset_flops)} flops named {RESET_FLOP} in {arguments.netlist}")
        macro_pins = [f"{macro}.u_macro" for macro in MACROS]
        for macro in macro_pins:
            if macro not in instances:
                print(f"gate_counts: FAIL, no macro {macro} in {arguments.netlist}")
        if cells is None or len(reset_flops) != 1 or any(macro not in instances for macro in macro_pins):
            return 1
        print(f"gate_counts: {len(gates)} gates, {len(macro_pins)} macros, reset at {reset_flops[0]}")
        clock_pin = {gate: f"{escaped(cells[gate])}.CLK" for gate in gates}
        output_pin = {gate: f"{escaped(cells[gate])}.GCLK" for gate in gates}
        enable_pin = {gate: f"{escaped(cells[gate])}.ENA" for gate in gates}
        macro_pin = {macro: escaped(macro + ".u_macro") for macro in MACROS}
        # The synchronizer's flop holds the complement of its stage, so QN is the reset
        lines.append(f"  assign rst = {escaped(reset_flops[0])}.QN;")
    else:
        # The RTL is probed at the wrapper's ports, which are the cell's
        clock_pin = {gate: f"{wrapper_of(gate)}.clk" for gate in gates}
        output_pin = {gate: f"{wrapper_of(gate)}.gclk" for gate in gates}
        enable_pin = {gate: f"{wrapper_of(gate)}.enable" for gate in gates}
        macro_pin = {macro: macro + ".u_macro" for macro in MACROS}
        print(f"gate_counts: {len(gates)} gates and {len(MACROS)} macros in the RTL")

    # Declare the probes and name them
    header = [
        f"  localparam int GATES = {len(gates)};",
        f"  localparam int MACROS = {len(MACROS)};",
        "",
        "  string gate_name [GATES];",
        "  string macro_name[MACROS];",
        "  logic  gate_clock [GATES];",
        "  logic  gate_output[GATES];",
        "  logic  macro_ce   [MACROS];",
        "  logic  macro_clock[MACROS];",
        "",
    ]
    body = []
    for index, gate in enumerate(gates):
        body.append(f"  assign gate_clock[{index}]  = {clock_pin[gate]};")
        body.append(f"  assign gate_output[{index}] = {output_pin[gate]};")
    for index, macro in enumerate(MACROS):
        body.append(f"  assign macro_ce[{index}]    = {macro_pin[macro]}.ce_in;")
        body.append(f"  assign macro_clock[{index}] = {macro_pin[macro]}.clk;")
    body.append("")
    body.append("  initial begin")
    for index, gate in enumerate(gates):
        body.append(f'    gate_name[{index}] = "{gate}";')
    for index, macro in enumerate(MACROS):
        body.append(f'    macro_name[{index}] = "{macro}.u_macro";')
    body.append("  end")

    # Hold one gate open on request
    body += [
        "",
        "  string held_gate;",
        "",
        "  initial begin",
        '    if ($value$plusargs("hold_open=%s", held_gate)) begin',
        "      case (held_gate)",
    ]
    for gate in gates:
        body.append(f'        "{gate}": force {enable_pin[gate]} = 1\'b1;')
    body += [
        '        default: $fatal(1, "gate_counts: no gate %s to hold open", held_gate);',
        "      endcase",
        '      $display("gate_counts: %s held open", held_gate);',
        "    end",
        "  end",
    ]

    with open(arguments.out, "w") as probes:
        probes.write("// Gate and macro probes\n\n")
        probes.write("\n".join(header + lines + [""] + body) + "\n")
    print(f"gate_counts: wrote {arguments.out}")
    return 0


def read_table(path):
    rows = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            rows[(row["item"], row["quantity"])] = row
    return rows


def number(rows, item, quantity, window):
    row = rows.get((item, quantity))
    if row is None or not row[window].isdigit():
        return None
    return int(row[window])


def compare(arguments):
    gates = gate_list(arguments.gates)
    required_rows = read_table(arguments.required)
    measured_rows = read_table(arguments.measured)
    windows = {"whole_run": "whole run", "after_release": "after the core reset's release"}
    failures = 0

    # The two runs must have seen the same cycles
    for window, label in windows.items():
        required_cycles = number(required_rows, "core_clk", "cycles", window)
        measured_cycles = number(measured_rows, "core_clk", "cycles", window)
        print(f"gate_count: {measured_cycles} core_clk cycles measured, {required_cycles} in the RTL run ({label})")
        if required_cycles is None or required_cycles != measured_cycles:
            print("gate_count: FAIL, the runs differ in core_clk cycles")
            failures += 1

    # Required cycles by gate and window
    required = {}
    for row in required_rows.values():
        if row["gate"] != "-":
            for window in windows:
                if row[window].isdigit():
                    required[row["gate"], window] = int(row[window])

    # Each gate's edges, whole run first
    print(f"gate_count: {'gate':<46} {'clock':>8} {'edges':>8} {'required':>8} {'duty %':>7}  verdict")
    for gate in gates:
        problems = []
        figures = {}
        for window, label in windows.items():
            clock = number(measured_rows, gate, "clock", window)
            edges = number(measured_rows, gate, "edges", window)
            needed = required.get((gate, window))
            figures[window] = (clock, edges, needed)
            if clock is None or edges is None:
                problems.append(f"not measured ({label})")
            elif needed is None:
                problems.append(f"no required count ({label})")
            elif edges != needed:
                problems.append(f"{edges - needed:+d} edges against the required cycles ({label})")
        clock, edges, needed = figures["whole_run"]
        if clock is not None and edges == clock:
            problems.append("never closes")
        unknown = number(measured_rows, gate, "unknown", "after_release")
        if unknown:
            problems.append(f"{unknown} unknown gated clock changes")
        duty = f"{100.0 * edges / clock:7.2f}" if clock and edges is not None else f"{'-':>7}"
        verdict = "ok" if not problems else "FAIL, " + ", ".join(problems)
        shown = [value if value is not None else "-" for value in (clock, edges, needed)]
        print(f"gate_count: {gate:<46} {shown[0]:>8} {shown[1]:>8} {shown[2]:>8} {duty}  {verdict}")
        if problems:
            failures += 1

    # Every cycle with ce high must reach the macro's clock pin
    for macro in MACROS:
        pin = f"{macro}.u_macro"
        enabled = number(measured_rows, pin, "enabled", "whole_run")
        dropped = number(measured_rows, pin, "dropped", "whole_run")
        unknown = number(measured_rows, pin, "unknown", "after_release")
        expected = number(required_rows, macro, "enabled", "whole_run")
        problems = []
        if enabled is None or dropped is None:
            problems.append("not measured")
        else:
            if dropped:
                problems.append(f"{dropped} cycles with ce high and no clock edge")
            if unknown:
                problems.append(f"{unknown} cycles with ce unknown")
            if expected is None or enabled != expected:
                problems.append(f"ce high in {enabled} cycles against {expected} in the RTL run")
        verdict = "ok" if not problems else "FAIL, " + ", ".join(problems)
        print(f"gate_count: {pin:<46} ce high in {enabled if enabled is not None else '-'} cycles, "
              f"{dropped if dropped is not None else '-'} dropped  {verdict}")
        if problems:
            failures += 1

    if failures:
        print(f"gate_count: FAIL, {failures} failures")
        return 1
    print(f"gate_count: PASS, {len(gates)} gates and {len(MACROS)} macros")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Gated clock edge counts")
    commands = parser.add_subparsers(dest="command", required=True)

    probes = commands.add_parser("probes", help="write the gate and macro probes for a run")
    probes.add_argument("--netlist", help="netlist to probe; the RTL when left out")
    probes.add_argument("--gates", nargs="*", default=[], help="gate instances, all of the revision's by default")
    probes.add_argument("--out", required=True)

    check = commands.add_parser("compare", help="compare measured edges with the RTL's required cycles")
    check.add_argument("--required", required=True, help="counts of a run on the RTL")
    check.add_argument("--measured", required=True, help="edges of the run to judge")
    check.add_argument("--gates", nargs="*", default=[])

    arguments = parser.parse_args()
    if arguments.command == "probes":
        return write_probes(arguments)
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
