# frl_bridge metal-only fix picture

import hashlib
import os
import re

import klayout.db as db
import klayout.lay as lay

base_path = os.environ["ECO_PICTURE_BASE"]
def_path = os.environ["ECO_PICTURE_DEF"]
spares_path = os.environ["ECO_PICTURE_SPARES"]
png_path = os.environ["ECO_PICTURE_PNG"]
kit_lef = os.path.join(os.environ["PLATFORM_DIR"], "lef")
width_px = int(os.environ.get("ECO_PICTURE_WIDTH", "1600"))

for path in (base_path, def_path, spares_path):
    if not os.path.isfile(path):
        raise SystemExit(f"eco picture: no file {path}")

# Read the cell sizes
sizes = {}
for name in sorted(os.listdir(kit_lef)):
    if not name.endswith(".lef"):
        continue
    master = None
    with open(os.path.join(kit_lef, name)) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
print(f"eco picture: {len(sizes)} cell sizes read")

# Read the spares that the fix uses
with open(spares_path) as spares_file:
    used = sorted({line.split()[0] for line in spares_file if line.strip() and not line.startswith("#")})
if not used:
    raise SystemExit(f"eco picture: {spares_path} names no spare")
print(f"eco picture: {len(used)} spares used: {', '.join(used)}")


# Read a DEF's die, components and nets
# Each net statement is kept as a hash, and in full only where it differs
# from the base's, since the wiring is most of an 80 MB file.
def read_def(path, base_hashes=None):
    units = 1000.0
    die = None
    components = {}
    hashes = {}
    changed = {}
    section = None
    entry = []
    placement = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as def_file:
        for line in def_file:
            if section in ("COMPONENTS", "NETS"):
                stripped = line.strip()
                if stripped == f"END {section}":
                    section = None
                    continue
                if stripped.startswith("- "):
                    entry = [stripped]
                elif entry:
                    entry.append(stripped)
                if not stripped.endswith(";") or not entry:
                    continue
                text = " ".join(entry)
                name = text.split()[1]
                entry = []
                if section == "COMPONENTS":
                    place = placement.search(text)
                    if place:
                        components[name] = (text.split()[2], int(place[1]) / units, int(place[2]) / units)
                    continue
                digest = hashlib.md5(text.encode()).hexdigest()
                hashes[name] = digest
                if base_hashes is not None and base_hashes.get(name) != digest:
                    changed[name] = text
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) / units for word in re.findall(r"-?\d+", line)]
                die = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
    if die is None or not components or not hashes:
        raise SystemExit(f"eco picture: {path} has no die, components or nets")
    return units, die, components, hashes, changed


units, base_die, base_components, base_hashes, _ = read_def(base_path)
print(f"eco picture: {len(base_components)} components and {len(base_hashes)} nets in {base_path}")
units, die, components, hashes, changed = read_def(def_path, base_hashes)
print(f"eco picture: {len(components)} components and {len(hashes)} nets in {def_path}")
removed = sorted(set(base_hashes) - set(hashes))
moved = sorted(name for name, place in components.items() if base_components.get(name) != place)
if moved or set(base_components) != set(components):
    raise SystemExit(f"eco picture: the cells differ from the base ({len(moved)} moved, added or changed)")
if not changed:
    raise SystemExit("eco picture: no net differs from the base")
for name in used:
    if name not in components:
        raise SystemExit(f"eco picture: no spare {name} in {def_path}")


# Split a net statement into its pins, wire segments and vias
def wiring(text):
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] not in ("+", ";"):
        if tokens[index] == "(":
            pins.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        else:
            index += 1
    segments = []
    vias = []
    layer = None
    last = None
    routing = False
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = tokens[index + 1]
            last = None
            routing = True
            index += 2
        elif token in ("+", ";"):
            routing = False
            index += 1
        elif not routing:
            index += 1
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0]) / units
            y = last[1] if values[1] == "*" else int(values[1]) / units
            if last is not None:
                segments.append((layer, last, (x, y)))
            last = (x, y)
            index = close + 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "RECT":
            close = tokens.index(")", index)
            left, bottom, right, top = (int(value) / units for value in tokens[index + 2:close])
            segments.append((layer, (last[0] + left, last[1] + bottom), (last[0] + right, last[1] + top)))
            index = close + 1
        elif token == "VIRTUAL":
            close = tokens.index(")", index)
            last = tuple(int(value) / units for value in tokens[index + 2:close])
            index = close + 1
        else:
            if last is not None:
                vias.append(last)
            index += 1
    return pins, segments, vias


