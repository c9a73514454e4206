# Layout picture by unit
import glob
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# Units by the first part of the instance name, in legend order
UNITS = [
    ("Equalizers", "#1f77b4", r"u_equalizer_[01]"),
    ("Interpolators", "#ff7f0e", r"u_interpolator_\w+"),
    ("Recombiner", "#9467bd", r"u_recombiner"),
    ("Update engine", "#2ca02c", r"u_engine"),
    ("Snapshot", "#8c564b", r"u_snapshot"),
    ("Reference path", "#e377c2", r"u_reference"),
    ("Tap store and log", "#17becf", r"u_tap_store|u_update_log"),
    ("Registers and ring node", "#bcbd22",
     r"u_registers|u_ring_node|u_core_reset|u_ring_reset|u_capture_gate|u_valid_delay|u_parity_delay"),
]
OTHER = ("Other", "#a0a0a0")

# Synthesized top-level logic and registers keep the names of the RTL (_123_, out_sample\[3\], out_valid$_SDFF_PP0),
# while buffers that the later steps insert carry a bare tool name (rebuffer12, hold7, clkbuf_leaf_3_clk).
TOP_LEVEL_RTL = re.compile(r"^(_\d+_|[A-Za-z]\w*(\\\[\d+\\\])+.*|[A-Za-z]\w*\$.*)$")
TOP_LEVEL_CLASS = "Registers and ring node"

# LEF classes that are not drawn
PHYSICAL_ONLY = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP"}

MARK = "#e00000"
MACRO_FILL = "#e4e4e4"
OUTLINE = "#202020"
KEEPOUT = "#c00000"
ORIENTATIONS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FW": db.Trans.M135, "FS": db.Trans.M0, "FE": db.Trans.M45,
}


def log(message):
    print(f"picture: {message}", flush=True)


