# ECO wiring picture
# Run as: klayout -zz -r eco/picture.py -rd base=GDS -rd eco=GDS -rd def_file=DEF -rd out=PNG
import os
import pya

# window over the three spare groups that the ECO uses, in um
window = pya.DBox(1180.0, 700.0, 1900.0, 1340.0)
metals = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0)}

# read both streams
layouts = {}
for name, path in (("base", base), ("eco", eco)):
    layout = pya.Layout()
    layout.read(path)
    layouts[name] = layout
    print(f"picture: read {path}")
box = window.to_itype(layouts["eco"].dbu)

# take the wires that the ECO adds and removes in the window
picture = pya.Layout()
picture.dbu = layouts["eco"].dbu
canvas = picture.create_cell("eco_wiring")
added_layer = picture.layer(1, 0, "added")
removed_layer = picture.layer(2, 0, "removed")
frame_layer = picture.layer(3, 0, "cells")
added = pya.Region()
removed = pya.Region()
for name, (number, datatype) in metals.items():
    regions = {}
    for kind, layout in layouts.items():
        index = layout.find_layer(number, datatype)
        region = pya.Region(layout.top_cell().begin_shapes_rec_touching(index, box)) if index is not None \
            else pya.Region()
        regions[kind] = region & pya.Region(box)
    added += regions["eco"] - regions["base"]
    removed += regions["base"] - regions["eco"]
    print(f"picture: {name}, {(regions['eco'] - regions['base']).count()} added and "
          f"{(regions['base'] - regions['eco']).count()} removed shapes")
canvas.shapes(added_layer).insert(added.merged())
canvas.shapes(removed_layer).insert(removed.merged())

# outline the spare cells in use from the DEF
for line in open(def_file):
    words = line.split()
    if len(words) > 8 and words[0] == "-" and words[1].startswith("spare_") and "PLACED" in words:
        x, y = float(words[words.index("(") + 1]), float(words[words.index("(") + 2])
        point = pya.DPoint(x / 1000.0, y / 1000.0)
        if window.contains(point):
            canvas.shapes(frame_layer).insert(pya.DBox(point, point + pya.DVector(2.0, 3.78)).to_itype(picture.dbu))

# draw the picture
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for number, color in ((3, 0x808080), (2, 0x1f5fbf), (1, 0xd62728)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if number != 3 else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(window)
view.max_hier()
view.save_image(out, 900, 800)
print(f"picture: wrote {out}")
