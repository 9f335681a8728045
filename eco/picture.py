# ECO wiring picture
# Run as: klayout -zz -r eco/picture.py -rd base=GDS -rd eco=GDS -rd base_def=DEF -rd eco_def=DEF
#   -rd nets=CHANGED_NETS -rd out=PNG
import re
import pya

metals = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0)}
margin = 20.0
changed = set(open(nets).read().split())
if not changed:
    raise RuntimeError("picture: no changed net listed in " + nets)


# wire points of the changed nets in a DEF, in um
# The offsets of RECT patches are relative, so they are dropped before the points are read. A net
# that the ECO makes is missing from the released DEF alone.
def wire_points(path, every_net):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = text.index("\nEND NETS", start.end())
    points = []
    found = set()
    for entry in re.findall(r"^ *- .*?;\n", text[start.end():end + 1], re.M | re.S):
        name = entry.split()[1]
        if name not in changed:
            continue
        found.add(name)
        wiring = re.sub(r"RECT \([^)]*\)", "", entry)
        points += [pya.DPoint(int(x) / units, int(y) / units)
                   for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", wiring)]
    if every_net and found != changed:
        raise RuntimeError(f"picture: {len(changed - found)} changed nets missing in {path}")
    return points


# window over the old and the new wires of the changed nets
window = pya.DBox()
for path, every_net in ((base_def, False), (eco_def, True)):
    for point in wire_points(path, every_net):
        window += point
if window.empty():
    raise RuntimeError("picture: the changed nets carry no wire in either DEF")
window = window.enlarged(pya.DVector(margin, margin))
print(f"picture: window {window} um over {len(changed)} changed nets")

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

# mark the spare cells on the changed nets, tie nets aside
# DEF gives a cell's origin alone, so each gets a box of one row height (3.78 um) and 2 um wide.
text = open(eco_def).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
used = set()
for entry in re.findall(r"^ *- (\S+) (\([^;]*);", text, re.M):
    if entry[0] in changed and not re.fullmatch(r"spare_.+_low\d+", entry[0]):
        used.update(re.findall(r"\(\s*(spare_\S+)\s+\S+\s*\)", entry[1]))
marked = 0
for name, x, y in re.findall(r"^ *- (spare_\S+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
    point = pya.DPoint(int(x) / units, int(y) / units)
    if name in used and window.contains(point):
        canvas.shapes(frame_layer).insert(pya.DBox(point, point + pya.DVector(2.0, 3.78)).to_itype(picture.dbu))
        marked += 1
print(f"picture: {marked} spare cells marked")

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
