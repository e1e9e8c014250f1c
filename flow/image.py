import re
import subprocess
import sys

import pya

# SETTINGS
# The LEF paths come from the flow's own settings, read by Tcl
query = """
source flow/setup.tcl
puts [join [concat $cell_lefs $macro_lefs] " "]
"""
lines = subprocess.run(["tclsh"], input=query, capture_output=True, text=True, check=True).stdout.splitlines()
lef_files = lines[0].split()

# klayout -rd layout_def=FILE -rd picture=FILE -rd width=PIXELS
picture_width = int(width)

# Units in the order of the data flow, named by their top-level instance
units = [
    ("u_coalescer", "coalescer", 0x4E79A7),
    ("u_request_builder", "request builder", 0xF28E2B),
    ("u_tag_table", "tag table", 0xEDC948),
    ("u_fragment_tracker", "fragment tracker", 0x59A14F),
    ("u_dispatcher", "dispatcher", 0xE15759),
    ("u_invalidation_reconciler", "invalidation reconciler", 0xB07AA1),
    ("u_register_block", "register block", 0x76B7B2),
    ("u_fragment_store", "fragment store", 0x9C755F),
    ("u_waiter_store", "waiter store", 0xFF9DA7),
    ("u_request_context", "request context", 0x499894),
]
other_color = 0xB8B8B8
unit_colors = {instance: color for instance, label, color in units}

# Pins by interface prefix, with clocks and resets last
interfaces = [
    ("ctl_", "controller (ctl_)"),
    ("cache_", "translation cache (cache_)"),
    ("axi_", "AXI4-Lite (axi_)"),
    ("scan_", "scan"),
    ("", "clocks, resets"),
]


# klayout ends with status 0 on sys.exit with a message, so the message is printed and the status given apart
def fail(message):
    print(f"image: {message}", file=sys.stderr)
    sys.exit(1)


# LEF MASTERS
# Size and class of every master, and the signal pin shapes of the memories
masters = {}
for path in lef_files:
    with open(path) as lef:
        text = lef.read()
    for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
        if not size or not kind:
            fail(f"no SIZE or CLASS for {name} in {path}")
        pins = []
        if kind.group(1) == "BLOCK":
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body):
                    pins.append(tuple(float(value) for value in rect))
        masters[name] = {
            "width": float(size.group(1)),
            "height": float(size.group(2)),
            "class": kind.group(1),
            "pins": pins,
        }

# LAYOUT
# The wiring is left out of the picture, so reading stops at the nets
statements = {"COMPONENTS": [], "PINS": []}
die = None
microns = None
section = None
pending = ""
with open(layout_def) as source:
    for line in source:
        if section is None:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                microns = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] in statements:
                section = words[0]
            elif words[0] in ("SPECIALNETS", "NETS") and all(statements.values()):
                break
            continue
        if line.startswith("END " + section):
            section = None
            continue
        pending += " " + line.strip()
        if pending.rstrip().endswith(";"):
            statements[section].append(pending.split())
            pending = ""

if microns is None or die is None:
    fail(f"no UNITS or DIEAREA in {layout_def}")
if not statements["COMPONENTS"] or not statements["PINS"]:
    fail(f"no components or pins in {layout_def}")
die = [value / microns for value in die]
die_left, die_bottom, die_right, die_top = die

# DEF orientations as klayout transformations of a master
orientations = {"N": pya.DTrans.R0, "S": pya.DTrans.R180, "FN": pya.DTrans.M90, "FS": pya.DTrans.M0}


def placement(words):
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in words:
            at = words.index(keyword)
            return float(words[at + 2]) / microns, float(words[at + 3]) / microns, words[at + 5]
    return None


def place_master(master, x, y, orientation):
    """Transformation that puts the master's outline with its lower left corner at x, y"""
    if orientation not in orientations:
        fail(f"orientation {orientation} is not drawn")
    turn = pya.DTrans(orientations[orientation], 0, 0)
    outline = turn * pya.DBox(0, 0, master["width"], master["height"])
    return pya.DTrans(x - outline.left, y - outline.bottom) * turn


layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layer_names = ["die", "legend", "macro_pin", "pin", "text", "other"]
layer_names += [instance for instance, label, color in units]
layer_names += [f"macro {instance}" for instance, label, color in units]
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(layer_names)}


def draw(layer, shape):
    top.shapes(layers[layer]).insert(shape)


alignments = {"left": pya.HAlign.HAlignLeft, "centre": pya.HAlign.HAlignCenter}


def write(text, x, y, height, anchor="left", vertical=False, layer="text"):
    label = pya.DText(text, pya.DTrans(pya.DTrans.R90 if vertical else pya.DTrans.R0, x, y))
    label.size = height
    label.halign = alignments[anchor]
    label.valign = pya.VAlign.VAlignCenter
    draw(layer, label)


draw("die", pya.DBox(die_left, die_bottom, die_right, die_top))

# CELLS AND MACROS
counts = {}
macros = []
for words in statements["COMPONENTS"]:
    name = words[1].replace("\\", "")
    master = masters.get(words[2])
    if master is None:
        fail(f"no LEF master {words[2]} for {name}")
    placed = placement(words)
    if placed is None:
        fail(f"{name} is not placed")
    if master["class"].startswith("CORE SPACER") or master["class"].startswith("CORE WELLTAP"):
        continue
    transform = place_master(master, *placed)
    outline = transform * pya.DBox(0, 0, master["width"], master["height"])
    unit = re.split(r"[./]", name)[0]
    if master["class"] == "BLOCK":
        macros.append((name, unit, master, transform, outline))
        continue
    if unit.startswith("u_") and re.search(r"[./]", name):
        if unit not in unit_colors:
            fail(f"{name} belongs to no unit of the legend")
        layer = unit
    else:
        layer = "other"
    counts[layer] = counts.get(layer, 0) + 1
    draw(layer, outline)

# Macros carry their leaf name, and a bar along the edge that holds their signal pins
for name, unit, master, transform, outline in macros:
    if unit not in unit_colors:
        fail(f"macro {name} belongs to no unit of the legend")
    draw(f"macro {unit}", outline)
    pins = pya.DBox()
    for left, bottom, right, top_edge in master["pins"]:
        pins += pya.DBox(left, bottom, right, top_edge)
    if not pins.empty():
        bar = 0.8
        if pins.width() < pins.height():
            edge = pins.left if pins.left < master["width"] / 2 else pins.right - bar
            pins = pya.DBox(edge, pins.bottom, edge + bar, pins.top)
        else:
            edge = pins.bottom if pins.bottom < master["height"] / 2 else pins.top - bar
            pins = pya.DBox(pins.left, edge, pins.right, edge + bar)
        draw("macro_pin", transform * pins)
    leaf = re.split(r"[./]", name)[-1]
    centre = outline.center()
    write(leaf, centre.x, centre.y, 3.2, "centre", vertical=outline.width() < 12)

# PINS
# Each pin is drawn as a tick outside its edge, since the pin shapes are far below a pixel
tick = 2.5
spans = {}
for words in statements["PINS"]:
    if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
        continue
    placed = placement(words)
    if placed is None:
        fail(f"pin {words[1]} is not placed")
    x, y, orientation = placed
    distances = {
        "west": x - die_left,
        "east": die_right - x,
        "south": y - die_bottom,
        "north": die_top - y,
    }
    edge = min(distances, key=distances.get)
    width = 0.25
    if edge == "west":
        draw("pin", pya.DBox(die_left - tick, y - width / 2, die_left, y + width / 2))
    elif edge == "east":
        draw("pin", pya.DBox(die_right, y - width / 2, die_right + tick, y + width / 2))
    elif edge == "south":
        draw("pin", pya.DBox(x - width / 2, die_bottom - tick, x + width / 2, die_bottom))
    else:
        draw("pin", pya.DBox(x - width / 2, die_top, x + width / 2, die_top + tick))
    interface = next(label for prefix, label in interfaces if words[1].startswith(prefix))
    spans.setdefault((interface, edge), []).append(y if edge in ("west", "east") else x)

