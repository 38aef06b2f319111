# ----------------------------------------------------------------------------
# placement_picture.py : PNG of a placement dump for the run records
# ----------------------------------------------------------------------------

# Run as: klayout -zz -r scripts/placement_picture.py -rd tsv=FILE -rd png=FILE
#         [-rd width=PIXELS]

import os

import pya

tsv = globals().get("tsv")
png = globals().get("png")
if not tsv or not png:
    raise SystemExit("placement_picture: give -rd tsv=FILE -rd png=FILE")
if not os.path.exists(tsv):
    raise SystemExit("placement_picture: no file " + tsv)
width = int(globals().get("width", "900"))

# Groups in drawing order, with their colours
COLOURS = {
    "die":           0x000000,
    "macro":         0xb0b0b0,
    "buffer":        0xfdae6b,
    "logic":         0x6baed6,
    "register":      0x31a354,
    "loop_register": 0xd7301f,
    "survivor":      0xd7301f,
    "origin":        0xfc8d59,
    "tail":          0x3182bd,
    "candidate":     0x31a354,
    "coefficient":   0x756bb1,
    "sample":        0x636363,
    "other":         0xbdbdbd,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLOURS)}

with open(tsv) as source:
    for number, line in enumerate(source, 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in COLOURS:
            raise SystemExit("placement_picture: line %d unread: %s" % (number, line.strip()))
        x0, y0, x1, y1 = (float(value) for value in fields[1:])
        box = pya.DBox(x0, y0, x1, y1)
        if fields[0] == "die":
            top.shapes(layers["die"]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1), pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 2.0))
        else:
            top.shapes(layers[fields[0]]).insert(box)

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "placement"
for name, colour in COLOURS.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (list(COLOURS).index(name) + 1, index + 1)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png, width, height)
print("placement_picture: wrote %s (%d x %d)" % (png, width, height))
