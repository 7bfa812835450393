# ===========================================================================
# congestion_picture.py : global-route overflow drawn over the floorplan
# ===========================================================================

import os
import re
import pya

def_file    = os.environ["DEF_FILE"]
report_file = os.environ["REPORT_FILE"]
image_file  = os.environ["IMAGE_FILE"]
lef_dir     = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
image_width = 800

# Overflowing tracks in a gcell, and the colour that marks them
levels = [(1, 0xf5b041), (2, 0xe74c3c), (3, 0x7b241c)]

# ---------------------------------------------------------------------------
# Macro sizes
# ---------------------------------------------------------------------------

sizes = {}
for name in ("fakeram_256x64", "fakeregfile_64x64"):
    with open(os.path.join(lef_dir, name + ".lef")) as lef:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
    if match is None:
        raise RuntimeError(f"no SIZE in the LEF of {name}")
    sizes[name] = (float(match.group(1)), float(match.group(2)))

# ---------------------------------------------------------------------------
# Die and macros
# ---------------------------------------------------------------------------

with open(def_file) as handle:
    text = handle.read()
um = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
points = [int(value) for value in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text).group(1))]
die = pya.Box(min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))

macros = []
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for match in re.finditer(r"- \S+ (fake\w+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components):
    width, height = (round(size * um) for size in sizes[match.group(1)])
    x, y = int(match.group(2)), int(match.group(3))
    macros.append(pya.Box(x, y, x + width, y + height))
if len(macros) != 20:
    raise RuntimeError(f"found {len(macros)} macros in {def_file}, not 20")

# ---------------------------------------------------------------------------
# Overflowing gcells
# ---------------------------------------------------------------------------

gcells = []
with open(report_file) as report:
    overflow = None
    for line in report:
        found = re.search(r"congestion:(\d+)", line)
        if found:
            overflow = int(found.group(1))
            continue
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found:
            if overflow is None:
                raise RuntimeError(f"a gcell without its overflow in {report_file}")
            corners = [round(float(value) * um) for value in found.groups()]
            gcells.append((overflow, pya.Box(*corners)))
            overflow = None

# ---------------------------------------------------------------------------
# Image
# ---------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 1.0 / um
top_cell = layout.create_cell("congestion")
die_layer   = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
level_layers = [layout.layer(10 + index, 0) for index in range(len(levels))]

top_cell.shapes(die_layer).insert(die)
for box in macros:
    top_cell.shapes(macro_layer).insert(box)
for overflow, box in gcells:
    index = max(i for i, (least, colour) in enumerate(levels) if overflow >= least)
    top_cell.shapes(level_layers[index]).insert(box.enlarged(round(0.3 * um)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer, fill, border, hollow=False):
    node = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source         = f"{info.layer}/{info.datatype}@1"
    node.fill_color     = fill
    node.frame_color    = border
    node.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), node)


show(macro_layer, 0xe8e8e8, 0x606060)
for layer, (least, colour) in zip(level_layers, levels):
    show(layer, colour, colour)
show(die_layer, 0x303030, 0x303030, hollow=True)

height = round(image_width * die.height() / die.width())
view.save_image_with_options(image_file, image_width, height, 1, 2, 0,
                             die.enlarged(round(2 * um)).to_dtype(layout.dbu), False)
print(f"congestion_picture: {len(gcells)} gcells over capacity, {image_file}")