nets = {name: wiring(text) for name, text in sorted(changed.items())}
for name, (pins, segments, vias) in nets.items():
    state = "new" if name not in base_hashes else "changed"
    print(f"eco picture: {state} net {name}, {len(pins)} pins, {len(segments)} segments, {len(vias)} vias")
for name in removed:
    print(f"eco picture: removed net {name}")


def cell_box(name):
    master, x, y = components[name]
    if master not in sizes:
        raise SystemExit(f"eco picture: no LEF size for {master}")
    width, height = sizes[master]
    return db.DBox(x, y, x + width, y + height)


# Find the fix region
# It holds the spares used, the cells on the changed nets and their wires,
# with a margin, and is widened to the picture's proportions.
region = db.DBox()
for name in used:
    region += cell_box(name)
endpoints = set()
for pins, segments, vias in nets.values():
    for component, pin in pins:
        if component != "PIN":
            endpoints.add(component)
            region += cell_box(component)
    for layer, start, end in segments:
        region += db.DPoint(*start)
        region += db.DPoint(*end)
endpoints = {name for name in endpoints if not name.startswith("spare_")}
region = region.enlarged(1.5, 1.5)
aspect = 1.6
if region.width() < aspect * region.height():
    region = region.enlarged((aspect * region.height() - region.width()) / 2, 0)
else:
    region = region.enlarged(0, (region.width() / aspect - region.height()) / 2)
region = region & die.enlarged(0.5, 0.5)
print(f"eco picture: fix region {region.left:.2f} {region.bottom:.2f} {region.right:.2f} {region.top:.2f} um")

# Set up the layers
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("frl_bridge_status_fix")
block = layout.create_cell("frl_bridge")
net_colours = ["#d62728", "#1f77b4", "#2ca02c", "#ff7f0e", "#9467bd", "#17becf", "#8c564b", "#bcbd22"]
styles = {
    "cell": ("#e4e4e4", "#cfcfcf", 1),
    "spare": ("#f6cde2", "#e7a3c6", 1),
    "macro": ("#f0f0f0", "#808080", 1),
    "endpoint": ("#9db4cf", "#4a6a90", 2),
    "used": ("#e0107a", "#8a0049", 2),
    "outline": ("#ffffff", "#000000", 1),
    "window": ("#ffffff", "#d00000", 2),
    "label": ("#000000", "#000000", 1),
}
for index, name in enumerate(nets):
    colour = net_colours[index % len(net_colours)]
    styles[f"net{index}"] = (colour, colour, 1)
    styles[f"via{index}"] = (colour, "#000000", 1)
layer_of = {name: layout.layer(number + 1, 0) for number, name in enumerate(styles)}

# Draw the whole block, dimmed
for name, (master, x, y) in components.items():
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    group = "macro" if master.startswith("fakeram") else "spare" if name.startswith("spare_") else "cell"
    block.shapes(layer_of[group]).insert(cell_box(name))
block.shapes(layer_of["outline"]).insert(die)

# Draw the fix region at full size
for name, (master, x, y) in components.items():
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    shape = cell_box(name)
    if not shape.overlaps(region):
        continue
    if name in used:
        group = "used"
    elif name in endpoints:
        group = "endpoint"
    elif master.startswith("fakeram"):
        group = "macro"
    elif name.startswith("spare_"):
        group = "spare"
    else:
        group = "cell"
    top.shapes(layer_of[group]).insert(shape & region)
wire_width = 0.036
via_size = 0.05
for index, (name, (pins, segments, vias)) in enumerate(nets.items()):
    for layer, start, end in segments:
        shape = db.DBox(*start, *end).enlarged(wire_width / 2, wire_width / 2)
        if shape.overlaps(region):
            top.shapes(layer_of[f"net{index}"]).insert(shape & region)
    for x, y in vias:
        if region.contains(db.DPoint(x, y)):
            top.shapes(layer_of[f"via{index}"]).insert(db.DBox(x, y, x, y).enlarged(via_size / 2, via_size / 2))
top.shapes(layer_of["outline"]).insert(region)

# Name the cells in the region
# Each name takes the least crowded place above, below, right or left of
# its cell, judged by an estimate of the text's size. Names above and below
# may stand one line further off.
label_size = region.height() / 45
gap = region.height() / 12
placed = []


def label(cell, text, x, y, size, halign=db.HAlign.HAlignCenter, valign=db.VAlign.VAlignBottom):
    shape = db.DText(text, db.DTrans(x, y), size, 2)
    shape.halign = halign
    shape.valign = valign
    cell.shapes(layer_of["label"]).insert(shape)


