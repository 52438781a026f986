# frl_bridge clock tree picture

import collections
import math
import os
import re

import klayout.db as db
import klayout.lay as lay

def_path = os.environ["CLOCK_PICTURE_DEF"]
png_path = os.environ["CLOCK_PICTURE_PNG"]
kit_lef = os.path.join(os.environ["PLATFORM_DIR"], "lef")
width_px = int(os.environ.get("CLOCK_PICTURE_WIDTH", "960"))
clock_port = "core_clk"
macro_clock_pin = "clk"
macro_count = 6

if not os.path.isfile(def_path):
    raise SystemExit(f"clock picture: no DEF at {def_path}")

# Read the cell sizes, outputs and pin places
class Master:
    def __init__(self):
        self.size = (0.0, 0.0)
        self.block = False
        self.outputs = set()
        self.pins = {}

masters = {}
for name in sorted(os.listdir(kit_lef)):
    if not name.endswith(".lef"):
        continue
    master = None
    pin = None
    with open(os.path.join(kit_lef, name)) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                master = Master()
                masters[words[1]] = master
                pin = None
            elif master is None:
                continue
            elif key == "CLASS" and pin is None:
                master.block = words[1] == "BLOCK"
            elif key == "SIZE":
                master.size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
            elif key == "DIRECTION" and pin and words[1] == "OUTPUT":
                master.outputs.add(pin)
            elif key == "RECT" and pin and pin not in master.pins:
                left, bottom, right, top = (float(word) for word in words[-5:-1])
                master.pins[pin] = ((left + right) / 2, (bottom + top) / 2)
            elif key == "END" and pin and words[1:] == [pin]:
                pin = None
print(f"clock picture: {len(masters)} masters read from {kit_lef}")

# Read components, pins and net connections from the DEF
# Routing makes up most of the file, so the lines of a net after its first
# option are passed over unparsed.
Cell = collections.namedtuple("Cell", "master x y orient")
units = 1000.0
die = None
cells = {}
port_place = None
nets = {}
driven_by = collections.defaultdict(list)
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
placement = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
section = None
entry = ""
net_name = None
net_open = False
with open(def_path) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue

        # Take the nets first, as they are most of the file
        if section == "NETS":
            if words[0] == "-":
                net_name = words[1]
                nets[net_name] = []
                net_open = True
                text = line.split(None, 2)[2] if len(words) > 2 else ""
            elif net_open:
                text = line
            else:
                if words[0] == "END" and words[1:] == ["NETS"]:
                    section = None
                continue
            option = re.search(r"(^|\s)[+;]", text)
            if option:
                text = text[:option.start()]
                net_open = False
            for comp, pin in connection.findall(text):
                nets[net_name].append((comp, pin))
                if comp in cells and pin in masters[cells[comp].master].outputs:
                    driven_by[comp].append(net_name)
            continue

        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) / units for word in re.findall(r"-?\d+", line)]
            die = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]
        elif words[0] == "END" and words[1:] == [section]:
            section = None
        elif section:
            entry = line if words[0] == "-" else entry + line
            if not entry.rstrip().endswith(";"):
                continue
            name = entry.split()[1]
            place = placement.search(entry)
            if section == "COMPONENTS" and place:
                master = entry.split()[2]
                if master not in masters:
                    raise SystemExit(f"clock picture: no LEF for {master}")
                cells[name] = Cell(master, float(place[1]) / units, float(place[2]) / units, place[3])
            elif section == "PINS" and name == clock_port and place:
                port_place = db.DPoint(float(place[1]) / units, float(place[2]) / units)
            entry = ""
if die is None or not cells or not nets:
    raise SystemExit(f"clock picture: {def_path} has no die, components or nets")
print(f"clock picture: {len(cells)} components and {len(nets)} nets read from {def_path}")

