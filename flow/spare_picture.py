# ===========================================================================
# spare_picture.py : spare clusters and decap over the routed layout
# ===========================================================================

import os
import re

import pya

def_path = os.environ["DEF_FILE"]
cluster_path = os.environ["CLUSTER_REPORT"]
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
             "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x64.lef", "fakeregfile_64x64.lef"):
    with open(os.path.join(platform, name)) as lef:
        for macro, width, height in re.findall(
                r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", lef.read(), re.S | re.M):
            sizes[macro] = (float(width) * units, float(height) * units)

# Instances by kind
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
boxes = {"macro": [], "decap": [], "spare": [], "tie": [], "cell": []}
for name, master, x, y, orient in re.findall(
        r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
        components):
    if master not in sizes or master.startswith(("FILLER", "TAPCELL")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(int(x) + width), int(int(y) + height))
    if master.startswith("fake"):
        boxes["macro"].append(box)
    elif master.startswith("DECAP"):
        boxes["decap"].append(box)
    elif name.startswith("spare_") and name.endswith("_tie"):
        boxes["tie"].append(box)
    elif name.startswith("spare_"):
        boxes["spare"].append(box)
    else:
        boxes["cell"].append(box)

# Cluster sites and their groups
clusters = []
with open(cluster_path) as report:
    next(report)
    for line in report:
        fields = line.split()
        if len(fields) == 4:
            clusters.append((fields[0], fields[1], float(fields[2]), float(fields[3])))

# Layout of the picture
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("menkib_rpf_spares")
colours = {
    "cell":  0xdcdcdc,
    "macro": 0x9a9a9a,
    "decap": 0x2c7fb8,
    "tie":   0x000000,
    "spare": 0xe6550d,
}
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(colours)}
outline = layout.layer(20, 0)
ring = layout.layer(21, 0)
top.shapes(outline).insert(pya.Box(*die))
for kind, layer in layers.items():
    if kind == "macro":
        for box in boxes[kind]:
            top.shapes(layer).insert(box)
        continue
    region = pya.Region(boxes[kind])
    if kind in ("spare", "tie"):
        region = region.sized(int(0.6 * units))
    top.shapes(layer).insert(region.merged())
for name, group, x, y in clusters:
    radius = int((10.0 if group != "base" else 20.0) * units)
    centre = pya.Point(int(x * units), int(y * units))
    circle = pya.Polygon.ellipse(pya.Box(centre.x - radius, centre.y - radius,
                                         centre.x + radius, centre.y + radius), 64)
    top.shapes(ring).insert(pya.Region(circle) - pya.Region(circle).sized(-int(0.4 * units)))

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
show(ring, 0x31a354, 0x31a354)

view.zoom_fit()
view.save_image(image_path, 1200, 760)
print(f"spare_picture: {len(clusters)} clusters, {len(boxes['spare'])} spares, "
      f"{len(boxes['decap'])} decap cells")
