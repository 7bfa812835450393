# ===========================================================================
# unit_picture.py : routed DEF drawn as menkib_rpf_units.png, by unit
# ===========================================================================

import os
import re
import pya

def_file   = os.environ["DEF_FILE"]
image_file = os.environ["IMAGE_FILE"]
lef_dir    = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")

# ---------------------------------------------------------------------------
# Units, colours and port groups
# ---------------------------------------------------------------------------

# Key label, colour, top-level instance names
units = [
    ("tracker",      0x1f77b4, ["u_tracker"]),
    ("predecoder",   0xff7f0e, ["u_predecoder"]),
    ("compactor",    0xd62728, ["u_compactor", "g_region_buffer"]),
    ("installer",    0x17becf, ["u_installer"]),
    ("lookup",       0x2ca02c, ["u_lookup"]),
    ("control port", 0xe6ab02, ["u_ctl_regs", "u_divider"]),
    ("counters",     0x9467bd, ["u_counters"]),
    ("spare cells",  0x000000, ["spare"]),
]
other_colour = 0xb4b4b4
macro_fill   = 0xf2f2f2
dark         = 0x303030

# Taps, fill and decaps are left out, so that free space stays white
left_out = ("TAPCELL", "FILLER", "DECAP")

# Edge label, port name pattern
port_groups = [
    ("miss",         r"miss_"),
    ("lookup",       r"lkp_"),
    ("clock",        r"(clk|rst_n)$"),
    ("L2 request",   r"l2_req_"),
    ("L2 fill",      r"l2_fill_"),
    ("scan",         r"scan_"),
    ("control port", r"(axi_|ctl_phase)"),
]
unlabelled = {"clock"}

# Picture sizes in micrometres of the die
text_height = 7.0
tick_length = 2.0
tick_width  = 0.4
label_gap   = 2.5
margin      = 4.0
swatch      = 7.0
key_column  = 88.0
key_row     = 11.0

# Image width in pixels, with line widths in rendered pixels, three to one
image_width  = 1200
oversampling = 3
outline      = 6

# ---------------------------------------------------------------------------
# Cell sizes
# ---------------------------------------------------------------------------

lef_files = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeregfile_64x64.lef",
]
sizes = {}
for name in lef_files:
    master = None
    with open(os.path.join(lef_dir, name)) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
                master = None

# ---------------------------------------------------------------------------
# Die, components and pins
# ---------------------------------------------------------------------------

# Reading stops after the pins, because the wiring is not drawn
sections = {"COMPONENTS": [], "PINS": []}
section = None
with open(def_file) as design:
    for line in design:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            um = int(words[3])
        elif words[0] == "DIEAREA":
            points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = pya.Box(min(points[0::2]), min(points[1::2]),
                          max(points[0::2]), max(points[1::2]))
        elif words[0] in sections:
            section = sections[words[0]]
        elif words[0] == "END" and words[1:2] and words[1] in sections:
            if words[1] == "PINS":
                break
            section = None
        elif section is not None:
            section.append(line)


def statements(lines):
    for statement in "".join(lines).split(";"):
        words = statement.split()
        if words[:1] != ["-"]:
            continue
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                yield words, int(words[at + 2]), int(words[at + 3]), words[at + 5]
                break


unit_of = {}
for index, (label, colour, prefixes) in enumerate(units):
    for prefix in prefixes:
        unit_of[prefix] = index