# Each interface is named once, beside the median of its pins on the edge that holds most of them
gap = tick + 2.5
for prefix, interface in interfaces:
    sides = {edge: positions for (label, edge), positions in spans.items() if label == interface}
    if not sides:
        fail(f"no pins of {interface}")
    edge = max(sides, key=lambda side: len(sides[side]))
    middle = sorted(sides[edge])[len(sides[edge]) // 2]
    if edge == "north":
        write(interface, middle, die_top + gap, 3.0, "centre")
    elif edge == "south":
        write(interface, middle, die_bottom - gap, 3.0, "centre")
    elif edge == "west":
        write(interface, die_left - gap, middle, 3.0, "centre", vertical=True)
    else:
        write(interface, die_right + gap, middle, 3.0, "centre", vertical=True)

# LEGEND
# Below the die, three columns. The viewer marks each text origin with a dot, so a legend text starts inside its
# swatch, on a layer drawn beneath the swatches.
legend = [(instance, label) for instance, label, color in units] + [("other", "buffers, clock tree, other")]
columns = 3
column_width = (die_right - die_left + 2 * gap) / columns
row_pitch = 5.5
swatch = 3.2
legend_top = die_bottom - gap - 6.0
for index, (layer, label) in enumerate(legend):
    column, row = index % columns, index // columns
    x = die_left - gap + column * column_width
    y = legend_top - row * row_pitch
    draw(layer, pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
    write("  " + label, x + swatch - 0.5, y, 2.8, layer="legend")
legend_bottom = legend_top - ((len(legend) + columns) // columns - 1) * row_pitch - row_pitch / 2 - 1.0

# Scale bar in the first free slot of the legend
scale = 20.0
slot = len(legend)
scale_x = die_left - gap + slot % columns * column_width
scale_y = legend_top - slot // columns * row_pitch
draw("pin", pya.DBox(scale_x, scale_y - 0.4, scale_x + scale, scale_y + 0.4))
write(f"  {scale:.0f} um", scale_x + scale - 0.5, scale_y, 2.8, layer="legend")

# A text counts only by its origin in the cell's box, so the picture's area is set out here
area = pya.DBox(die_left - gap - 5.0, legend_bottom, die_right + gap + 5.0, die_top + gap + 4.0)

# DRAWING
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.clear_layers()


def blend(color, share):
    """The color mixed with white, share being the color's part"""
    parts = [(color >> shift) & 0xFF for shift in (16, 8, 0)]
    parts = [round(share * part + (1 - share) * 0xFF) for part in parts]
    return (parts[0] << 16) | (parts[1] << 8) | parts[2]


# The last layer of the list is drawn on top
styles = [("die", 0xFFFFFF, 0x303030), ("legend", 0x000000, 0x000000), ("other", other_color, other_color)]
styles += [(instance, color, color) for instance, label, color in units]
styles += [(f"macro {instance}", blend(color, 0.3), 0x303030) for instance, label, color in units]
styles += [
    ("macro_pin", 0x303030, 0x303030),
    ("pin", 0x303030, 0x303030),
    ("text", 0x000000, 0x000000),
]
for name, fill, frame in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[name]).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)

# Three times oversampled, with lines and texts two pixels wide to keep the labels legible
picture_height = round(picture_width * area.height() / area.width())
view.max_hier()
view.zoom_box(area)
view.save_image_with_options(picture, picture_width, picture_height, 0, 3, 1.0 / 6, area, False)

summary = ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items()))
print(f"image: {picture}, {picture_width} x {picture_height} px, {len(macros)} macros, cells {summary}")
