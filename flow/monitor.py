# Process-monitor insertion
import re
import sys
import time

import pya

started = time.time()
top_name = "demod_chip"
fill_name = "fill_monitor_keepout"
die_size = 3630.0
keepout_um = (2864.96, 362.88, 3264.96, 762.88)
# The keep-out fill was cut on a grid, so its tiles reach past the keep-out by less than a tile.
tile_reach = 6.0
# Only the top straps and their vias may cross the keep-out (drawing, pin and text purposes).
strap_layers = {(126, 0), (126, 2), (126, 25), (134, 0), (134, 2), (134, 25), (133, 0)}
# die outlines (prBoundary and the seal ring's boundary)
outline_layers = {(189, 4), (39, 4)}
sliver = 0.1
# The monitor keeps 5 um inside the keep-out edge, which clears the fill around it by more than
# the kit's largest fill distance (4.9 um on the top metals).
edge_margin = 5.0
# layer: (drawn and fill layers, slit layer, least and most coverage of an 800 um window)
window_rules = {
    "Activ": ([(1, 0), (1, 20), (1, 22)], None, 0.25, 0.65),
    "Metal1": ([(8, 0), (8, 22)], (8, 24), 0.25, 0.75),
    "Metal2": ([(10, 0), (10, 22)], (10, 24), 0.25, 0.75),
    "Metal3": ([(30, 0), (30, 22)], (30, 24), 0.25, 0.75),
    "Metal4": ([(50, 0), (50, 22)], (50, 24), 0.25, 0.75),
    "Metal5": ([(67, 0), (67, 22)], (67, 24), 0.25, 0.75),
}
window_size = 800.0
window_step = 400.0


def report(text):
    print(f"monitor: {text} ({time.time() - started:.0f} s)", flush=True)


def refuse(text):
    print(f"monitor: FAIL: {text}", flush=True)
    sys.exit(1)


def setting(name, default=None):
    value = globals().get(name, default)
    return default if value in (None, "") else value


# read the chip
source = setting("input")
output = setting("output")
if not source or not output:
    refuse("give -rd input=CHIP.gds and -rd output=NEW.gds")
layout = pya.Layout()
layout.read(source)
dbu = layout.dbu
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    refuse(f"{source} has the top cells {tops}, expected {top_name} alone")
top = layout.cell(top_name)
report(f"read {source}, {layout.cells()} cells")


def to_dbu(value):
    return int(round(value / dbu))


def layer_region(cell, pairs, box):
    region = pya.Region()
    for pair in pairs:
        index = layout.find_layer(*pair)
        if index is not None:
            region.insert(cell.begin_shapes_rec_touching(index, box))
    return region & pya.Region(box)


keepout = pya.Box(*[to_dbu(value) for value in keepout_um])

# check the die
die = pya.Box()
for pair in ((189, 4), (189, 0)):
    index = layout.find_layer(*pair)
    if index is not None and die.empty():
        die = top.bbox_per_layer(index)
if die.empty():
    die = top.bbox()
if abs(die.width() * dbu - die_size) > 1.0 or abs(die.height() * dbu - die_size) > 1.0:
    refuse(f"die is {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, not the frozen {die_size:.0f} um square")
report(f"die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, keep-out {keepout_um[0]:.2f} to "
       f"{keepout_um[2]:.2f} x {keepout_um[1]:.2f} to {keepout_um[3]:.2f} um")

# find the keep-out fill
fill_cell = layout.cell(fill_name)
if fill_cell is None:
    refuse(f"no cell {fill_name} in {source}")
fill_instances = [instance for instance in top.each_inst() if instance.cell_index == fill_cell.cell_index()]
if len(fill_instances) != 1 or fill_instances[0].trans != pya.Trans() or fill_instances[0].is_regular_array():
    refuse(f"{fill_name} must be placed once at the top, untransformed; found {len(fill_instances)} instances")
if fill_cell.child_instances() != 0 or len(list(fill_cell.each_parent_cell())) != 1:
    refuse(f"{fill_name} must hold tiles only and sit in {top_name} alone")
if not fill_cell.bbox().inside(keepout.enlarged(to_dbu(tile_reach), to_dbu(tile_reach))) \
        or fill_cell.bbox().area() < 0.9 * keepout.area():
    refuse(f"{fill_name} spans {fill_cell.bbox().to_dtype(dbu)}, which does not match the keep-out")
fill_counts = {f"{info.layer}/{info.datatype}": fill_cell.shapes(index).size()
               for index, info in zip(layout.layer_indexes(), layout.layer_infos())
               if fill_cell.shapes(index).size()}
report(f"found {fill_name} with {sum(fill_counts.values())} tiles: "
       + ", ".join(f"{name} {count}" for name, count in fill_counts.items()))