def fail(message):
    print(f"picture: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# Read the size and class of every LEF macro in a folder
def read_lef(folder):
    paths = sorted(glob.glob(os.path.join(folder, "*.lef")))
    if not paths:
        fail(f"no LEF files in {folder}")
    masters = {}
    for path in paths:
        name, size, kind = None, None, ""
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name, size, kind = words[1], None, ""
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS":
                    kind = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "END" and words[1:2] == [name]:
                    if size is None:
                        fail(f"{path}: macro {name} has no SIZE")
                    masters[name] = (size, kind)
                    name = None
    return masters


# Join the lines of a DEF section into statements
def statements(lines):
    pending = []
    for number, line in lines:
        pending.extend(line.split())
        while ";" in pending:
            end = pending.index(";")
            yield number, pending[:end]
            pending = pending[end + 1:]
    if pending:
        yield None, pending


# Read the die, components, pins and placement blockages of a DEF file
def read_def(path):
    design = {"units": None, "die": None, "components": [], "pins": [], "blockages": []}
    sections = {"COMPONENTS": [], "PINS": [], "BLOCKAGES": []}
    declared = {}
    current = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if current:
                if words[0] == "END" and words[1:2] == [current]:
                    current = None
                else:
                    sections[current].append((number, line))
                continue
            if words[0] in sections:
                current = words[0]
                declared[current] = int(words[1])
            elif words[0] in ("SPECIALNETS", "NETS") and len(declared) == len(sections):
                break
            elif words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(values) != 4:
                    fail(f"{path}:{number}: DIEAREA is not a rectangle")
                design["die"] = db.Box(*values)
    if current:
        fail(f"{path}: section {current} has no END")
    if design["units"] is None or design["die"] is None:
        fail(f"{path}: no UNITS or DIEAREA")

    # Components
    for number, words in statements(sections["COMPONENTS"]):
        if number is None or words[0] != "-" or len(words) < 3:
            fail(f"{path}:{number}: cannot read component {' '.join(words[:4])}")
        component = {"name": words[1], "master": words[2], "box": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                if words[index + 1] != "(" or words[index + 4] != ")" or words[index + 5] not in ORIENTATIONS:
                    fail(f"{path}:{number}: cannot read the placement of {words[1]}")
                component["origin"] = (int(words[index + 2]), int(words[index + 3]))
                component["orientation"] = words[index + 5]
                component["box"] = True
        design["components"].append(component)

    if len(design["components"]) != declared.get("COMPONENTS", 0):
        fail(f"{path}: read {len(design['components'])} components of {declared.get('COMPONENTS', 0)} declared")

    # Pins
    for number, words in statements(sections["PINS"]):
        if number is None or words[0] != "-":
            fail(f"{path}:{number}: cannot read pin {' '.join(words[:4])}")
        pin = {"name": words[1], "rect": None, "origin": None, "special": "SPECIAL" in words}
        for index, word in enumerate(words):
            if word == "LAYER" and pin["rect"] is None:
                values = [int(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
                pin["rect"] = db.Box(*values[:4])
            elif word in ("PLACED", "FIXED", "COVER"):
                if words[index + 1] != "(" or words[index + 4] != ")" or words[index + 5] not in ORIENTATIONS:
                    fail(f"{path}:{number}: cannot read the placement of pin {words[1]}")
                pin["origin"] = (int(words[index + 2]), int(words[index + 3]))
                pin["orientation"] = words[index + 5]
        design["pins"].append(pin)

    # Placement blockages
    for number, words in statements(sections["BLOCKAGES"]):
        if "PLACEMENT" in words and "RECT" in words:
            start = words.index("RECT")
            values = [int(value) for value in words[start + 1:start + 9] if re.fullmatch(r"-?\d+", value)]
            design["blockages"].append(db.Box(*values[:4]))
    return design


# Find the unit of an instance by the first part of its flat name
def unit_of(name, patterns):
    first = re.split(r"(?<!\\)[./]", name, maxsplit=1)[0]
    for label, pattern in patterns:
        if pattern.fullmatch(first):
            return label
    if first == name and TOP_LEVEL_RTL.match(name):
        return TOP_LEVEL_CLASS
    return OTHER[0]


# Shorten a macro path to its label (u_snapshot.u_bank_3.u_ram gives bank 3)
def macro_label(name):
    parts = [re.sub(r"^u_", "", part) for part in re.split(r"(?<!\\)[./]", name)]
    kept = [part for part in parts if part not in ("ram", "memory")]
    return (kept[-1] if kept else parts[-1]).replace("_", " ")


def pin_stem(name):
    return re.split(r"[_\[]", name, maxsplit=1)[0]


# Read the inputs
def_path = os.environ.get("PICTURE_DEF", "")
lef_folder = os.environ.get("PICTURE_LEF_DIR", "")
picture = os.environ.get("PICTURE_FILE", "")
width = int(os.environ.get("PICTURE_WIDTH", "600"))
mark_names = os.environ.get("PICTURE_MARK_NAMES", "")
mark_label = os.environ.get("PICTURE_MARK_LABEL", "Marked cells")
if not picture:
    fail("PICTURE_FILE is not set")
if not def_path or not os.path.isfile(def_path):
    fail(f"layout DEF '{def_path}' does not exist")
if not lef_folder or not os.path.isdir(lef_folder):
    fail(f"LEF folder '{lef_folder}' does not exist")

log(f"reading {lef_folder}")
masters = read_lef(lef_folder)
log(f"reading {def_path}")
design = read_def(def_path)
die = design["die"]
units = design["units"]

# Read the names of the cells to mark, one a line
marked_names = set()
if mark_names:
    if not os.path.isfile(mark_names):
        fail(f"list of cells to mark '{mark_names}' does not exist")
    with open(mark_names) as names:
        marked_names = {line.strip().replace("\\", "") for line in names if line.strip() and not line.startswith("#")}
    if not marked_names:
        fail(f"{mark_names} names no cell")

# Sort the components into cells, macros and physical-only cells
legend = [(label, color) for label, color, _ in UNITS] + [OTHER]
patterns = [(label, re.compile(pattern)) for label, _, pattern in UNITS]
cells = {label: [] for label, _ in legend}
macros = []
marked = []
unplaced = []
skipped = 0
for component in design["components"]:
    if component["master"] not in masters:
        fail(f"master {component['master']} of {component['name']} is in no LEF file")
    (cell_width, cell_height), kind = masters[component["master"]]
    if component["box"] is None:
        unplaced.append(component["name"])
        continue
    size = db.Box(0, 0, round(cell_width * units), round(cell_height * units))
    turned = db.Trans(ORIENTATIONS[component["orientation"]], 0, 0) * size
    box = turned.moved(component["origin"][0] - turned.left, component["origin"][1] - turned.bottom)
    if kind.startswith("BLOCK") or kind.startswith("RING") or kind.startswith("PAD"):
        macros.append((component["name"], box))
    elif kind in PHYSICAL_ONLY:
        skipped += 1
    else:
        cells[unit_of(component["name"], patterns)].append(box)
    if component["name"].replace("\\", "") in marked_names:
        marked.append(box)
if unplaced:
    fail(f"{len(unplaced)} components are not placed, for example {unplaced[0]}")
drawn = sum(len(boxes) for boxes in cells.values())
if drawn == 0:
    fail(f"{def_path} holds no placed standard cells")
if not design["blockages"]:
    fail(f"{def_path} has no placement blockage for the keep-out")
log(f"{drawn} cells drawn, {len(macros)} macros, {skipped} fill, decap and tap cells left out")
if marked_names and len(marked) != len(marked_names):
    fail(f"found {len(marked)} of the {len(marked_names)} cells to mark in {def_path}")
if marked:
    log(f"  {mark_label:<24} {len(marked):>7} cells ringed")
    legend.append((mark_label, MARK))
for label, boxes in cells.items():
    log(f"  {label:<24} {len(boxes):>7} cells")

# Scale from the picture width
text_height = max(11, round(width / 70))
pad = round(text_height * 0.6)
marker = max(3, round(text_height * 0.35))


# Estimate the width of a label in pixels from the average advance of the stroke font
def text_size(text, size=None):
    return 0.8 * (size or text_height) * len(text)


# Sort the signal pins by edge
edges = {"west": [], "east": [], "south": [], "north": []}
for pin in design["pins"]:
    if pin["special"]:
        continue
    if pin["origin"] is None or pin["rect"] is None:
        fail(f"pin {pin['name']} has no placed shape")
    shape = db.Trans(ORIENTATIONS.get(pin["orientation"], db.Trans.R0), *pin["origin"]) * pin["rect"]
    center = shape.center()
    distances = {"west": center.x - die.left, "east": die.right - center.x,
                 "south": center.y - die.bottom, "north": die.top - center.y}
    edge = min(distances, key=distances.get)
    along = center.y if edge in ("west", "east") else center.x
    edges[edge].append((along, pin_stem(pin["name"])))
if not any(edges.values()):
    fail(f"{def_path} has no signal pins")


# Join the pins of each edge into clusters that one label can name
def cluster_pins(pixel):
    clusters = {}
    for edge, pins in edges.items():
        groups = []
        for along, stem in sorted(pins):
            if groups and along - groups[-1]["end"] < text_height * 1.5 * pixel:
                groups[-1]["end"] = along
                if stem not in groups[-1]["stems"]:
                    groups[-1]["stems"].append(stem)
            else:
                groups.append({"start": along, "end": along, "stems": [stem], "pins": []})
            groups[-1]["pins"].append(along)
        if edge in ("west", "east"):
            for group in groups:
                group["stems"].reverse()
        clusters[edge] = groups
    return clusters


# Fit the die between the west and east labels, in two passes because the clusters depend on the scale
pixel = die.width() / (width * 0.85)
for _ in range(2):
    clusters = cluster_pins(pixel)
    side_room = {}
    for edge in ("west", "east"):
        labels = [text_size(", ".join(group["stems"])) for group in clusters[edge]]
        side_room[edge] = pad * 3 + marker + max(labels + [0])
    pixel = die.width() / (width - side_room["west"] - side_room["east"])


def px(value):
    return round(value * pixel)


# Measure the legend columns for a number of columns
def column_widths(columns):
    return [max(pad * 3 + text_height + text_size(label) for label, _ in legend[column::columns])
            for column in range(columns)]


# Legend grid below the die, in as many columns as fit, with the entries spread evenly over the rows
for columns in range(len(legend), 0, -1):
    if sum(column_widths(columns)) + pad <= width or columns == 1:
        break
rows = -(-len(legend) // columns)
columns = -(-len(legend) // rows)
entry_widths = column_widths(columns)
column_left = [pad + sum(entry_widths[:column]) for column in range(columns)]
south_room = pad * 2 + marker + (text_height + pad if clusters["south"] else 0)
north_room = pad * 2 + marker + (text_height + pad if clusters["north"] else 0)
legend_room = pad + rows * (text_height + pad) + pad
height = round(north_room + die.height() / pixel + south_room + legend_room)
left = die.left - px(side_room["west"])
world = db.Box(left, die.top + px(north_room) - px(height), left + px(width), die.top + px(north_room))

# Build a layout with one layer for each class and outline
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
layers = []


def add_layer(fill, frame, hollow=False, line=1):
    index = layout.layer(len(layers) + 1, 0)
    layers.append((index, fill, frame, hollow, line))
    return index


# Place a label centred on (x, y), or starting or ending there
def add_text(layer, text, x, y, rotate=False, align="center", backing=None, size=None):
    halign = {"center": db.HAlign.HAlignCenter, "left": db.HAlign.HAlignLeft, "right": db.HAlign.HAlignRight}[align]
    label = db.Text(text, db.Trans(db.Trans.R90 if rotate else db.Trans.R0, x, y), px(size or text_height), -1)
    label.halign = halign
    label.valign = db.VAlign.VAlignCenter
    top.shapes(layer).insert(label)
    if backing is not None:
        half_width, half_height = px(text_size(text) / 2 + pad), px(text_height / 2 + pad / 3)
        top.shapes(backing).insert(db.Box(x - half_width, y - half_height, x + half_width, y + half_height))


# Stack the layers so that the first added is drawn on top, since the view draws its last layer last
text_layer = add_layer(OUTLINE, OUTLINE)
backing_layer = add_layer("#ffffff", "#ffffff")
mark_layer = add_layer(MARK, MARK, hollow=True, line=2)
keepout_layer = add_layer(KEEPOUT, KEEPOUT, hollow=True, line=2)
pin_frame_layer = add_layer(OUTLINE, OUTLINE, hollow=True)
pin_layer = add_layer(OUTLINE, OUTLINE)
macro_frame_layer = add_layer(OUTLINE, OUTLINE, hollow=True)
macro_layer = add_layer(MACRO_FILL, MACRO_FILL)
die_layer = add_layer(OUTLINE, OUTLINE, hollow=True)
unit_layers = {mark_label: mark_layer}
for label, color in legend:
    if label not in unit_layers:
        unit_layers[label] = add_layer(color, color)
margin_layer = add_layer("#ffffff", "#ffffff", hollow=True)

# Draw the cells by unit
for label, boxes in cells.items():
    shapes = top.shapes(unit_layers[label])
    for box in boxes:
        shapes.insert(box)
top.shapes(die_layer).insert(die)

# Ring each marked cell, at least a few pixels wide, since a single cell is smaller than a pixel
for box in marked:
    half = max(px(marker) // 2, box.width() // 2, box.height() // 2)
    centre = box.center()
    top.shapes(mark_layer).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
top.shapes(margin_layer).insert(world)

# Outline and label the macros
for name, box in macros:
    top.shapes(macro_layer).insert(box)
    top.shapes(macro_frame_layer).insert(box)
    label = macro_label(name)
    choices = []
    for lines in ([label], label.split()):
        for rotate in (False, True):
            along, across = (box.height(), box.width()) if rotate else (box.width(), box.height())
            fit = min((along / pixel - pad) / text_size(max(lines, key=len), 1.0),
                      (across / pixel - pad) / (1.4 * len(lines)))
            choices.append((min(fit, text_height), rotate, "\n".join(lines)))
    size, rotate, text = max(choices)

    # Keep small labels at 8 pixels, below which the view draws them upright in its bitmap font
    add_text(text_layer, text, box.center().x, box.center().y, rotate=rotate, size=max(size, 8))

# Outline and label the keep-out
for box in design["blockages"]:
    top.shapes(keepout_layer).insert(box)
    add_text(text_layer, "keep-out", box.center().x, box.top + px(pad + text_height / 2), backing=backing_layer)

# Mark the pins outside the die and label each cluster
for edge, groups in clusters.items():
    for group in groups:
        for along in group["pins"]:
            if edge == "west":
                mark = db.Box(die.left - px(marker), along - px(0.5), die.left, along + px(0.5))
            elif edge == "east":
                mark = db.Box(die.right, along - px(0.5), die.right + px(marker), along + px(0.5))
            elif edge == "south":
                mark = db.Box(along - px(0.5), die.bottom - px(marker), along + px(0.5), die.bottom)
            else:
                mark = db.Box(along - px(0.5), die.top, along + px(0.5), die.top + px(marker))
            top.shapes(pin_layer).insert(mark)
        text = ", ".join(group["stems"])
        middle = (group["start"] + group["end"]) // 2
        reach = px(marker + pad / 2)
        if edge == "west":
            frame = db.Box(die.left - reach, group["start"] - px(pad / 2), die.left, group["end"] + px(pad / 2))
            add_text(text_layer, text, frame.left - px(pad), middle, align="right")
        elif edge == "east":
            frame = db.Box(die.right, group["start"] - px(pad / 2), die.right + reach, group["end"] + px(pad / 2))
            add_text(text_layer, text, frame.right + px(pad), middle, align="left")
        elif edge == "south":
            frame = db.Box(group["start"] - px(pad / 2), die.bottom - reach, group["end"] + px(pad / 2), die.bottom)
            add_text(text_layer, text, middle, frame.bottom - px(pad + text_height / 2))
        else:
            frame = db.Box(group["start"] - px(pad / 2), die.top, group["end"] + px(pad / 2), die.top + reach)
            add_text(text_layer, text, middle, frame.top + px(pad + text_height / 2))
        top.shapes(pin_frame_layer).insert(frame)

# Draw the legend
legend_top = die.bottom - px(south_room + pad)
for index, (label, color) in enumerate(legend):
    column, row = index % columns, index // columns
    left = world.left + px(column_left[column])
    middle = legend_top - px(row * (text_height + pad) + text_height / 2)
    swatch = db.Box(left, middle - px(text_height / 2), left + px(text_height), middle + px(text_height / 2))
    top.shapes(unit_layers[label]).insert(swatch)
    add_text(text_layer, label, swatch.right + px(pad), middle, align="left")

# Render the layout with the colours of each layer
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", OUTLINE)
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
view.clear_layers()
for layer, fill, frame, hollow, line in reversed(layers):
    properties = lay.LayerProperties()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 1 if hollow else 0
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.save_image_with_options(picture, width, height, 0, 3, 0, world.to_dtype(layout.dbu), False)

# Name the generator in a text chunk after the PNG header
with open(picture, "rb") as image:
    data = image.read()
if data[:8] != b"\x89PNG\r\n\x1a\n" or data[12:16] != b"IHDR":
    fail(f"{picture} is not a PNG file")
note = b"Comment\x00" + f"Generated by flow/picture.py from {os.path.basename(def_path)}".encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
header_end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
with open(picture, "wb") as image:
    image.write(data[:header_end] + chunk + data[header_end:])
log(f"wrote {picture} ({width} x {height})")
