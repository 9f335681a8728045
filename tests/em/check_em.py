#!/usr/bin/env python3
# DC current density of the supply nets
import argparse
import csv
import glob
import os
import re
import sys
from collections import defaultdict

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
GRID = 10000
TOLERANCE = 5
VIA_MARGIN = 2.0


class Problems:
    def __init__(self):
        self.messages = []

    def add(self, message):
        self.messages.append(message)
        if len(self.messages) <= 20:
            print(f"em: ERROR {message}")


problems = Problems()


# technology and cell views

def lef_blocks(text, keyword):
    pattern = rf"^\s*(?i:{keyword})\s+(\S+)[^\n;]*$(.*?)^\s*END\s+\1\s*$"
    return re.finditer(pattern, text, re.M | re.S)


def lef_statements(body):
    for statement in body.split(";"):
        words = statement.split()
        if words:
            yield words


def strip_comments(text):
    return re.sub(r"#[^\n]*", "", text)


def read_layer(name, body, source):
    layer = {"name": name, "type": None, "width": None, "limit": None}
    statements = list(lef_statements(body))
    for index, words in enumerate(statements):
        if words[0] == "TYPE":
            layer["type"] = words[1]
        elif words[0] == "WIDTH" and len(words) == 2:
            layer["width"] = float(words[1])
        elif words[0] == "DCCURRENTDENSITY":
            if words[1] != "AVERAGE":
                continue
            if len(words) == 3:
                layer["limit"] = [(0.0, float(words[2]))]
            elif words[2] == "WIDTH" and index + 1 < len(statements) \
                    and statements[index + 1][0] == "TABLEENTRIES":
                keys = [float(value) for value in words[3:]]
                values = [float(value) for value in statements[index + 1][1:]]
                if len(keys) != len(values) or not keys:
                    problems.add(f"{source}: {name} DCCURRENTDENSITY table has {len(keys)} keys and {len(values)} entries")
                else:
                    layer["limit"] = list(zip(keys, values))
            else:
                problems.add(f"{source}: {name} DCCURRENTDENSITY not read: {' '.join(words)}")
    return layer


def read_port_shapes(body, source, vias):
    shapes = []
    layer = None
    for words in lef_statements(body):
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [float(value) for value in words[1:] if value != "MASK"][-4:]
            shapes.append((layer, min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                           max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
        elif words[0] == "VIA":
            x, y, name = float(words[-3]), float(words[-2]), words[-1]
            if name not in vias:
                problems.add(f"{source}: pin via {name} is not defined")
                continue
            for via_layer, x0, y0, x1, y1 in vias[name]["shapes"]:
                shapes.append((via_layer, x + x0, y + y0, x + x1, y + y1))
        elif words[0] in ("POLYGON", "PATH"):
            problems.add(f"{source}: pin {words[0]} shapes are not read")
    return shapes


def read_lef(paths):
    layers = {}
    order = []
    vias = {}
    macros = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in lef_blocks(text, "LAYER"):
            layer = read_layer(match.group(1), match.group(2), path)
            if layer["type"] in ("ROUTING", "CUT"):
                if layer["name"] not in layers:
                    order.append(layer["name"])
                layers[layer["name"]] = layer
        for match in lef_blocks(text, "VIA"):
            shapes = read_port_shapes(match.group(2), path, {})
            vias[match.group(1)] = {"shapes": shapes}
        for match in lef_blocks(text, "MACRO"):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match.group(2), re.M)
            pins = {}
            for pin in lef_blocks(match.group(2), "PIN"):
                shapes = []
                for port in re.finditer(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin.group(2), re.M | re.S):
                    shapes.extend(read_port_shapes(port.group(1), f"{path} {match.group(1)}", vias))
                pins[pin.group(1)] = shapes
            macros[match.group(1)] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "pins": pins,
            }
    return layers, order, vias, macros


# placed layout

ORIENTS = ("N", "S", "FN", "FS", "W", "E", "FW", "FE")


