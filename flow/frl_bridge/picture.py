# frl_bridge layout picture

import os
import re

import klayout.db as db
import klayout.lay as lay

def_path = os.environ["PICTURE_DEF"]
png_path = os.environ["PICTURE_PNG"]
kit_lef = os.path.join(os.environ["PLATFORM_DIR"], "lef")
width_px = int(os.environ.get("PICTURE_WIDTH", "960"))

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
print(f"picture: {len(sizes)} cell sizes read")

# Read the DEF
units = 1000.0
die = None
components = []
pins = []
section = None
entry = ""
with open(def_path) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in re.findall(r"-?\d+", line)]
            die = [number / units for number in numbers]
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            if words[0] == "-":
                entry = line
            else:
                entry += line
            if not entry.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
                if match:
                    components.append((match[1], match[2], float(match[3]) / units, float(match[4]) / units))
            else:
                name = entry.split()[1]
                layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
                place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
                if layer and place and layer[1] not in ("M8", "M9"):
                    pins.append((name, float(place[1]) / units, float(place[2]) / units))
            entry = ""
if die is None or not components or not pins:
    raise SystemExit(f"picture: {def_path} has no die, components or pins")
print(f"picture: {len(components)} components and {len(pins)} signal pins read")

# Sort the cells into groups
# Only registers keep their unit's name after synthesis, so the logic between
# them is drawn plain and the registers carry the unit colours.
units_of = [
    ("ingress", r"^g_ingress", "#4f81bd"),
    ("deskew", r"^u_deskew", "#2ca7a0"),
    ("raster", r"^u_raster", "#6aa84f"),
    ("packer", r"^u_packer", "#e69138"),
    ("staging", r"^u_staging", "#8e7cc3"),
    ("lanes", r"^(u_lanes|u_egress)", "#cc4125"),
    ("ring", r"^(u_ring|u_control|u_command_sync|u_config_sync|u_status_sync)", "#a67c52"),
    ("hold", r"^hold\d+$", "#404040"),
    ("spare", r"^spare_", "#e0107a"),
]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("frl_bridge")
layer_of = {}
for group in ["logic", "outline"] + [name for name, pattern, colour in units_of] + ["macro", "pin", "label"]:
    layer_of[group] = layout.layer(len(layer_of) + 1, 0)

def box(x, y, w, h):
    return db.DBox(x, y, x + w, y + h)

counts = {}
for name, master, x, y in components:
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    size = sizes.get(master)
    if size is None:
        raise SystemExit(f"picture: no LEF size for {master}")
    if master.startswith("fakeram"):
        tag = name.split(".")[0]
        shape = box(x, y, *size)
        top.shapes(layer_of["macro"]).insert(shape)
        # Write upright names along the tall reassembly buffers
        rotation = db.DTrans.R90 if size[1] > 2 * size[0] else db.DTrans.R0
        text = db.DText(tag, db.DTrans(rotation, shape.center().x, shape.center().y))
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layer_of["label"]).insert(text)
        continue
    group = "logic"
    for unit, pattern, colour in units_of:
        if re.search(pattern, name):
            group = unit
            break
    counts[group] = counts.get(group, 0) + 1
    top.shapes(layer_of[group]).insert(box(x, y, *size))
print("picture: " + ", ".join(f"{group} {count}" for group, count in sorted(counts.items())))

# Mark the pins as short ticks into the die
die_left, die_bottom, die_right, die_top = die
tick = 2.5
for name, x, y in pins:
    if x <= die_left + 0.5:
        shape = db.DBox(x, y - 0.06, x + tick, y + 0.06)
    elif x >= die_right - 0.5:
        shape = db.DBox(x - tick, y - 0.06, x, y + 0.06)
    elif y >= die_top - 0.5:
        shape = db.DBox(x - 0.06, y - tick, x + 0.06, y)
    else:
        shape = db.DBox(x - 0.06, y, x + 0.06, y + tick)
    top.shapes(layer_of["pin"]).insert(shape)
top.shapes(layer_of["outline"]).insert(db.DBox(die_left, die_bottom, die_right, die_top))

# Draw the picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("default-text-size", "5")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = {"logic": ("#c8c8c8", "#c8c8c8", 0), "outline": ("#ffffff", "#000000", 1),
          "macro": ("#ffffff", "#000000", 0), "pin": ("#d00000", "#d00000", 0),
          "label": ("#000000", "#000000", 0)}
for unit, pattern, colour in units_of:
    styles[unit] = (colour, colour, 0)
for index, group in reversed(list(enumerate(layer_of))):
    fill, frame, pattern = styles[group]
    node = lay.LayerPropertiesNode()
    node.source = f"{index + 1}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = 0 if group not in ("outline", "macro") else 1
    node.width = 3 if group == "macro" else 1
    node.transparent = group in ("outline", "macro")
    view.insert_layer(view.begin_layers(), node)
view.max_hier()
margin = 3.0
view.zoom_box(db.DBox(die_left - margin, die_bottom - margin, die_right + margin, die_top + margin))
height_px = int(width_px * (die_top - die_bottom + 2 * margin) / (die_right - die_left + 2 * margin))
view.save_image(png_path, width_px, height_px)
print(f"picture: wrote {png_path}, {width_px} x {height_px} pixels")
