# Layout picture
# Run as: klayout -zz -r flow/picture.py -rd def_file=DEF -rd out=PNG [-rd straps=1]
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
lef_dir = os.path.join(platform, "lef")

# read the DEF with the technology, cell, pad and SRAM abstracts
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
technology = os.path.join(lef_dir, "sg13g2_tech.lef")
others = sorted(os.path.join(lef_dir, name) for name in os.listdir(lef_dir)
                if name.endswith(".lef") and "notracks" not in name and name != "sg13g2_tech.lef")
lefdef.lef_files = [technology] + others
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef
source = pya.Layout()
source.read(def_file, options)

# take each macro's size from its LEF, since the abstracts draw no outline
sizes = {}
for path in [technology] + others:
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
top = source.top_cell()

# sort the instances into macros, pads and standard cells
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
layers = {}
for kind in ("die", "cell", "macro", "pad", "strap", "keepout"):
    layers[kind] = picture.layer(len(layers) + 1, 0, kind)
canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    width, height = sizes[name]
    box = instance.dcplx_trans * pya.DBox(0, 0, width, height)
    if name.startswith("RM_IHPSG13"):
        kind = "macro"
    elif name.startswith("sg13g2_IOPad") or name.startswith("sg13g2_Corner") or name.startswith("sg13g2_Filler") or name.startswith("bondpad"):
        kind = "pad"
    else:
        kind = "cell"
    canvas.shapes(layers[kind]).insert(box)

# draw the top-metal supply straps of a routed design
# Signal wires on the top metals are narrow, so only shapes of 5 um and wider are drawn.
if globals().get("straps", "0") == "1":
    for layer_index in source.layer_indexes():
        info = source.get_info(layer_index)
        if info.name not in ("TopMetal1", "TopMetal2"):
            continue
        for shape in top.shapes(layer_index).each():
            box = shape.bbox()
            if min(box.width(), box.height()) * source.dbu >= 5.0:
                canvas.shapes(layers["strap"]).insert(box)

# mark the keep-out
keepout = os.environ.get("PICTURE_KEEPOUT")
if keepout:
    x0, y0, x1, y1 = (float(value) for value in keepout.split())
    canvas.shapes(layers["keepout"]).insert(pya.DBox(x0, y0, x1, y1))

# draw each kind in its own colour
colors = {"die": 0xc8c8c8, "cell": 0x3070c0, "macro": 0xc04040, "pad": 0x30a030, "keepout": 0xe0a000,
          "strap": 0x404040}
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for kind, color in colors.items():
    properties = pya.LayerPropertiesNode()
    info = picture.get_info(layers[kind])
    properties.source = f"{info.layer}/{info.datatype}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = {"die": 1, "strap": 2}.get(kind, 0)
    properties.transparent = kind in ("die", "strap")
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, 900, 900)
print("picture: wrote " + out)
