# ===========================================================================
# eco_picture.py : cells of a release 1.3 edit and their new nets
# ===========================================================================

# Draws an edit's DEF with the spares and new cells that the connection
# list names, and each net whose pins the edit changed as a spanning tree
# over its cells. Run by klayout -zz with DEF_FILE,
# CONNECTIONS and IMAGE_FILE set.

import os
import re

import pya

def_path = os.environ["DEF_FILE"]
connection_path = os.environ["CONNECTIONS"]
image_path = os.environ["IMAGE_FILE"]

with open(def_path) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(
    r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

# Cell sizes from the abstracts
sizes = {}
platform = "/opt/orfs/flow/platforms/asap7/lef"
for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "fakeram_256x64.lef", "fakeregfile_64x64.lef"):
    with open(os.path.join(platform, name)) as lef:
        for macro, width, height in re.findall(
                r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", lef.read(), re.S | re.M):
            sizes[macro] = (float(width) * units, float(height) * units)

# Spares and nets of the connection list
used = set()
changed_nets = set()
with open(connection_path) as handle:
    next(handle)
    for line in handle:
        instance, pin, net = line.rstrip("\n").split("\t")
        if instance.startswith(("spare_", "eco13_")):
            used.add(instance)
        changed_nets.add(net)
if not used:
    raise SystemExit("eco_picture: the connection list names no spare or new cell")


def unescape(name):
    return name.replace("\\", "")


# Instances by kind, with their centres
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
boxes = {"macro": [], "cell": [], "spare": [], "used": []}
centres = {}
for name, master, x, y, orient in re.findall(
        r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
        components):
    if master not in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(int(x) + width), int(int(y) + height))
    name = unescape(name)
    centres[name] = box.center()
    if master.startswith("fake"):
        boxes["macro"].append(box)
    elif name in used:
        boxes["used"].append(box)
    elif name.startswith("spare_") and not name.endswith("_tie"):
        boxes["spare"].append(box)
    else:
        boxes["cell"].append(box)
missing = used - set(centres)
if missing:
    raise SystemExit(f"eco_picture: cells not placed in the DEF: {sorted(missing)[:5]}")

# Members of the changed nets
nets_section = text[text.index("\nNETS"):text.index("\nEND NETS")]
members = {}
for block in nets_section.split(";"):
    match = re.match(r"\s*-\s+(\S+)", block)
    if not match:
        continue
    net = unescape(match.group(1))
    if net not in changed_nets:
        continue
    members[net] = [unescape(instance) for instance, _pin in
                    re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block) if instance != "PIN"]
absent = changed_nets - set(members)
if absent:
    raise SystemExit(f"eco_picture: nets of the connection list not in the DEF: {sorted(absent)[:5]}")

# Each changed net drawn as a rectilinear minimum spanning tree over its
# cells' centres, which the router's Steiner tree approaches
def spanning_tree(points):
    inside = [points[0]]
    rest = list(points[1:])
    edges = []
    while rest:
        best = None
        for index, point in enumerate(rest):
            for other in inside:
                distance = abs(point.x - other.x) + abs(point.y - other.y)
                if best is None or distance < best[0]:
                    best = (distance, index, other)
        distance, index, other = best
        edges.append((other, rest[index]))
        inside.append(rest.pop(index))
    return edges


lines = []
length = 0.0
for net, instances in sorted(members.items()):
    points = sorted({centres[name] for name in instances if name in centres},
                    key=lambda point: (point.x, point.y))
    for start, end in spanning_tree(points) if len(points) > 1 else []:
        corner = pya.Point(end.x, start.y)
        lines.append(pya.Path([start, corner, end], int(0.35 * units)))
        length += (abs(start.x - end.x) + abs(start.y - end.y)) / units

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("menkib_rpf_eco13")
colours = {
    "cell":  0xdcdcdc,
    "macro": 0x9a9a9a,
    "spare": 0x000000,
    "line":  0x3182bd,
    "used":  0xde2d26,
}
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(colours)}
outline = layout.layer(20, 0)
top.shapes(outline).insert(pya.Box(*die))
for box in boxes["macro"]:
    top.shapes(layers["macro"]).insert(box)
top.shapes(layers["cell"]).insert(pya.Region(boxes["cell"]).merged())
top.shapes(layers["spare"]).insert(pya.Region(boxes["spare"]).sized(int(0.4 * units)).merged())
for path in lines:
    top.shapes(layers["line"]).insert(path)
top.shapes(layers["used"]).insert(pya.Region(boxes["used"]).sized(int(1.2 * units)).merged())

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


for kind, colour in colours.items():
    show(layers[kind], colour, 0x404040 if kind == "macro" else colour)
show(outline, 0x404040, 0x404040, hollow=True)

view.zoom_fit()
view.save_image(image_path, 1200, 760)
print(f"eco_picture: {len(used)} cells drawn red, {len(members)} nets drawn, "
      f"{length:.1f} um of spanning trees (Manhattan, cell centre to centre)")