named = sorted(name for name in set(used) | endpoints if region.contains(cell_box(name).center()))
for name in sorted(named, key=lambda name: name not in used):
    shape = cell_box(name)
    text = re.sub(r"\$_[A-Z0-9_]+_$", "", name.replace("spare_", "").replace("\\", ""))
    width = 0.9 * label_size * len(text)
    height = 1.5 * label_size
    pad = label_size / 4
    centre = shape.center()
    places = []
    for lift in (0, height):
        places.append((db.DBox(centre.x - width / 2, shape.top + pad + lift, centre.x + width / 2,
                               shape.top + pad + lift + height),
                       centre.x, shape.top + pad + lift, db.HAlign.HAlignCenter, db.VAlign.VAlignBottom))
        places.append((db.DBox(centre.x - width / 2, shape.bottom - pad - lift - height, centre.x + width / 2,
                               shape.bottom - pad - lift),
                       centre.x, shape.bottom - pad - lift, db.HAlign.HAlignCenter, db.VAlign.VAlignTop))
    places.append((db.DBox(shape.right + pad, centre.y - height / 2, shape.right + pad + width, centre.y + height / 2),
                   shape.right + pad, centre.y, db.HAlign.HAlignLeft, db.VAlign.VAlignCenter))
    places.append((db.DBox(shape.left - pad - width, centre.y - height / 2, shape.left - pad, centre.y + height / 2),
                   shape.left - pad, centre.y, db.HAlign.HAlignRight, db.VAlign.VAlignCenter))
    bounds = region.enlarged(gap / 2, gap / 2)

    def crowding(place):
        outside = 0 if bounds.contains(place[0].p1) and bounds.contains(place[0].p2) else 1
        return outside, sum((place[0] & other).area() for other in placed)

    box, x, y, halign, valign = min(places, key=crowding)
    placed.append(box)
    label(top, text, x, y, label_size, halign, valign)

# Place the whole block beside the region, scaled to its height
scale = region.height() / die.height()
inset = db.DCplxTrans(scale, 0, False, region.left - gap - die.right * scale, region.bottom - die.bottom * scale)
top.insert(db.DCellInstArray(block.cell_index(), inset))
top.shapes(layer_of["window"]).insert(inset * region)
inset_box = inset * die
label(top, f"frl_bridge, {die.width():.0f} x {die.height():.0f} um", inset_box.center().x, inset_box.top + gap / 3,
      label_size * 1.5)
label(top, f"fix region, {region.width():.0f} x {region.height():.0f} um", region.center().x, region.top + gap / 3,
      label_size * 1.5)

# List the changed nets and the kinds of cells beside the region
key = [(f"net{index}", name.replace("\\", "")) for index, name in enumerate(nets)]
key += [("used", "spare used"), ("endpoint", "cell on a changed net"), ("spare", "spare left tied"), ("cell", "other cell")]
key_left = region.right + gap
key_step = region.height() / max(len(key) + 1, 10)
for index, (name, text) in enumerate(key):
    y = region.top - (index + 1) * key_step
    top.shapes(layer_of[name]).insert(db.DBox(key_left, y, key_left + 2 * key_step / 3, y + key_step / 2))
    shape = db.DText(text, db.DTrans(key_left + key_step, y + key_step / 4), label_size, 2)
    shape.halign = db.HAlign.HAlignLeft
    shape.valign = db.VAlign.VAlignCenter
    top.shapes(layer_of["label"]).insert(shape)
key_right = key_left + key_step + 1.1 * label_size * max(len(text) for name, text in key)

# Draw the picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.clear_layers()
for name in reversed(list(styles)):
    fill, frame, width = styles[name]
    node = lay.LayerPropertiesNode()
    node.source = f"{list(styles).index(name) + 1}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = 1 if name in ("outline", "window") else 0
    node.transparent = name in ("outline", "window")
    node.width = width
    view.insert_layer(view.begin_layers(), node)
view.max_hier()
margin = gap / 2
picture = db.DBox(inset_box.left - margin, region.bottom - margin, key_right + margin, region.top + gap + margin)
view.zoom_box(picture)
height_px = int(width_px * picture.height() / picture.width())
view.save_image(png_path, width_px, height_px)
print(f"eco picture: wrote {png_path}, {width_px} x {height_px} pixels, {os.path.getsize(png_path)} bytes")