# Trace the tree from the port
# A cell joins the tree only through its clock input, so that a clock net
# reaching a gate enable cannot pull in the logic behind it.
def kind_of(master):
    if master.startswith("ICG"):
        return "gate"
    if master.startswith(("BUF", "INV", "CKINV")):
        return "buffer"
    if masters[master].block:
        return "macro"
    return "sink"

port_nets = [name for name, pins in nets.items() if ("PIN", clock_port) in pins]
if not port_nets:
    raise SystemExit(f"clock picture: no net on the {clock_port} port in {def_path}")
level_of = {}
driver_of = {}
loads_of = collections.defaultdict(list)
macro_driver = {}
sinks = 0
queue = collections.deque((name, None, 0) for name in port_nets)
while queue:
    net, driver, level = queue.popleft()
    for comp, pin in nets[net]:
        if comp == "PIN" or comp == driver:
            continue
        kind = kind_of(cells[comp].master)
        if kind == "gate" and pin != "CLK":
            continue
        if kind in ("gate", "buffer"):
            if comp in level_of:
                continue
            level_of[comp] = level
            driver_of[comp] = driver
            if driver:
                loads_of[driver].append(comp)
            for out_net in driven_by[comp]:
                queue.append((out_net, comp, level + 1))
        elif kind == "macro" and pin == macro_clock_pin:
            macro_driver[comp] = driver
        else:
            sinks += 1
if not level_of:
    raise SystemExit(f"clock picture: the {clock_port} tree holds no buffers or gates")

# Sort the tree cells and report them
gates = [cell for cell in level_of if kind_of(cells[cell].master) == "gate"]
macro_buffers = [cell for cell in level_of if cell in macro_driver.values()]
trunk = [cell for cell in level_of if loads_of[cell] and cell not in gates and cell not in macro_buffers]
leaves = [cell for cell in level_of if not loads_of[cell] and cell not in gates and cell not in macro_buffers]
depth = max(level_of.values()) + 1
print(f"clock picture: {clock_port} tree of {len(level_of)} cells in {depth} levels, "
      f"{sinks} register clock pins")
for level in range(depth):
    at_level = [cell for cell in level_of if level_of[cell] == level]
    counts = [(len(set(at_level) & set(group)), label) for group, label in
              ((trunk, "trunk"), (leaves, "leaf"), (gates, "gate"), (macro_buffers, "macro buffer"))]
    print(f"clock picture: level {level}: {len(at_level)} cells ("
          + ", ".join(f"{count} {label}" for count, label in counts if count) + ")")
for cell in sorted(gates):
    print(f"clock picture: gate {cell} ({cells[cell].master}) at level {level_of[cell]}")
for macro, driver in sorted(macro_driver.items()):
    source = f"{driver} ({cells[driver].master}) at level {level_of[driver]}" if driver else f"the {clock_port} port"
    print(f"clock picture: {macro} {macro_clock_pin} driven by {source}")

# Check the macro clock pins
macros = sorted(name for name, cell in cells.items() if kind_of(cell.master) == "macro")
missing = [macro for macro in macros if macro not in macro_driver]
print(f"clock picture: {len(macros) - len(missing)} of {len(macros)} macro clock pins reached from {clock_port}")
if len(macros) != macro_count:
    raise SystemExit(f"clock picture: {len(macros)} macros in {def_path}, {macro_count} expected")
if missing:
    raise SystemExit(f"clock picture: {clock_port} does not reach the {macro_clock_pin} pin of {', '.join(missing)}")

