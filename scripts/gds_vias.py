#!/usr/bin/env python3
"""Via count of a merged GDS against its DEF."""

import argparse
import collections
import re
import sys

import klayout.db as db

KEYWORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"}


def def_vias(path):
    """Vias placed in the wiring of the nets and special nets, by name."""
    text = open(path).read()
    counts = collections.Counter()
    for section in ("SPECIALNETS", "NETS"):
        start = re.search(r"^%s \d+ ;$" % section, text, re.M)
        end = text.index("\nEND %s\n" % section, start.start())
        for name in re.findall(r"\)\s+([A-Za-z_]\w*)", text[start.end() : end]):
            if name not in KEYWORDS:
                counts[name] += 1
    return counts


def gds_vias(path):
    """Instances of via cells in the top cell, by via name."""
    layout = db.Layout()
    layout.read(path)
    counts = collections.Counter()
    for instance in layout.top_cell().each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            counts[name[len("VIA_") :]] += instance.size()
    return counts


def main():
    parser = argparse.ArgumentParser(description="Check that a merged GDS holds every via of its DEF.")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    arguments = parser.parse_args()

    # Count the vias of both layouts
    totals = {}
    failed = False
    for label, def_file, gds_file in (("base", arguments.base_def, arguments.base_gds),
                                      ("fix", arguments.def_file, arguments.gds)):
        expected = def_vias(def_file)
        found = gds_vias(gds_file)
        totals[label] = (sum(expected.values()), sum(found.values()))
        print("vias: %-4s %d in %s, %d in %s" % (label, totals[label][0], def_file, totals[label][1], gds_file))
        for name in sorted(set(expected) | set(found)):
            if expected[name] != found[name]:
                print("FAIL %s: %s placed %d times in the DEF and %d in the GDS" %
                      (label, name, expected[name], found[name]))
                failed = True

    # Compare the fix with the base
    change = totals["fix"][1] - totals["base"][1]
    print("eco: GDS vias %d against %d in the base GDS (%+d, %+d in the DEF)" %
          (totals["fix"][1], totals["base"][1], change, totals["fix"][0] - totals["base"][0]))
    if failed:
        sys.exit("vias: the GDS lost vias of its DEF")


if __name__ == "__main__":
    main()
