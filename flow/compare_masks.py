# Mask comparison of two GDS
import json
import os
import re
import struct
import sys
import time
import xml.etree.ElementTree

import pya

started = time.time()
allowed = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"]
held = ["Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
text_key = "masks_text"


def progress(text):
    print(f"masks: {text} ({time.time() - started:.0f} s)", flush=True)


def refuse(text):
    print(f"masks: FAIL: {text}", flush=True)
    sys.exit(1)


def setting(name, default=None):
    value = globals().get(name, default)
    return default if value in (None, "") else value


base_path = setting("base")
eco_path = setting("eco")
report_path = setting("report")
threads = int(setting("threads", "4"))
if not base_path or not eco_path or not report_path:
    refuse("give -rd base=RELEASED.gds -rd eco=ECO.gds -rd report=REPORT.txt")
for role, path in (("base", base_path), ("eco", eco_path)):
    if not os.path.isfile(path):
        refuse(f"no {role} GDS {path}")
if not os.path.isdir(os.path.dirname(os.path.abspath(report_path))):
    refuse(f"no folder for the report {report_path}")

# read the kit's layer names
if "PDK_ROOT" not in os.environ:
    refuse("PDK_ROOT is not set, so the kit's layer table can't be read")
technology_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyt")
if not os.path.isfile(technology_file):
    refuse(f"no {technology_file}")
technology = pya.Technology()
technology.load(technology_file)
properties_file = technology.eff_layer_properties_file()
try:
    entries = xml.etree.ElementTree.parse(properties_file).getroot().iter("properties")
    kit_layers = {}
    for entry in entries:
        match = re.fullmatch(r"(\d+)/(\d+)", (entry.findtext("source") or "").strip())
        if match and entry.findtext("name"):
            kit_layers[(int(match.group(1)), int(match.group(2)))] = entry.findtext("name").strip()
except (OSError, xml.etree.ElementTree.ParseError) as error:
    refuse(f"can't read {properties_file}: {error}")
masks_in_kit = {name.split(".")[0] for name in kit_layers.values()}
missing = [name for name in allowed + held if name not in masks_in_kit]
if missing:
    refuse(f"{properties_file} names no layer {' '.join(missing)}")
progress(f"read {len(kit_layers)} layer names from {properties_file}")


def classify(pair):
    if pair not in kit_layers:
        return "?", "unknown"
    mask = kit_layers[pair].split(".")[0]
    if mask in allowed:
        return mask, "changed-allowed"
    if mask in held:
        return mask, "held"
    return mask, "base"


# read both streams
layouts = {}
for role, path in (("base", base_path), ("eco", eco_path)):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        refuse(f"can't read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        refuse(f"{path} has {len(tops)} top cells ({' '.join(cell.name for cell in tops[:5])}), expected one")
    layouts[role] = layout
    progress(f"read {role} {path}: top cell {tops[0].name}, {layout.cells()} cells, {layout.layers()} layers")
if layouts["base"].dbu != layouts["eco"].dbu:
    refuse(f"database units differ: {layouts['base'].dbu} against {layouts['eco'].dbu} um")
if layouts["base"].top_cell().name != layouts["eco"].top_cell().name:
    progress(f"note: the top cells are named {layouts['base'].top_cell().name} and {layouts['eco'].top_cell().name}")

# list the layers of either stream
pairs = set()
for role, layout in layouts.items():
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            refuse(f"{role} GDS has a layer without a number: {info}")
        pairs.add((info.layer, info.datatype))
unknown = sorted(pair for pair in pairs if pair not in kit_layers)
if unknown:
    progress(f"FAIL: layers that the kit does not name: {' '.join(f'{layer}/{datatype}' for layer, datatype in unknown)}")

# compare each layer in deep mode
# The XOR works cell by cell where the two hierarchies match and on flat geometry where they
# don't, so a regrouped cell with the same shapes is no change. Texts become 2 nm squares that
# carry their string, so a moved, added, removed or renamed label differs.
# A deep XOR of two layouts spends most of its time on one thread, so the layers are shared
# among forked workers, which keep the streams read once. Each layer gets a new shape store,
# because a reused one grew slower from layer to layer (8/2 took 3 s, later 50 s).
def shapes_of(role, pair, store):
    layout = layouts[role]
    index = layout.find_layer(*pair)
    if index is None:
        return pya.Region(), pya.Texts()
    region = pya.Region(layout.top_cell().begin_shapes_rec(index), store)
    region.remove_properties()
    texts = pya.Texts(layout.top_cell().begin_shapes_rec(index), store)
    texts.remove_properties()
    return region, texts


def compare(pair):
    began = time.time()
    store = pya.DeepShapeStore()
    store.threads = 1
    base_region, base_texts = shapes_of("base", pair, store)
    eco_region, eco_texts = shapes_of("eco", pair, store)
    difference = base_region ^ eco_region
    base_labels = base_texts.polygons(1, text_key)
    eco_labels = eco_texts.polygons(1, text_key)
    texts = (base_labels.not_(eco_labels, pya.Region.SamePropertiesConstraint).count()
             + eco_labels.not_(base_labels, pya.Region.SamePropertiesConstraint).count())
    return pair, difference.count(), difference.area() * layouts["base"].dbu ** 2, texts, time.time() - began


# share the layers among forked workers
# A process pool hung for good when one of its workers was killed. The workers are therefore
# plain forks, which take the next layer number from a pipe filled before the fork and send
# back one line a layer, and a worker that dies leaves its layer without a result.
ordered = sorted(pairs)
tasks_read, tasks_write = os.pipe()
results_read, results_write = os.pipe()
os.write(tasks_write, b"".join(struct.pack("<i", number) for number in range(len(ordered))))
os.close(tasks_write)
workers = []
for _ in range(threads):
    process = os.fork()
    if process == 0:
        os.close(results_read)
        status = 0
        try:
            while record := os.read(tasks_read, 4):
                line = json.dumps(compare(ordered[struct.unpack("<i", record)[0]]))
                os.write(results_write, (line + "\n").encode())
        except BaseException as error:
            os.write(results_write, (json.dumps(["error", repr(error)[:1000]]) + "\n").encode())
            status = 1
        os._exit(status)
    workers.append(process)
os.close(tasks_read)
os.close(results_write)

# collect the results
rows = []
errors = []
with os.fdopen(results_read) as results:
    for line in results:
        result = json.loads(line)
        if result[0] == "error":
            errors.append(result[1])
            progress(f"FAIL: a worker stopped on {result[1]}")
            continue
        pair, polygons, area, texts, seconds = tuple(result[0]), *result[1:]
        mask, kind = classify(pair)
        changed = polygons > 0 or texts > 0 or kind == "unknown"
        name = kit_layers.get(pair, "?")
        rows.append((name, f"{pair[0]}/{pair[1]}", kind, polygons, area, texts, changed, mask))
        progress(f"{name} {pair[0]}/{pair[1]} {kind}: {polygons} XOR polygons, {area:.3f} um2, "
                 f"{texts} texts differ{', changed' if changed else ''}, {seconds:.0f} s in a worker")
for process in workers:
    code = os.waitstatus_to_exitcode(os.waitpid(process, 0)[1])
    if code != 0:
        errors.append(f"worker {process} ended with {code}")
compared = {tuple(int(number) for number in row[1].split("/")) for row in rows}
if errors or compared != pairs:
    missing = " ".join(f"{layer}/{datatype}" for layer, datatype in sorted(pairs - compared))
    refuse(f"{'; '.join(errors) or 'no worker error'}, no result for {missing or 'no layer'}")
rows.sort(key=lambda row: tuple(int(number) for number in row[1].split("/")))

# write the table
header = ("layer", "GDS", "class", "XOR polygons", "XOR um2", "texts", "changed")
lines = [(name, gds, kind, str(polygons), f"{area:.3f}", str(texts), "yes" if changed else "no")
         for name, gds, kind, polygons, area, texts, changed, mask in rows]
widths = [max(len(row[column]) for row in [header] + lines) for column in range(len(header))]
changed_masks = []
for name, gds, kind, polygons, area, texts, changed, mask in rows:
    label = f"{mask} ({kind})" if kind != "unknown" else f"{gds} (unknown)"
    if changed and label not in changed_masks:
        changed_masks.append(label)
failing = [label for label in changed_masks if not label.endswith("(changed-allowed)")]
summary = f"changed masks: {', '.join(changed_masks) if changed_masks else 'none'}"
verdict = f"FAIL: {', '.join(failing)} must not change" if failing else "PASS"
with open(report_path, "w") as handle:
    handle.write(f"Mask comparison of {eco_path} against {base_path}\n\n")
    for row in [header, ["-" * width for width in widths]] + lines:
        handle.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
    handle.write(f"\n{len(rows)} layers compared, {sum(row[6] for row in rows)} changed\n{verdict}\n{summary}\n")
progress(f"wrote {report_path}, {len(rows)} layers compared")
progress(verdict)
progress(summary)
sys.exit(1 if failing else 0)