cells  = [[] for unit in units]
others = []
macros = []
for words, x, y, orient in statements(sections["COMPONENTS"]):
    name   = words[1].replace("\\", "")
    master = words[2]
    if master.startswith(left_out):
        continue
    width, height = (round(size * um) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(x, y, x + width, y + height)
    top = re.split(r"[.\[]", name, maxsplit=1)[0]
    if name.startswith("spare_"):
        top = "spare"
    if master.startswith("fake"):
        macros.append(box)
    elif top in unit_of:
        cells[unit_of[top]].append(box)
    else:
        others.append(box)

pins = {label: [] for label, pattern in port_groups}
for words, x, y, orient in statements(sections["PINS"]):
    if "SPECIAL" in words:
        continue
    for label, pattern in port_groups:
        if re.match(pattern, words[1]):
            pins[label].append(pya.Point(x, y))
            break

print("unit_picture: " + ", ".join(
    f"{label} {len(boxes)}" for (label, colour, prefixes), boxes in zip(units, cells)))
print(f"unit_picture: other {len(others)}, macros {len(macros)}, "
      f"pins {sum(len(points) for points in pins.values())}")

# ---------------------------------------------------------------------------
# Picture layout
# ---------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 1.0 / um
top_cell = layout.create_cell("menkib_rpf_units")

unit_layers = [layout.layer(index + 1, 0) for index in range(len(units))]
other_layer = layout.layer(20, 0)
macro_layer = layout.layer(30, 0)
die_layer   = layout.layer(40, 0)
mark_layer  = layout.layer(50, 0)
text_layer  = layout.layer(60, 0)

for box in macros:
    top_cell.shapes(macro_layer).insert(box)
top_cell.shapes(die_layer).insert(die)

generator = pya.TextGenerator.default_generator()
cap_height = generator.text("H", layout.dbu).bbox().height()


def glyphs(string, rotate=False):
    region = generator.text(string, layout.dbu, text_height * um / cap_height)
    if rotate:
        region = region.transformed(pya.Trans(pya.Trans.R90))
    return region


def label_size(string, rotate=False):
    box = glyphs(string, rotate).bbox()
    return box.width(), box.height()


def text(string, x, y, rotate=False):
    region = glyphs(string, rotate)
    box = region.bbox()
    top_cell.shapes(text_layer).insert(region.moved(x - box.left, y - box.bottom))


# Pin ticks and edge labels
tick = round(tick_length * um)
half = round(tick_width * um / 2)
reach = round((tick_length + label_gap) * um)
for label, points in pins.items():
    if not points:
        continue
    xs = [point.x for point in points]
    ys = [point.y for point in points]
    if max(xs) == min(xs):
        for point in points:
            top_cell.shapes(mark_layer).insert(
                pya.Box(die.left - tick, point.y - half, die.left, point.y + half))
        if label not in unlabelled:
            width, height = label_size(label, rotate=True)
            y = max((min(ys) + max(ys) - height) // 2, die.bottom)
            text(label, die.left - reach - width, y, rotate=True)
        continue
    north = ys[0] > die.center().y
    for point in points:
        if north:
            top_cell.shapes(mark_layer).insert(
                pya.Box(point.x - half, die.top, point.x + half, die.top + tick))
        else:
            top_cell.shapes(mark_layer).insert(
                pya.Box(point.x - half, die.bottom - tick, point.x + half, die.bottom))
    if label not in unlabelled:
        width, height = label_size(label)
        x = max((min(xs) + max(xs) - width) // 2, die.left)
        text(label, x, die.top + reach if north else die.bottom - reach - height)

# Data flow arrow along the east edge, from the fill pins to the lookup pins
shaft = round(1.0 * um)
head  = round(3.5 * um)
stem  = die.right + round(6.0 * um)
top_cell.shapes(mark_layer).insert(pya.Polygon([
    pya.Point(stem - shaft, die.bottom),
    pya.Point(stem + shaft, die.bottom),
    pya.Point(stem + shaft, die.top - 2 * head),
    pya.Point(stem + head, die.top - 2 * head),
    pya.Point(stem, die.top),
    pya.Point(stem - head, die.top - 2 * head),
    pya.Point(stem - shaft, die.top - 2 * head),
]))
width, height = label_size("data flow", rotate=True)
text("data flow", stem + head + round(1.5 * um), die.center().y - height // 2,
     rotate=True)

# Key in rows of three under the south labels
entries = [(layer, label) for layer, (label, colour, prefixes) in zip(unit_layers, units)]
entries += [(other_layer, "other cells"), (macro_layer, "memory macro")]
key_top = die.bottom - reach - round((text_height + 6.0) * um)
for index, (layer, label) in enumerate(entries):
    x = die.left + round((index % 3) * key_column * um)
    y = key_top - round((index // 3 * key_row + swatch) * um)
    top_cell.shapes(layer).insert(pya.Box(x, y, x + round(swatch * um), y + round(swatch * um)))
    width, height = label_size(label)
    text(label, x + round((swatch + 3.0) * um), y + (round(swatch * um) - height) // 2)

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

# The renderer draws a one-pixel frame around every polygon, which widens
# the rows by half a pixel on each side, so the first unit drawn loses its
# cells to the last. Abutting cells are merged and every polygon is shrunk
# by half a rendered pixel, which keeps the colour areas true.
frame = top_cell.dbbox().enlarged(margin, margin)
height = round(image_width * frame.height() / frame.width())
shrink = round(frame.width() * um / (image_width * oversampling) / 2)
for layer, boxes in zip(unit_layers + [other_layer], cells + [others]):
    top_cell.shapes(layer).insert(pya.Region(boxes).merged().sized(-shrink))

# The spare cells are single gates, a pixel or two wide, so they are drawn
# two pixels larger to be seen
spare_layer = unit_layers[unit_of["spare"]]
top_cell.shapes(spare_layer).insert(pya.Region(cells[unit_of["spare"]]).sized(4 * shrink))

# ---------------------------------------------------------------------------
# Image
# ---------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer, fill, border, width=1, hollow=False):
    node = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source         = f"{info.layer}/{info.datatype}@1"
    node.fill_color     = fill
    node.frame_color    = border
    node.width          = width
    node.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), node)


show(other_layer, other_colour, other_colour)
for layer, (label, colour, prefixes) in zip(unit_layers, units):
    show(layer, colour, colour)
show(macro_layer, macro_fill, dark, width=outline)
show(die_layer, dark, dark, width=outline, hollow=True)
show(mark_layer, dark, dark)
show(text_layer, 0x000000, 0x000000)

view.save_image_with_options(image_file, image_width, height, 1, oversampling, 0,
                             frame, False)
print(f"unit_picture: {image_file}, {image_width} x {height} pixels")