# Place cells and pins in microns
orientations = {"N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
                "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}

def placed(name):
    cell = cells[name]
    width, height = masters[cell.master].size
    turn = db.DTrans(orientations[cell.orient])
    corner = (turn * db.DBox(0, 0, width, height)).p1
    return db.DTrans(db.DVector(cell.x - corner.x, cell.y - corner.y)) * turn

def outline(name):
    return placed(name) * db.DBox(0, 0, *masters[cells[name].master].size)

def centre(name):
    return outline(name).center()

def pin_point(name, pin):
    return placed(name) * db.DPoint(*masters[cells[name].master].pins[pin])

# Set up the layers, bottom first
level_colours = ["#d62728", "#ff7f0e", "#2ca02c", "#1f77b4", "#9467bd", "#8c564b", "#17becf", "#bcbd22"]
macro_buffer_colour = "#e6007e"
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
styles = []
layer_of = {}

def add_layer(group, fill, frame, width=1, transparent=False):
    layer_of[group] = layout.layer(len(layer_of) + 1, 0)
    styles.append((fill, frame, width, transparent))

def level_colour(level):
    return level_colours[level % len(level_colours)]

def paler(colour):
    channels = [int(colour[index:index + 2], 16) for index in (1, 3, 5)]
    return "#" + "".join(f"{(channel + 255) // 2:02x}" for channel in channels)

add_layer("cells", "#e8e8e8", "#e8e8e8")
add_layer("macros", "#ffffff", "#606060", 2, True)
add_layer("outline", "#ffffff", "#000000", 1, True)
for level in range(depth):
    add_layer(f"fan {level}", paler(level_colour(level)), paler(level_colour(level)))
for level in range(depth):
    add_layer(f"wire {level}", level_colour(level), level_colour(level))
add_layer("macro wires", macro_buffer_colour, macro_buffer_colour)
for level in range(depth):
    add_layer(f"leaf {level}", level_colour(level), level_colour(level))
add_layer("leaf legend", "#808080", "#808080")
add_layer("gates", "#000000", "#000000")
for level in range(depth):
    add_layer(f"trunk {level}", level_colour(level), "#000000")
add_layer("macro buffers", "#ffffff", macro_buffer_colour, 3, True)
add_layer("macro pins", "#ffffff", "#000000", 2)
add_layer("port", "#000000", "#000000")
# Give the text layer a white frame, because the view marks every text
# origin with a dot in the frame colour.
add_layer("text", "#ffffff", "#ffffff")

def shapes(group):
    return top.shapes(layer_of[group])

def disc(point, diameter):
    corners = [point + db.DVector(diameter / 2 * math.cos(step * math.pi / 8), diameter / 2 * math.sin(step * math.pi / 8))
               for step in range(16)]
    return db.DPolygon(corners)

def square(point, side):
    return db.DBox(point.x - side / 2, point.y - side / 2, point.x + side / 2, point.y + side / 2)

def diamond(point, size):
    half = size / 2
    return db.DPolygon([point + db.DVector(-half, 0), point + db.DVector(0, half),
                        point + db.DVector(half, 0), point + db.DVector(0, -half)])

def triangle(point, size, direction):
    tip = point + direction * size
    side = db.DVector(-direction.y, direction.x) * (size / 2)
    return db.DPolygon([point - side, point + side, tip])

def wire(start, end, width):
    return db.DPath([start, end], width)

trunk_size = 3.2
leaf_size = 1.3
gate_size = 5.0
macro_buffer_size = 6.0
pin_size = 2.0
port_size = 5.0
wire_width = 0.6
fan_width = 0.25

# Draw the placed cells and macros
drawn = 0
for name, cell in cells.items():
    if cell.master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    if kind_of(cell.master) == "macro":
        shapes("macros").insert(outline(name))
        label = db.DText(name.split(".")[0], db.DTrans(db.DVector(outline(name).center())))
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        shapes("text").insert(label)
    else:
        shapes("cells").insert(outline(name))
        drawn += 1
shapes("outline").insert(die)
print(f"clock picture: {drawn} standard cells and {len(macros)} macros drawn")

# Join each driver to its tree loads
if port_place:
    for cell in level_of:
        if driver_of[cell] is None:
            shapes("wire 0").insert(wire(port_place, centre(cell), wire_width))
for cell in level_of:
    for load in loads_of[cell]:
        if load in leaves:
            shapes(f"fan {level_of[cell]}").insert(wire(centre(cell), centre(load), fan_width))
        else:
            shapes(f"wire {level_of[cell]}").insert(wire(centre(cell), centre(load), wire_width))
for macro, driver in macro_driver.items():
    pin = pin_point(macro, macro_clock_pin)
    if driver:
        shapes("macro wires").insert(wire(centre(driver), pin, wire_width))
    shapes("macro pins").insert(square(pin, pin_size))

# Mark the tree cells
# Macro buffers are hollow, because they often sit on top of the buffer
# that drives them.
for cell in leaves:
    shapes(f"leaf {level_of[cell]}").insert(disc(centre(cell), leaf_size))
for cell in gates:
    shapes("gates").insert(square(centre(cell), gate_size))
for cell in trunk:
    shapes(f"trunk {level_of[cell]}").insert(disc(centre(cell), trunk_size))
for cell in macro_buffers:
    shapes("macro buffers").insert(diamond(centre(cell), macro_buffer_size))

# Mark the port with a triangle pointing into the die
if port_place:
    if port_place.y <= die.bottom + 0.5:
        inward = db.DVector(0, 1)
    elif port_place.y >= die.top - 0.5:
        inward = db.DVector(0, -1)
    elif port_place.x <= die.left + 0.5:
        inward = db.DVector(1, 0)
    else:
        inward = db.DVector(-1, 0)
    shapes("port").insert(triangle(port_place, port_size, inward))
    anchor = port_place - db.DVector(port_size, 0) + inward * (port_size / 2)
    label = db.DText(clock_port, db.DTrans(db.DVector(anchor.x, anchor.y)))
    label.halign = db.HAlign.HAlignRight
    label.valign = db.VAlign.VAlignCenter
    shapes("text").insert(label)

# Write the legend below the die, in rows that wrap at its width
# The text font is a bitmap of fixed size, about 8 pixels a letter.
margin = 3.0
row_height = 7.0
letter = 8 * (die.width() + 2 * margin) / width_px
level_sizes = collections.Counter(level_of.values())
rows = [[(f"trunk {level}", disc, trunk_size, f"level {level} ({level_sizes[level]})") for level in range(depth)],
        [("leaf legend", disc, leaf_size, "leaf buffer (level colour)"),
         ("gates", square, gate_size, "clock gate"),
         ("macro buffers", diamond, macro_buffer_size, "macro clock buffer"),
         ("macro pins", square, pin_size, "macro clock pin"),
         ("port", triangle, port_size, f"{clock_port} port")]]
y = die.bottom - margin - row_height / 2
for entries in rows:
    x = die.left + 3
    for group, symbol, size, text in entries:
        width = 10 + letter * len(text)
        if x + width > die.right:
            x = die.left + 3
            y -= row_height
        if symbol is triangle:
            shapes(group).insert(triangle(db.DPoint(x, y - size / 2), size, db.DVector(0, 1)))
        else:
            shapes(group).insert(symbol(db.DPoint(x, y), size))
        label = db.DText(text, db.DTrans(db.DVector(x + 4, y)))
        label.valign = db.VAlign.VAlignCenter
        shapes("text").insert(label)
        x += width
    y -= row_height
legend_bottom = y + row_height / 2

# Draw the picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, (fill, frame, width, transparent) in enumerate(styles):
    node = lay.LayerPropertiesNode()
    node.source = f"{index + 1}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = 0
    node.width = width
    node.transparent = transparent
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view_box = db.DBox(die.left - margin, legend_bottom - margin, die.right + margin, die.top + margin)
view.zoom_box(view_box)
height_px = round(width_px * view_box.height() / view_box.width())
view.save_image(png_path, width_px, height_px)
print(f"clock picture: wrote {png_path}, {width_px} x {height_px} pixels")
