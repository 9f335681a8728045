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
keepout = pya.Box(core.right - int(keepout_size / layout.dbu), core.bottom,
                  core.right, core.bottom + int(keepout_size / layout.dbu))
report(f"die {die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um, core {core.width() * layout.dbu:.0f} x "
       f"{core.height() * layout.dbu:.0f} um, {macros.count()} macros")

# fill each metal in tiles
# Fill keeps out of the macros, the keep-out and everything outside the core, and keeps the
# platform's distances to other metal and to other fill. A placed cell blocks a layer with its
# whole outline if it draws on it, which spares flattening some million cell shapes.
with open(os.path.join(platform, "fill.json")) as channel:
    fill_rules = json.load(channel)["layers"]
placed = {}
for instance in top.each_inst():
    placed.setdefault(instance.cell_index, []).append(instance.bbox())
for name, rule in fill_rules.items():
    metal = layout.find_layer(rule["layer"], rule["datatype"])
    blocked = pya.Region()
    if metal is not None:
        wires = top.begin_shapes_rec(metal)
        wires.unselect_cells("sg13g2_*")
        wires.unselect_cells("RM_IHPSG13_*")
        wires.unselect_cells("bondpad_*")
        blocked.insert(wires)
        for index, boxes in placed.items():
            if not layout.cell(index).bbox_per_layer(metal).empty():
                for box in boxes:
                    blocked.insert(box)
    tile = rule["non-opc"]
    width = int(round(tile["width"][0] / layout.dbu))
    height = int(round(tile["height"][0] / layout.dbu))
    space = int(round(tile["space_to_fill"] / layout.dbu))
    margin = int(round(tile["space_to_non_fill"] / layout.dbu))
    free = pya.Region(core) - (blocked + macros + pya.Region(keepout)).sized(margin)
    grid = pya.Region()
    for x in range(core.left, core.right - width, width + space):
        for y in range(core.bottom, core.top - height, height + space):
            grid.insert(pya.Box(x, y, x + width, y + height))
    tiles = (grid & free).with_area(width * height, None, False)
    cell = layout.create_cell(f"fill_{name}")
    cell.shapes(layout.layer(rule["layer"], tile["datatype"])).insert(tiles)
    top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans()))
    report(f"filled {name} with {tiles.count()} tiles of {tile['width'][0]} x {tile['height'][0]} um")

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
report(f"added the seal ring from {sealring}")

# write the stream
layout.write(output)
report(f"wrote {output}")
