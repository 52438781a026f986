#!/usr/bin/env python3
"""Metal-only fix splice."""

import argparse
import collections
import re
import sys

NET_START = re.compile(r"^    - ", re.M)
SECTION = re.compile(r"^([A-Z]+) \d+ ;\n", re.M)


class Def:
    def __init__(self, path):
        self.path = path
        text = open(path).read()
        start = re.search(r"^NETS (\d+) ;\n", text, re.M)
        end = text.index("\nEND NETS\n", start.start()) + 1
        self.head = text[: start.start()]
        self.count_line = start.group(0)
        self.tail = text[end + len("END NETS\n") :]
        self.nets = collections.OrderedDict()
        for statement in NET_START.split(text[start.end() : end])[1:]:
            statement = "    - " + statement
            self.nets[statement.split()[1]] = statement

    def sections(self):
        """Sections of the text before NETS, by name, the lines outside them as HEADER."""
        sections = {}
        outside = []
        position = 0
        for match in SECTION.finditer(self.head):
            if match.start() < position:
                continue
            outside.append(self.head[position : match.start()])
            end = self.head.index("\nEND %s\n" % match.group(1), match.start()) + len("\nEND %s\n" % match.group(1))
            sections[match.group(1)] = self.head[match.start() : end]
            position = end
        outside.append(self.head[position:])
        sections["HEADER"] = "".join(outside)
        return sections

    def vias(self):
        """Layers of each via that the VIAS section defines."""
        vias = {}
        section = self.sections().get("VIAS", "")
        for line in section.splitlines():
            match = re.match(r"\s*- (\S+)(.*);", line)
            if not match:
                continue
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
            if layers:
                vias[match.group(1)] = list(layers.groups())
            else:
                vias[match.group(1)] = sorted(set(re.findall(r"\+ RECT (\S+)", match.group(2))))
        return vias


def connections(statement):
    """The part of a net statement before its wiring."""
    return statement.split("\n      + ROUTED", 1)[0].rstrip(" ;\n")


def lef_layers_and_vias(path):
    order = []
    vias = {}
    via = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            order.append(words[1])
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif via is not None and words[0] == "LAYER":
            vias[via].append(words[1])
        elif via is not None and words[0] == "END" and words[1:] == [via]:
            via = None
    return order, vias


def wiring(statement, via_layers):
    """Wires, patches and vias of a net statement, each under its layers."""
    shapes = collections.defaultdict(collections.Counter)
    if "+ ROUTED" not in statement:
        return shapes
    routing = statement.split("+ ROUTED", 1)[1].rstrip(" ;\n")
    for part in re.split(r"\bNEW\b", routing):
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        style = []
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                size = 1 if token == "TAPER" else 2
                style.extend(tokens[index : index + size])
                index += size
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1 : close]
                last = points[-1] if points else (None, None)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                if len(points) > 1:
                    shapes[layer][("wire", tuple(style), points[-2], points[-1])] += 1
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                shapes[layer][("rect", points[-1], tuple(tokens[index + 2 : close]))] += 1
                index = close + 1
            elif token == "VIRTUAL":
                close = tokens.index(")", index)
                values = tokens[index + 2 : close]
                points.append((int(values[0]), int(values[1])))
                index = close + 1
            else:
                if token not in via_layers:
                    raise ValueError("unknown via or keyword %s in %s" % (token, statement.split()[1]))
                for via_layer in via_layers[token]:
                    shapes[via_layer][("via", token, points[-1])] += 1
                index += 1
    return shapes


def compare(label, base, other, changed, failures):
    """Hold every part of a DEF outside the changed nets to the base."""
    base_sections = base.sections()
    other_sections = other.sections()
    for name in sorted(set(base_sections) | set(other_sections)):
        if base_sections.get(name) != other_sections.get(name):
            failures.append("%s: section %s differs from %s" % (label, name, base.path))
    if base.head != other.head and not failures:
        failures.append("%s: the text before NETS differs from %s" % (label, base.path))
    if base.tail != other.tail:
        failures.append("%s: the text after NETS differs from %s" % (label, base.path))
    same = 0
    for name, statement in base.nets.items():
        if name in changed:
            continue
        if other.nets.get(name) != statement:
            failures.append("%s: net %s differs from %s" % (label, name, base.path))
        else:
            same += 1
    for name in other.nets:
        if name not in base.nets and name not in changed:
            failures.append("%s: net %s is new but not a changed net" % (label, name))
    return same


def main():
    parser = argparse.ArgumentParser(description="Splice the routed changed nets into the patched DEF.")
    parser.add_argument("--base", required=True, help="released DEF")
    parser.add_argument("--eco-dir", required=True, help="folder of the fix")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the layers of vias")
    arguments = parser.parse_args()
    folder = arguments.eco_dir

    # Read the released, patched and routed layouts
    base = Def(arguments.base)
    patched = Def("%s/6_1_patched.def" % folder)
    changed = open("%s/6_1_changed.txt" % folder).read().split()
    tops = dict(line.split() for line in open("%s/6_2_layers.txt" % folder) if line.strip())
    missing = [name for name in changed if name not in tops]
    if missing:
        sys.exit("splice: no route for %s" % ", ".join(missing))
    routed = {top: Def("%s/6_2_route_%s.def" % (folder, top)) for top in sorted(set(tops.values()))}
    print("splice: %d changed nets from %s" % (len(changed), ", ".join(sorted(routed))))

    # Replace the changed nets' statements
    failures = []
    for name in changed:
        if "+ ROUTED" in patched.nets[name]:
            failures.append("patched: %s still has wiring" % name)
        statement = routed[tops[name]].nets.get(name)
        if statement is None:
            failures.append("routed: %s is missing from the route of %s" % (name, tops[name]))
            continue
        if connections(statement) != connections(patched.nets[name]):
            failures.append("routed: the pins of %s differ from the patched DEF" % name)
        patched.nets[name] = statement
    final_path = "%s/6_final.def" % folder
    with open(final_path, "w") as output:
        output.write(patched.head + patched.count_line + "".join(patched.nets.values()) + "END NETS\n" + patched.tail)

    # Hold the rest of the layout to the release
    final = Def(final_path)
    same = compare("fix", base, final, set(changed), failures)
    if failures:
        for failure in failures[:40]:
            print("FAIL " + failure)
        sys.exit("splice: %d differences outside the changed nets" % len(failures))
    new = [name for name in changed if name not in base.nets]
    print("eco: %d other nets match %s exactly" % (same, base.path))
    print("eco: COMPONENTS, PINS, SPECIALNETS and the other sections match; %d new nets (%s)" %
          (len(new), ", ".join(new) or "none"))

    # Compare the old and new wiring of the changed nets by layer
    order, via_layers = lef_layers_and_vias(arguments.tech_lef)
    via_layers.update(final.vias())
    via_layers.update(base.vias())
    old = collections.defaultdict(collections.Counter)
    fresh = collections.defaultdict(collections.Counter)
    for name in changed:
        for layer, shapes in wiring(base.nets.get(name, ""), via_layers).items():
            old[layer].update(shapes)
        for layer, shapes in wiring(final.nets[name], via_layers).items():
            fresh[layer].update(shapes)
    layers = [layer for layer in order if old[layer] != fresh[layer]]
    for layer in layers:
        print("splice: %-3s %4d shapes removed, %4d added" %
              (layer, sum((old[layer] - fresh[layer]).values()), sum((fresh[layer] - old[layer]).values())))
    print("eco: layers changed: %s" % (" ".join(layers) or "none"))
    print("eco: wrote %s" % final_path)


if __name__ == "__main__":
    main()
