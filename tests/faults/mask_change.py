# Mask comparison faults
import sys
import time

import pya

started = time.time()
changes = ["held_moved", "metal2_added", "regrouped", "text_renamed", "base_in_cell"]
layers = {"TopMetal1": (126, 0), "TopMetal2.text": (134, 25), "Metal2": (10, 0), "Activ": (1, 0), "GatPoly": (5, 0)}


def progress(text):
    print(f"fault: {text} ({time.time() - started:.0f} s)", flush=True)


def refuse(text):
    print(f"fault: FAIL: {text}", flush=True)
    sys.exit(1)


source = globals().get("input")
output = globals().get("output")
change = globals().get("change")
if not source or not output or change not in changes:
    refuse(f"give -rd input=CHIP.gds -rd output=COPY.gds -rd change={'|'.join(changes)}")

# read the chip
layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
progress(f"read {source}, top cell {top.name}")


def to_dbu(value):
    return int(round(value / layout.dbu))


def flat(pair, box):
    return pya.Region(top.begin_shapes_rec_touching(layout.layer(*pair), box)) & pya.Region(box)


# find the placed standard cells with transistors
def logic_cells():
    gates = layout.layer(*layers["GatPoly"])
    found = {}
    for instance in top.each_inst():
        cell = instance.cell
        if (cell.name.startswith("sg13g2_") and not cell.name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner"))
                and not cell.bbox_per_layer(gates).empty()):
            found.setdefault(cell.cell_index(), instance)
    return found


# check that the copy differs in geometry where the fault was put
# A shape that lands on another of its own layer would leave the mask as it was.
def differs(pair, box, before):
    return not (flat(pair, box) ^ before).is_empty()


# move one TopMetal1 shape of the top cell by 0.5 um
if change == "held_moved":
    pair = layers["TopMetal1"]
    for shape in list(top.shapes(layout.layer(*pair)).each()):
        place = shape.bbox()
        window = place.enlarged(to_dbu(1.0), to_dbu(1.0))
        before = flat(pair, window)
        shape.transform(pya.Trans(to_dbu(0.5), 0))
        if differs(pair, window, before):
            progress(f"moved the TopMetal1 shape at {place.to_dtype(layout.dbu)} by 0.5 um in x")
            break
        shape.transform(pya.Trans(-to_dbu(0.5), 0))
    else:
        refuse("no TopMetal1 shape in the top cell moves the mask")

# add one 1 um Metal2 square where there is no Metal2
if change == "metal2_added":
    pair = layers["Metal2"]
    die = top.bbox()
    step = to_dbu(50.0)
    for x in range(die.left + step, die.right, step):
        square = pya.Box(x, die.center().y, x + to_dbu(1.0), die.center().y + to_dbu(1.0))
        if flat(pair, square.enlarged(to_dbu(1.0), to_dbu(1.0))).is_empty():
            top.shapes(layout.layer(*pair)).insert(square)
            progress(f"added a Metal2 square at {square.to_dtype(layout.dbu)}")
            break
    else:
        refuse("no free place for a Metal2 square on the die's middle row")

# put one TopMetal1 shape into a cell of its own and flatten one standard cell
# The geometry stays exactly as it was, so the comparison must find no change.
if change == "regrouped":
    pair = layers["TopMetal1"]
    shape = next(top.shapes(layout.layer(*pair)).each())
    group = layout.create_cell("masks_regrouped")
    group.shapes(layout.layer(*pair)).insert(shape)
    top.insert(pya.CellInstArray(group.cell_index(), pya.Trans()))
    progress(f"moved the TopMetal1 shape at {shape.bbox().to_dtype(layout.dbu)} into {group.name}")
    top.shapes(layout.layer(*pair)).erase(shape)
    instance = next(iter(logic_cells().values()), None)
    if instance is None:
        refuse("no standard cell with transistors in the top cell")
    progress(f"flattened {instance.cell.name} at {instance.dcplx_trans}")
    instance.flatten()

# rename one TopMetal2 label of the top cell
if change == "text_renamed":
    pair = layers["TopMetal2.text"]
    label = next((shape for shape in top.shapes(layout.layer(*pair)).each() if shape.is_text()), None)
    if label is None:
        refuse("no TopMetal2 label in the top cell")
    progress(f"renamed the TopMetal2 label {label.text_string} at {label.text_dpos} to {label.text_string}_ECO")
    label.text_string += "_ECO"

# move one Activ shape inside a placed standard cell by 0.1 um
if change == "base_in_cell":
    pair = layers["Activ"]
    for index in sorted(logic_cells()):
        cell = layout.cell(index)
        shapes = list(cell.shapes(layout.layer(*pair)).each())
        if shapes:
            before = pya.Region(cell.shapes(layout.layer(*pair)))
            shapes[0].transform(pya.Trans(to_dbu(0.1), 0))
            if not (pya.Region(cell.shapes(layout.layer(*pair))) ^ before).is_empty():
                progress(f"moved an Activ shape of {cell.name} by 0.1 um, in every placed {cell.name}")
                break
            shapes[0].transform(pya.Trans(-to_dbu(0.1), 0))
    else:
        refuse("no standard cell with an Activ shape that moves the mask")

# write the copy
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
progress(f"wrote {output}")