def place_point(x, y, width, height, orient):
    transforms = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    return transforms[orient]


def place_rect(rect, origin, size, orient):
    x0, y0 = place_point(rect[0], rect[1], size[0], size[1], orient)
    x1, y1 = place_point(rect[2], rect[3], size[0], size[1], orient)
    return (origin[0] + min(x0, x1), origin[1] + min(y0, y1), origin[0] + max(x0, x1), origin[1] + max(y0, y1))


def def_section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END\s+{name}\s*$", text, re.M)
    if not start or not end:
        problems.add(f"DEF has no {name} section")
        return ""
    return text[start.end():end.start()]


def def_statements(section):
    for statement in re.split(r";\s*\n", section):
        statement = statement.strip()
        if statement.startswith("- "):
            yield statement[2:]


def read_def_vias(section, units, lef_vias):
    vias = {}
    for name, via in lef_vias.items():
        shapes = [(layer, x0 * units, y0 * units, x1 * units, y1 * units) for layer, x0, y0, x1, y1 in via["shapes"]]
        vias[name] = {"shapes": shapes}
    for statement in def_statements(section):
        words = statement.split()
        name = words[0]
        if "+ VIARULE" in statement:
            fields = {}
            for part in statement.split("+")[1:]:
                tokens = part.split()
                fields[tokens[0]] = tokens[1:]
            unknown = set(fields) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"}
            if unknown:
                problems.add(f"DEF via {name}: {' '.join(sorted(unknown))} not read")
                continue
            cut_width, cut_height = (int(value) for value in fields["CUTSIZE"])
            bottom, cut, top = fields["LAYERS"]
            spacing_x, spacing_y = (int(value) for value in fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            half_width = (columns * cut_width + (columns - 1) * spacing_x) / 2
            half_height = (rows * cut_height + (rows - 1) * spacing_y) / 2
            shapes = [(bottom, -half_width - bottom_x, -half_height - bottom_y, half_width + bottom_x, half_height + bottom_y),
                      (top, -half_width - top_x, -half_height - top_y, half_width + top_x, half_height + top_y)]
            shapes += [(cut, 0, 0, 0, 0)] * (rows * columns)
            vias[name] = {"shapes": shapes}
        else:
            shapes = []
            for match in re.finditer(r"\+\s*RECT\s+(\S+)\s+(?:\+\s*MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                x0, y0, x1, y1 = (int(match.group(index)) for index in range(2, 6))
                shapes.append((match.group(1), min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            if not shapes or "POLYGON" in statement:
                problems.add(f"DEF via {name} not read")
            vias[name] = {"shapes": shapes}
    return vias


def read_components(section):
    components = {}
    pattern = re.compile(r"^(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", re.S)
    for statement in def_statements(section):
        match = pattern.match(statement)
        if match:
            components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return components


def read_special_net(section, net):
    for statement in def_statements(section):
        if statement.split()[0] == net:
            return statement
    return None


def route_shapes(net_text, vias):
    wires = []
    placed_vias = []
    routing = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s", net_text)
    for block in routing[1:]:
        block = re.split(r"\s\+\s*(?:USE|SOURCE|WEIGHT|ORIGINAL|PATTERN|ESTCAP|PROPERTY|VOLTAGE)\s", block)[0]
        for segment in re.split(r"\sNEW\s", " " + block):
            segment = re.sub(r"\+\s*(SHAPE|MASK|STYLE)\s+\S+", " ", segment)
            if "+ RECT" in segment or "+ POLYGON" in segment or "+ VIA" in segment:
                problems.add(f"special wiring not read: {segment.strip()[:80]}")
                continue
            tokens = re.findall(r"\(|\)|[^\s()]+", segment)
            if len(tokens) < 2:
                continue
            layer, width = tokens[0], int(tokens[1])
            points = []
            position = 2
            while position < len(tokens):
                if tokens[position] == "(":
                    close = tokens.index(")", position)
                    values = tokens[position + 1:close]
                    previous = points[-1] if points else (0, 0)
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                    position = close + 1
                else:
                    name = tokens[position]
                    if name not in vias or not points:
                        problems.add(f"special wiring via {name} not read")
                    else:
                        placed_vias.append((name, points[-1]))
                    position += 1
            half = width / 2
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                wires.append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return wires, placed_vias


def read_layout(def_path, nets, macros, lef_vias):
    text = open(def_path).read()
    units = float(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    vias = read_def_vias(def_section(text, "VIAS"), units, lef_vias)
    components = read_components(def_section(text, "COMPONENTS"))
    special = def_section(text, "SPECIALNETS")
    pins = def_section(text, "PINS")
    by_master = defaultdict(list)
    for name, (master, x, y, orient) in components.items():
        by_master[master].append(name)

    layouts = {}
    for net in nets:
        net_text = read_special_net(special, net)
        if net_text is None:
            problems.add(f"{def_path}: no special net {net}")
            continue
        wires, placed_vias = route_shapes(net_text, vias)
        shapes = list(wires)
        via_shapes = []
        for name, (x, y) in placed_vias:
            via_shapes.append((name, x, y, vias[name]["shapes"]))

        # add the pins of the instances on the net
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net_text.split("+")[0])
        for instance, pin in connections:
            if instance == "PIN":
                continue
            names = [instance] if instance != "*" else \
                [name for master, members in by_master.items() if pin in macros.get(master, {}).get("pins", {}) for name in members]
            for name in names:
                if name not in components:
                    problems.add(f"{def_path}: instance {name} on {net} is not placed")
                    continue
                master, x, y, orient = components[name]
                if orient not in ORIENTS:
                    problems.add(f"{def_path}: {name} has orientation {orient}")
                    continue
                if master not in macros or pin not in macros[master]["pins"]:
                    problems.add(f"{def_path}: no view of {master}/{pin}")
                    continue
                size = (macros[master]["width"] * units, macros[master]["height"] * units)
                for layer, x0, y0, x1, y1 in macros[master]["pins"][pin]:
                    shapes.append((layer,) + place_rect((x0 * units, y0 * units, x1 * units, y1 * units), (x, y), size, orient))

        # add the net's own pins
        for statement in def_statements(pins):
            if not re.search(rf"\+\s*NET\s+{re.escape(net)}\s", statement + " "):
                continue
            for port in re.finditer(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement):
                x0, y0, x1, y1, x, y = (int(port.group(index)) for index in range(2, 8))
                if port.group(8) != "N":
                    problems.add(f"{def_path}: pin {statement.split()[0]} orientation {port.group(8)} not read")
                    continue
                shapes.append((port.group(1), x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1)))
        layouts[net] = (shapes, via_shapes)
    return units, layouts


# spatial lookup

class Index:
    def __init__(self):
        self.cells = defaultdict(list)
        self.items = []

    def add(self, key, rect, item):
        number = len(self.items)
        self.items.append((rect, item))
        for column in range(int(rect[0] // GRID), int(rect[2] // GRID) + 1):
            for row in range(int(rect[1] // GRID), int(rect[3] // GRID) + 1):
                self.cells[(key, column, row)].append(number)

    def along(self, key, x0, y0, x1, y1):
        seen = set()
        for column in range(int(min(x0, x1) // GRID), int(max(x0, x1) // GRID) + 1):
            for row in range(int(min(y0, y1) // GRID), int(max(y0, y1) // GRID) + 1):
                for number in self.cells.get((key, column, row), ()):
                    if number not in seen:
                        seen.add(number)
                        yield self.items[number][0]

    def find(self, key, x, y):
        for number in self.cells.get((key, int(x // GRID), int(y // GRID)), ()):
            rect, item = self.items[number]
            if inside(rect, x, y):
                yield rect, item


# limits

def limit_per_unit(layer, key):
    table = layer["limit"]
    if len(table) == 1:
        return table[0][1]
    # Between two table entries the lower limit is taken, so a width off the table never gains.
    below = [value for width, value in table if width <= key]
    above = [value for width, value in table if width >= key]
    candidates = ([below[-1]] if below else []) + ([above[0]] if above else [])
    return min(candidates)


def inside(rect, x, y, margin=TOLERANCE):
    return rect[0] - margin <= x <= rect[2] + margin and rect[1] - margin <= y <= rect[3] + margin


def segment_width(index, layer, x0, y0, x1, y1):
    horizontal = abs(y1 - y0) <= TOLERANCE and abs(x1 - x0) > TOLERANCE
    vertical = abs(x1 - x0) <= TOLERANCE and abs(y1 - y0) > TOLERANCE

    # take the narrower side of the widest shape that holds a slanted or zero-length segment
    if not (horizontal or vertical):
        widths = [min(rect[2] - rect[0], rect[3] - rect[1]) for rect, item in index.find(layer, x0, y0) if inside(rect, x1, y1)]
        return max(widths) if widths else None

    # walk along the segment over the shapes that hold it, which may abut or overlap
    axis, other = (0, 1) if horizontal else (1, 0)
    start, end = sorted(((x0, y0)[axis], (x1, y1)[axis]))
    level = (y0 + y1) / 2 if horizontal else (x0 + x1) / 2
    rects = [rect for rect in index.along(layer, x0, y0, x1, y1)
             if rect[other] - TOLERANCE <= level <= rect[other + 2] + TOLERANCE
             and rect[axis] - TOLERANCE <= end and rect[axis + 2] + TOLERANCE >= start]
    edges = sorted({start, end} | {value for rect in rects for value in (rect[axis], rect[axis + 2]) if start < value < end})
    width = None
    for low, high in zip(edges, edges[1:]):
        middle = (low + high) / 2
        here = [rect[other + 2] - rect[other] for rect in rects
                if rect[axis] - TOLERANCE <= middle <= rect[axis + 2] + TOLERANCE]
        if not here:
            return None
        width = max(here) if width is None else min(width, max(here))
    return width


def find_via(index, cut, lower, upper, bottom, top):
    scores = {}
    for node_layer, node in ((lower, bottom), (upper, top)):
        for rect, item in index.find(("via", node_layer), *node):
            if item[6] != cut:
                continue
            score = 2 if inside(item[5], *node) else 1
            scores[item[0]] = (scores.get(item[0], (0, item))[0] + score, item)
    if not scores:
        return None
    middle = ((bottom[0] + top[0]) / 2, (bottom[1] + top[1]) / 2)
    return max(scores.values(), key=lambda entry: (entry[0], -entry[1][2],
               -abs(entry[1][3] - middle[0]) - abs(entry[1][4] - middle[1])))[1]


def check_net(path, layers, order, units, shapes, via_shapes):
    cut_between = {}
    for position, name in enumerate(order):
        if layers[name]["type"] == "CUT" and 0 < position < len(order) - 1:
            cut_between[(order[position - 1], order[position + 1])] = name

    # index the wires, pins and via metals
    # A resistor's nodes can lie just off its via's metal, so each via is also found within
    # VIA_MARGIN of it, behind any via that holds the nodes themselves.
    index = Index()
    for layer, x0, y0, x1, y1 in shapes:
        index.add(layer, (x0, y0, x1, y1), None)
    margin = VIA_MARGIN * units
    for number, (name, x, y, via) in enumerate(via_shapes):
        cut_layers = [layer for layer, *_ in via if layers.get(layer, {}).get("type") == "CUT"]
        for layer, x0, y0, x1, y1 in via:
            if layers.get(layer, {}).get("type") == "ROUTING" and cut_layers:
                rect = (x + x0, y + y0, x + x1, y + y1)
                wide = (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)
                index.add(("via", layer), wide, (number, name, len(cut_layers), x, y, rect, cut_layers[0]))
                index.add(layer, rect, None)

    results = defaultdict(list)
    via_current = defaultdict(float)
    via_rows = {}
    assumed = defaultdict(int)
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            problems.add(f"{path}: header {header} is not the expected {HEADER}")
            return results, assumed, 0
        for line_number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7:
                    raise ValueError(f"{len(row)} fields")
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = (float(value) * units for value in (row[1], row[2], row[4], row[5]))
                current = abs(float(row[6]))
                if current != current or current == float("inf"):
                    raise ValueError("current is not a number")
            except ValueError as error:
                problems.add(f"{path} line {line_number}: not read ({error}): {','.join(row)}")
                continue
            rows += 1
            for layer in (layer0, layer1):
                if layer not in layers:
                    problems.add(f"{path} line {line_number}: layer {layer} is not in the technology LEF")
                    break
            else:
                if layer0 == layer1:
                    layer = layers[layer0]
                    if layer["type"] != "ROUTING":
                        problems.add(f"{path} line {line_number}: segment on {layer0}, which is not a routing layer")
                        continue
                    if layer["limit"] is None:
                        problems.add(f"{path} line {line_number}: {layer0} has no DCCURRENTDENSITY")
                        continue

                    width = segment_width(index, layer0, x0, y0, x1, y1)
                    if not width:
                        width = layer["width"] * units
                        assumed[layer0] += 1
                    width_um = width / units
                    limit = limit_per_unit(layer, width_um) * width_um
                    results[layer0].append((current * 1000 / limit, current, width_um, limit, row))
                else:
                    lower, upper = sorted((layer0, layer1), key=order.index)
                    cut = cut_between.get((lower, upper))
                    if cut is None:
                        problems.add(f"{path} line {line_number}: {lower} and {upper} are not joined by one cut layer")
                        continue
                    if layers[cut]["limit"] is None:
                        problems.add(f"{path} line {line_number}: {cut} has no DCCURRENTDENSITY")
                        continue
                    (bottom_x, bottom_y), (top_x, top_y) = ((x0, y0), (x1, y1)) if lower == layer0 else ((x1, y1), (x0, y0))

                    # add the resistor to its via
                    found = find_via(index, cut, lower, upper, (bottom_x, bottom_y), (top_x, top_y))
                    if found is None:
                        found = (("row", path, line_number), cut, 1, bottom_x, bottom_y)
                        assumed[cut] += 1
                    via_current[(cut, found[0])] += current
                    via_rows[(cut, found[0])] = (found, row)

    # judge each via by its mean current a cut
    # A cut layer's DCCURRENTDENSITY is read as mA per cut. Read per um2 of cut area, Via1's 0.4
    # would give a cut 14 uA, a tenth of what a minimum Metal1 wire may carry (0.16 mA).
    for (cut, key), current in via_current.items():
        found, row = via_rows[(cut, key)]
        cuts = max(found[2], 1)
        limit = limit_per_unit(layers[cut], 0.0) * cuts
        label = ["via", found[1], f"{found[3] / units:.3f}", f"{found[4] / units:.3f}", f"{cuts} cuts"]
        results[cut].append((current * 1000 / limit, current, cuts, limit, label))
    return results, assumed, rows


def main():
    parser = argparse.ArgumentParser(description="DC current density of the supply nets against the technology LEF")
    parser.add_argument("signoff", help="sign-off output folder with ir/NET.current.csv")
    parser.add_argument("--def", dest="def_path", default="build/flow/finish/demod_chip.def",
                        help="routed DEF that the sign-off database was written with")
    parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef"),
                        help="folder of the technology and cell LEF files the layout read")
    parser.add_argument("--nets", default="VDD,VSS", help="supply nets that must have current files")
    parser.add_argument("--worst", type=int, default=5, help="segments listed per layer")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    # read the limits
    technology = os.path.join(arguments.lef, "sg13g2_tech.lef")
    cells = sorted(path for path in glob.glob(os.path.join(arguments.lef, "*.lef")) if path != technology)
    if not os.path.isfile(technology):
        print(f"em: FAIL, no technology LEF {technology}")
        return 1
    layers, order, lef_vias, macros = read_lef([technology] + cells)
    print(f"em: limits from {technology} (DCCURRENTDENSITY AVERAGE, mA per um of width or per cut)")
    for name in order:
        layer = layers[name]
        limit = "none" if layer["limit"] is None else \
            " ".join(f"{value:g}" if key == 0 else f"{value:g}@{key:g}" for key, value in layer["limit"])
        unit = "mA/um" if layer["type"] == "ROUTING" else "mA/cut"
        default = f", default width {layer['width']:g} um" if layer["type"] == "ROUTING" else ""
        print(f"em:   {name:10} {layer['type']:8} {limit} {unit}{default}")

    # compare with the kit's own technology LEF
    kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
    if os.path.isfile(kit):
        kit_layers, kit_order, _, _ = read_lef([kit])
        differ = [name for name in order if kit_layers.get(name, {}).get("limit") != layers[name]["limit"]]
        print(f"em: the kit's {kit} " + ("gives the same limits" if not differ else f"differs on {' '.join(differ)}"))

    # find the current files
    folder = os.path.join(arguments.signoff, "ir")
    files = {os.path.basename(path)[:-len(".current.csv")]: path for path in glob.glob(os.path.join(folder, "*.current.csv"))}
    for net in arguments.nets.split(","):
        if net not in files:
            problems.add(f"no {net}.current.csv in {folder}")
    nets = sorted(files)
    if not nets:
        print(f"em: FAIL, no current files in {folder}")
        return 1
    if not os.path.isfile(arguments.def_path):
        print(f"em: FAIL, no layout {arguments.def_path}")
        return 1
    print(f"em: currents of {' '.join(nets)} from {folder}, shapes from {arguments.def_path}")
    units, layouts = read_layout(arguments.def_path, nets, macros, lef_vias)

    # judge every net
    over = 0
    total = 0
    worst = None
    for net in nets:
        if net not in layouts:
            continue
        shapes, via_shapes = layouts[net]
        results, assumed, rows = check_net(files[net], layers, order, units, shapes, via_shapes)
        if rows == 0:
            problems.add(f"{files[net]}: no segments")
        print(f"em: {net}, {rows} resistors from {files[net]}")
        for layer in order:
            if layer not in results:
                continue
            entries = sorted(results[layer], key=lambda entry: -entry[0])
            layer_over = sum(1 for entry in entries if entry[0] > 1.0)
            over += layer_over
            total += len(entries)
            kind = "vias" if layers[layer]["type"] == "CUT" else "segments"
            note = f", {assumed[layer]} at the default {'width' if kind == 'segments' else 'of one cut'}" if assumed[layer] else ""
            print(f"em: {net} {layer}: {len(entries)} {kind}, worst {entries[0][0]:.3f} of the limit, {layer_over} over{note}")
            for ratio, current, size, limit, row in entries[:arguments.worst]:
                measure = f"{size:.3f} um" if kind == "segments" else f"{size} cuts"
                print(f"em:     {ratio:7.3f}  {current * 1000:9.4f} mA  limit {limit:9.4f} mA  {measure:>10}  {','.join(str(value) for value in row)}")
            if worst is None or entries[0][0] > worst[0]:
                worst = (entries[0][0], net, layer)

    # report the outcome
    failed = over > 0 or problems.messages
    summary = f"{total} segments and vias on {len(nets)} nets, {over} over the limit"
    if worst:
        summary += f", worst {worst[0]:.3f} of the limit on {worst[1]} {worst[2]}"
    if problems.messages:
        summary += f", {len(problems.messages)} errors"
    print(f"em: {'FAIL' if failed else 'PASS'}, {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
