#!/usr/bin/env python3
"""Tree comparison of two placements"""

import re
import sys

LIMIT_PS = 5.0


def read_levels(folder):
    summary = None
    groups = {}
    with open(f"{folder}/levels_ss.log") as log:
        section = None
        for line in log:
            match = re.match(r"clock_levels: (\S+) ss, (\d+) sinks, skew ([-0-9.]+) ps, insertion ([-0-9.]+) ps", line)
            if match:
                summary = (int(match.group(2)), float(match.group(3)), float(match.group(4)))
            if line.startswith("Sink groups"):
                section = "groups"
                continue
            if line.startswith("Sinks by trunk cell"):
                section = "trunk"
                continue
            if section == "trunk":
                words = line.split()
                if not words:
                    section = None
                elif words[0] != "cell":
                    groups[f"below {words[0]}"] = float(words[4])
                continue
            if section == "groups":
                words = line.split()
                if not words:
                    section = None
                elif words[0] in ("gated", "ungated", "macro"):
                    groups[f"{words[0]} {words[1]}"] = float(words[8])
    if summary is None or not groups:
        raise SystemExit(f"clock_swing: FAIL, no tree figures in {folder}/levels_ss.log")
    # Take each trunk cell's arrival as the trunk delivers it
    # A tap's output also carries the load of the leaves that the builder
    # hangs on it, so a tap is taken at its input, every other trunk cell at
    # its output, whose loads are trunk cells alone.
    taps = {}
    with open(f"{folder}/levels_ss.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            if row["cell"].startswith("core_clk_tap_") and not row["cell"].endswith(tuple(f"_delay{i}" for i in range(1, 10))):
                taps[row["cell"] + " in"] = float(row["in_ps"])
            elif row["cell"].startswith("core_clk_"):
                taps[row["cell"]] = float(row["out_ps"])
    return summary, groups, taps


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: clock_swing.py FOLDER_A FOLDER_B")
    first, second = sys.argv[1:]
    (sinks_a, skew_a, insertion_a), groups_a, taps_a = read_levels(first)
    (sinks_b, skew_b, insertion_b), groups_b, taps_b = read_levels(second)
    failed = []

    # Compare the whole tree
    print(f"{'core_clk at ss':46s} {first.split('/')[-1]:>10s} {second.split('/')[-1]:>10s} {'diff':>8s}")
    for name, value_a, value_b in (("sinks", sinks_a, sinks_b), ("skew ps", skew_a, skew_b),
                                   ("insertion ps", insertion_a, insertion_b)):
        print(f"{name:46s} {value_a:10.1f} {value_b:10.1f} {value_b - value_a:8.1f}")
        if name != "sinks" and abs(value_b - value_a) > LIMIT_PS:
            failed.append(name)

    # Compare the trunk cells by name
    if set(taps_a) != set(taps_b):
        print("clock_swing: the two trees have different trunk cells")
        failed.append("trunk cells")
    for name in sorted(set(taps_a) & set(taps_b)):
        difference = taps_b[name] - taps_a[name]
        print(f"{name:46s} {taps_a[name]:10.1f} {taps_b[name]:10.1f} {difference:8.1f}")
        if abs(difference) > LIMIT_PS:
            failed.append(name)

    # Show the mean sink arrivals by unit and by trunk cell
    # The leaves below a tap are the builder's, and are shown, not judged.
    largest = ("", 0.0)
    for name in sorted(set(groups_a) | set(groups_b)):
        value_a = groups_a.get(name, float("nan"))
        value_b = groups_b.get(name, float("nan"))
        print(f"{'mean ' + name:46s} {value_a:10.1f} {value_b:10.1f} {value_b - value_a:8.1f}")
        if name.startswith("below") and abs(value_b - value_a) > abs(largest[1]):
            largest = (name, value_b - value_a)
    if largest[0]:
        print(f"clock_swing: largest change of a mean below one trunk cell: {largest[1]:.1f} ps, {largest[0]}")

    if failed:
        print(f"clock_swing: FAIL, over {LIMIT_PS:.0f} ps apart: {', '.join(failed)}")
        sys.exit(1)
    print(f"clock_swing: PASS, skew, insertion and {len(taps_a)} trunk cells within {LIMIT_PS:.0f} ps")


main()