# check that no cell, macro or pad sits in the keep-out
for instance in top.each_inst():
    if instance.cell.name.startswith(("sg13g2_", "RM_IHPSG13_", "bondpad_")) \
            and (instance.bbox() & keepout).area() > 0:
        refuse(f"instance {instance.cell.name} at {instance.bbox().to_dtype(dbu)} reaches into the keep-out")

# delete the keep-out fill
fill_instances[0].delete()
layout.delete_cell(fill_cell.cell_index())
report(f"deleted {fill_name}")

# check what is left in the keep-out
# Fill tiles outside it may reach a few tens of nanometres in, because the fill was cut against
# a keep-out taken from the placed cells' outline, 0.04 um east of the floorplan's.
strays = {}
slivers = {}
for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
    pair = (info.layer, info.datatype)
    if pair in strap_layers or pair in outline_layers:
        continue
    inside = layer_region(top, [pair], keepout)
    if inside.is_empty():
        continue
    if info.datatype == 22 and (inside & pya.Region(keepout.enlarged(-to_dbu(sliver), -to_dbu(sliver)))).is_empty():
        slivers[f"{info.layer}/{info.datatype}"] = inside.count()
    else:
        strays[f"{info.layer}/{info.datatype}"] = inside.count()
if strays:
    refuse("the keep-out still holds shapes on " + ", ".join(f"{name} ({count})" for name, count in strays.items()))
if slivers:
    report(f"note: fill tiles reach less than {sliver} um into the keep-out on "
           + ", ".join(f"{name} ({count})" for name, count in slivers.items()))


# list the straps across the keep-out
# Net names come from the routed DEF when it is given, because the GDS has no labels on them.
def def_straps(path):
    straps = []
    net = None
    within = False
    units = 1000.0
    pattern = re.compile(r"(TopMetal[12]) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)")
    with open(path) as channel:
        for line in channel:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                within = True
            elif line.startswith("END SPECIALNETS"):
                break
            if not within:
                continue
            match = re.match(r"\s+- (\S+)", line)
            if match:
                net = match.group(1)
            for found in pattern.finditer(line):
                name, width, x0, y0, x1, y1 = found.groups()
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                straps.append((name, net, x0 / units if x0 == x1 else None, y0 / units if y0 == y1 else None))
    if not straps:
        refuse(f"no TopMetal stripes in {path}")
    return straps


routed = setting("def")
nets = def_straps(routed) if routed else []
straps = []
for name, pairs in (("TopMetal1", [(126, 0)]), ("TopMetal2", [(134, 0)])):
    for polygon in layer_region(top, pairs, keepout).merged().each():
        box = polygon.bbox()
        vertical = box.height() > box.width()
        centre = box.center().x if vertical else box.center().y
        net = "?"
        for layer_name, strap_net, x, y in nets:
            position = x if vertical else y
            if layer_name == name and position is not None and abs(position - centre * dbu) < 0.01:
                net = strap_net
        straps.append((name, net, vertical, box))
if not straps:
    refuse("no TopMetal1 or TopMetal2 strap crosses the keep-out")
for name, net, vertical, box in sorted(straps, key=lambda item: (item[0], item[3].left, item[3].bottom)):
    if vertical:
        report(f"strap {name} {net} x {box.left * dbu:.2f} to {box.right * dbu:.2f}, "
               f"y {box.bottom * dbu:.2f} to {box.top * dbu:.2f} um")
    else:
        report(f"strap {name} {net} y {box.bottom * dbu:.2f} to {box.top * dbu:.2f}, "
               f"x {box.left * dbu:.2f} to {box.right * dbu:.2f} um")

