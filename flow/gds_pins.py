# ===========================================================================
# gds_pins.py : block pin shapes copied onto the metal datatype
# ===========================================================================

import pya

# Arguments from klayout -rd
gds_file = globals()["gds_file"]
pin_datatype = int(globals()["pin_datatype"])
drawing_datatype = int(globals()["drawing_datatype"])

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()

# Pin shapes of the top cell only; the cells keep their own layers
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    target = layout.layer(info.layer, drawing_datatype)
    for shape in top.shapes(index).each():
        if shape.is_text():
            continue
        top.shapes(target).insert(shape)
        copied += 1

layout.write(gds_file)
print(f"gds_pins: {copied} pin shapes of {top.name} copied to datatype {drawing_datatype}")
