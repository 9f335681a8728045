# GDS stream-out
import json
import os
import re
import subprocess
import time

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit_scripts = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "scripts")
memories = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_2048x64_c2_bm_bist"]
keepout_size = 400.0
started = time.time()


def report(text):
    print(f"gds: {text} ({time.time() - started:.0f} s)", flush=True)


# read the routed DEF over the kit's cell, pad and SRAM layouts
# The LEF and layout paths are given in full, because the technology file counts its own from the
# DEF's folder and would drop the vias without an error.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.join(platform, "lef", name) for name in
                    ["sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef"]
                    + [memory + ".lef" for memory in memories]]
config.macro_layout_files = [os.path.join(platform, "gds", name) for name in
                             ["sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds"]
                             + [memory + ".gds" for memory in memories]]
layout = pya.Layout()
layout.read(routed, options)
top = layout.top_cell()
report(f"read {routed} as {top.name}")

# stop on a cell without a layout
# The SRAMs' bit-cell kit has a few cells that are empty on purpose.
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not re.match(r"RM_IHPSG13_\dP_BITKIT_16x2_", cell.name)]
if empty:
    raise RuntimeError(f"gds: cells without a layout: {' '.join(sorted(empty)[:10])}")

# find the die, the core and the macros
with open(routed) as channel:
    header = channel.read(1 << 16)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header).groups()]
macros = pya.Region()
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("RM_IHPSG13_"):
        macros.insert(instance.bbox())
core = pya.Box()
for instance in top.each_inst():
    if instance.cell.name.startswith(("sg13g2_", "RM_IHPSG13_")) and not instance.cell.name.startswith(
            ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")):
        core += instance.bbox()

# take the keep-out from the placement blockage of the DEF
# The placed cells end on the site grid, 40 nm short of the core's edge, so their outline would
# leave the keep-out's edge tiles in the ordinary fill.
with open(routed) as channel:
    blockages = re.findall(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", channel.read())
if len(blockages) != 1:
    raise RuntimeError(f"gds: {len(blockages)} placement blockages in {routed}, expected the keep-out alone")
keepout = pya.Box(*(int(round(float(value) / units / layout.dbu)) for value in blockages[0]))
if max(abs(side * layout.dbu - keepout_size) for side in (keepout.width(), keepout.height())) > 0.01:
    raise RuntimeError(f"gds: the keep-out {keepout} is not {keepout_size} um square")
report(f"die {die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um, core {core.width() * layout.dbu:.0f} x "
       f"{core.height() * layout.dbu:.0f} um, {macros.count()} macros, keep-out {keepout.to_dtype(layout.dbu)}")

# make the seal ring with the kit's script
sealring = os.path.join(os.path.dirname(output), "sealring.gds")
subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(kit_scripts, "sealring.py"),
                "-rd", f"width={die[2] - die[0]}", "-rd", f"height={die[3] - die[1]}",
                "-rd", f"offset_x={die[0]}", "-rd", f"offset_y={die[1]}", "-rd", f"output={sealring}"],
               check=True)
ring = pya.Layout()
ring.read(sealring)
ring_cell = layout.create_cell("sealring")
ring_cell.copy_tree(ring.top_cell())
top.insert(pya.CellInstArray(ring_cell.cell_index(), pya.Trans()))
ring_shapes = pya.Region(ring_cell.begin_shapes_rec(layout.layer(8, 0)))
die_box = pya.Box(*[int(round(value / layout.dbu)) for value in die])
inside = max((pya.Region(die_box) - ring_shapes.merged()).each(), key=lambda polygon: polygon.area()).bbox()
report(f"added the seal ring from {sealring}, {inside.width() * layout.dbu:.1f} um wide inside")

# fill in tiles
# Fill covers the die inside the seal ring less a margin: the core, the channels between the
# macros, the space on both sides of the pad ring, Metal5 and the top metals over the macros,
# and the Metal1 space between the rails of the row fillers. Each layer keeps the rule's
# distance plus a margin to every other shape: placed cells, wires and vias by their own shapes
# on metal, and by their outlines on Activ; pads, pad fillers, bond pads and SRAMs by their
# outlines on each layer they draw. A tile is cut where it meets such a distance, and the
# largest rectangle of what is left stays where it is at least the rule's minimum width. The tiles in the
# process-monitor keep-out stand in a cell of their own, which the monitor's insertion deletes.
fill_plans = {
    # layer: (drawn layer, fill datatype, tile um, pitch um, distance um, least width um)
    "Activ": ((1, 0), 22, 4.0, 5.0, 1.1, 1.2),
    "Metal1": ((8, 0), 22, 4.0, 5.0, 0.5, 1.2),
    "Metal2": ((10, 0), 22, 3.6, 5.0, 0.5, 1.2),
    "Metal3": ((30, 0), 22, 3.6, 5.0, 0.5, 1.2),
    "Metal4": ((50, 0), 22, 3.6, 5.0, 0.5, 1.2),
    "Metal5": ((67, 0), 22, 3.0, 5.0, 0.5, 1.2),
    "TopMetal1": ((126, 0), 22, 6.0, 10.0, 4.9, 5.2),
    "TopMetal2": ((134, 0), 22, 6.0, 10.0, 4.9, 5.2),
}
# Activ fill keeps its distance to every front-end layer of a cell (Activ, GatPoly, Cont, pSD,
# nSD, NWell, nBuLay, TRANS and the rest), so a cell's outline stands for all of them.
front_end = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (26, 0), (28, 0), (29, 0), (31, 0), (32, 0), (46, 0)]
hard_prefixes = ("RM_IHPSG13_", "sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad_")
seal_margin = 10.0
# the kit's manufacturing grid in database units
grid_step = 5
fill_threads = int(os.environ.get("FILL_THREADS", "4"))