# place the monitor
monitor_path = setting("monitor")
if monitor_path:
    library = pya.Layout()
    library.read(monitor_path)
    monitor_name = setting("cell") or (library.top_cell().name if len(library.top_cells()) == 1 else None)
    if monitor_name is None or library.cell(monitor_name) is None:
        refuse(f"name the monitor cell of {monitor_path} with -rd cell=NAME")
    if abs(library.dbu - dbu) > 1e-9:
        refuse(f"{monitor_path} has a database unit of {library.dbu} um, the chip {dbu} um")
    source_cell = library.cell(monitor_name)
    wanted = [source_cell.cell_index()] + list(source_cell.called_cells())
    clashes = sorted(library.cell(index).name for index in wanted if layout.cell(library.cell(index).name) is not None)
    if clashes:
        refuse(f"monitor cells clash with chip cells: {' '.join(clashes[:10])}; rename them first")
    extent = source_cell.bbox()
    if extent.empty():
        refuse(f"monitor cell {monitor_name} is empty")

    # put the monitor's lower-left corner 5 um inside the keep-out's, unless x and y give its origin
    if setting("x") is not None and setting("y") is not None:
        shift = pya.Trans(pya.Vector(to_dbu(float(setting("x"))), to_dbu(float(setting("y")))))
    else:
        shift = pya.Trans(pya.Vector(keepout.left + to_dbu(edge_margin) - extent.left,
                                     keepout.bottom + to_dbu(edge_margin) - extent.bottom))
    placed = extent.transformed(shift)
    usable = keepout.enlarged(-to_dbu(edge_margin), -to_dbu(edge_margin))
    if not placed.inside(usable):
        refuse(f"monitor {monitor_name} spans {placed.to_dtype(dbu)}, outside {usable.to_dtype(dbu)}, "
               f"the keep-out less {edge_margin} um")

    # keep the monitor off the top straps
    # A monitor shape on TopMetal1 or TopMetal2 that touches a strap would join the strap's net
    # without a check, so its supply must come down through TopVia1 under a TopMetal1 strap.
    monitor_cell = layout.create_cell(monitor_name)
    monitor_cell.copy_tree(source_cell)
    for name, pairs in (("TopMetal1", [(126, 0)]), ("TopMetal2", [(134, 0)])):
        own = pya.Region()
        for pair in pairs:
            index = layout.find_layer(*pair)
            if index is not None:
                own.insert(monitor_cell.begin_shapes_rec(index))
        own.transform(shift)
        grid = layer_region(top, pairs, keepout)
        if not own.is_empty() and not own.interacting(grid).is_empty():
            refuse(f"monitor {name} shapes touch the chip's {name} straps")
    top.insert(pya.CellInstArray(monitor_cell.cell_index(), shift))
    report(f"placed {monitor_name} from {monitor_path} at {placed.to_dtype(dbu)}")

    # name the straps that the monitor taps
    via_index = layout.find_layer(125, 0)
    if via_index is not None:
        vias = pya.Region(monitor_cell.begin_shapes_rec(via_index)).transformed(shift)
        for name, net, vertical, box in straps:
            if name == "TopMetal1":
                count = vias.interacting(pya.Region(box)).count()
                if count:
                    report(f"monitor taps TopMetal1 {net} at x {box.center().x * dbu:.2f} um with {count} TopVia1")

# measure the 800 um windows over the keep-out
# The windows step by 400 um from the die's lower-left corner, with one more row and column that
# end on the die's upper and right edges, as in the kit's density deck.
starts_x = sorted({die.left + step for step in range(0, die.width() - to_dbu(window_size) + 1, to_dbu(window_step))}
                  | {die.right - to_dbu(window_size)})
starts_y = sorted({die.bottom + step for step in range(0, die.height() - to_dbu(window_size) + 1, to_dbu(window_step))}
                  | {die.top - to_dbu(window_size)})
windows = [pya.Box(x, y, x + to_dbu(window_size), y + to_dbu(window_size))
           for x in starts_x for y in starts_y
           if pya.Box(x, y, x + to_dbu(window_size), y + to_dbu(window_size)).overlaps(keepout)]
short = []
for name, (pairs, slit, least, most) in window_rules.items():
    worst = None
    for window in windows:
        material = layer_region(top, pairs, window).merged()
        if slit is not None:
            material -= layer_region(top, [slit], window)
        ratio = material.area() / window.area()
        if worst is None or ratio < worst[0]:
            worst = (ratio, window)
        if ratio > most:
            short.append(f"{name} {ratio:.1%} over {window.to_dtype(dbu)}, above {most:.0%}")
    ratio, window = worst
    needed = max(0.0, least - ratio) * window.area() * dbu ** 2
    report(f"density {name}: worst window {window.to_dtype(dbu)} at {ratio:.2%} (least {least:.0%}), "
           f"{needed:.0f} um2 short, {needed / (keepout.area() * dbu ** 2):.2%} of the keep-out")
    if ratio < least:
        short.append(f"{name} {ratio:.2%} over {window.to_dtype(dbu)}, below {least:.0%}")

# hold the chip alone to the bounds when asked
# A chip whose windows need the monitor's own density passes without require_bounds.
if short and (monitor_path or setting("require_bounds")):
    refuse("density windows over the keep-out miss the kit's bounds: " + "; ".join(short))

# write the stream
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
report(f"wrote {output}")

# write a clip around the keep-out for a quick DRC
clip_output = setting("clip")
if clip_output:
    margin = to_dbu(float(setting("clip_margin", 100.0)))
    clip_box = keepout.enlarged(margin, margin)
    clip_cell = layout.cell(layout.clip(top.cell_index(), clip_box))
    clip_cell.name = f"{top_name}_clip"
    clip_options = pya.SaveLayoutOptions()
    clip_options.gds2_write_timestamps = False
    clip_options.add_cell(clip_cell.cell_index())
    layout.write(clip_output, clip_options)
    report(f"wrote {clip_output}, {clip_cell.name} over {clip_box.to_dtype(dbu)}")

if short:
    report("note: without a monitor the windows miss the kit's bounds: " + "; ".join(short))
