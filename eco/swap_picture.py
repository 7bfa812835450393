# ===========================================================================
# swap_picture.py : flavor swaps of release 1.3.1 on the layout
# ===========================================================================

# Run by klayout -zz with DEF_FILE, SWAPS (instance, old and new master,
# tab-separated) and IMAGE_FILE set. Swapped cells are drawn enlarged, so
# that single cells show at the block's scale.

import os
import re

import pya

def_path = os.environ["DEF_FILE"]
swap_path = os.environ["SWAPS"]
image_path = os.environ["IMAGE_FILE"]

swaps = {}
with open(swap_path) as handle:
    for line in handle:
        instance, old, new = line.rstrip("\n").split("\t")
        swaps[instance.replace("\\", "")] = new.rsplit("_", 1)[1]
if not swaps:
    raise RuntimeError("swap_picture: the swap list is empty")

# Footprints from the standard-cell and macro abstracts
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
footprints = {}
for lef_name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef",
                 "fakeregfile_64x64.lef"):
    macro = None
    with open(os.path.join(platform, lef_name)) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                footprints[macro] = (float(words[1]), float(words[3]))

# Placed cells of the DEF
placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
units = 1000
die = None
cells = []
with open(def_path) as handle:
    in_components = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = pya.Box(*numbers[:4])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = placement.match(line)
            if match:
                cells.append(match.groups())

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("menkib_rpf_r131")
kinds = {"cell": 0xdcdcdc, "macro": 0x9a9a9a, "new": 0x3182bd, "L": 0xfd8d3c, "SL": 0xde2d26}
numbers = {kind: number + 1 for number, kind in enumerate(kinds)}
numbers["outline"] = 20
layers = {kind: layout.layer(number, 0) for kind, number in numbers.items()}
regions = {kind: pya.Region() for kind in kinds}

placed = set()
for name, master, x, y, orient in cells:
    if master not in footprints or master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    width, height = (round(value * units) for value in footprints[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + width, int(y) + height)
    name = name.replace("\\", "")
    placed.add(name)
    if master.startswith("fake"):
        regions["macro"].insert(box)
    elif name in swaps:
        regions[swaps[name]].insert(box.enlarged(round(1.5 * units), round(1.5 * units)))
    elif name.startswith("eco13_"):
        regions["new"].insert(box.enlarged(round(0.5 * units), round(0.5 * units)))
    else:
        regions["cell"].insert(box)
missing = set(swaps) - placed
if missing:
    raise RuntimeError(f"swap_picture: swapped cells not placed in the DEF: {sorted(missing)[:5]}")

for kind in kinds:
    top.shapes(layers[kind]).insert(regions[kind].merged())
top.shapes(layers["outline"]).insert(die)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for kind, colour in list(kinds.items()) + [("outline", 0x404040)]:
    node = pya.LayerPropertiesNode()
    node.source = f"{numbers[kind]}/0@1"
    node.fill_color = colour
    node.frame_color = 0x404040 if kind in ("macro", "outline") else colour
    node.dither_pattern = 1 if kind == "outline" else 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(image_path, 1200, 760)

counts = {flavor: sum(1 for value in swaps.values() if value == flavor) for flavor in ("L", "SL")}
print(f"swap_picture: {len(swaps)} swapped cells drawn ({counts['L']} to LVT orange, "
      f"{counts['SL']} to SLVT red), new cells of release 1.3 blue")