def to_dbu(value):
    return int(round(value / layout.dbu))


def draws(cell_index, layers):
    cell = layout.cell(cell_index)
    for pair in layers:
        index = layout.find_layer(*pair)
        if index is not None and not cell.bbox_per_layer(index).empty():
            return True
    return False


# keep one rectangle of each grid square
# A cut tile can be an L, a staircase or two pieces, whose corners and notches break the kit's
# filler width and space rules (MxFil.a1, MxFil.b), which only its extra rules check. Each square
# keeps the largest rectangle of its pieces, moved inward onto the manufacturing grid, so every
# tile is a rectangle of at least the least width, and tiles of two squares stand a pitch apart.
# The squares are taken in order, so the stream does not depend on the order of the threads.
def best_rectangles(pieces, step, least):
    chosen = {}
    for polygon in pieces.each():
        if polygon.is_box():
            boxes = [polygon.bbox()]
        else:
            parts = polygon.decompose_trapezoids(1) + polygon.decompose_trapezoids(2)
            boxes = [part.bbox() for part in parts if part.is_box()]
        for box in boxes:
            left = -(-box.left // grid_step) * grid_step
            bottom = -(-box.bottom // grid_step) * grid_step
            right = box.right // grid_step * grid_step
            top = box.top // grid_step * grid_step
            if right - left < least or top - bottom < least:
                continue
            square = ((left - inside.left) // step, (bottom - inside.bottom) // step)
            rank = ((right - left) * (top - bottom), left, bottom, right, top)
            if square not in chosen or rank > chosen[square]:
                chosen[square] = rank
    result = pya.Region()
    for square in sorted(chosen):
        result.insert(pya.Box(*chosen[square][1:]))
    return result


# The ring's chamfered corners reach into the box inside it, so the ring itself is kept out too.
seal_shapes = pya.Region()
for index in layout.layer_indexes():
    layer_shapes = pya.Region(ring_cell.begin_shapes_rec(index)).merged()
    # a layer drawn as a whole-die outline is not part of the ring
    reach = (layer_shapes & pya.Region(inside)).area()
    if 0 < reach < inside.area() // 20:
        seal_shapes += layer_shapes & pya.Region(inside)
fill_area = (pya.Region(inside.enlarged(-to_dbu(seal_margin), -to_dbu(seal_margin)))
             - seal_shapes.sized(to_dbu(seal_margin)))
instances = [(instance.cell_index, instance.bbox()) for instance in top.each_inst()
             if instance.cell_index != ring_cell.cell_index()]
keepout_region = pya.Region(keepout)
keepout_cell = layout.create_cell("fill_monitor_keepout")
top.insert(pya.CellInstArray(keepout_cell.cell_index(), pya.Trans()))
for name, (drawn, datatype, tile, pitch, distance, minimum) in fill_plans.items():
    drawn_index = layout.layer(*drawn)
    hard = pya.Region()
    if name == "Activ":
        cached = {}
        for index, box in instances:
            if index not in cached:
                cached[index] = draws(index, front_end)
            if cached[index] or layout.cell(index).name.startswith(hard_prefixes):
                hard.insert(box)
        soft = pya.Region()
    else:
        for index, box in instances:
            name_of = layout.cell(index).name
            if name_of.startswith("bondpad_") or (name_of.startswith(hard_prefixes) and draws(index, [drawn])):
                hard.insert(box)
        soft = top.begin_shapes_rec(drawn_index)
        for prefix in hard_prefixes:
            soft.unselect_cells(prefix + "*")
        soft.unselect_cells("sealring")
    grid = pya.Region()
    step = to_dbu(pitch)
    side = to_dbu(tile)
    for x in range(inside.left, inside.right, step):
        for y in range(inside.bottom, inside.top, step):
            grid.insert(pya.Box(x, y, x + side, y + side))
    # tiles of 50 pitches, on the grid's origin, so that no grid square is cut between threads
    processor = pya.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = fill_threads
    processor.tile_origin(inside.left * layout.dbu, inside.bottom * layout.dbu)
    processor.tile_size(50 * pitch, 50 * pitch)
    processor.tile_border(2 * distance + tile, 2 * distance + tile)
    processor.input("soft", soft)
    processor.input("hard", hard)
    processor.input("area", fill_area)
    processor.input("grid", grid)
    target = layout.layer(drawn[0], datatype)
    cell = layout.create_cell(f"fill_{name}")
    top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans()))
    processor.output("tiles", layout, cell.cell_index(), target)
    processor.var("distance", to_dbu(distance))
    processor.var("half", to_dbu(minimum) // 2 - grid_step)
    processor.queue("var free = (area & _tile) - (soft + hard).sized(distance);"
                    "_output(tiles, (grid & free).sized(-half).sized(half) & free)")
    processor.execute(f"fill {name}")
    tiles = best_rectangles(pya.Region(cell.shapes(target)), step, to_dbu(minimum))
    held = tiles.interacting(keepout_region)
    cell.shapes(target).clear()
    cell.shapes(target).insert(tiles - held)
    keepout_cell.shapes(target).insert(held)
    report(f"filled {name}: {tiles.count()} tiles of up to {tile} um on a {pitch} um pitch, "
           f"{tiles.area() * layout.dbu ** 2 / 1e6:.3f} mm2, {held.count()} of them in the keep-out")

# write the stream
# The stream carries no dates, so a rebuild from the same database gives the same file.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
report(f"wrote {output}")
