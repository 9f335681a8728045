#!/usr/bin/env python3
# REVISION strap layers
import argparse
import os
import re
import sys

allowed = ["Metal1", "Via1", "Metal2"]


def fail(text):
    print(f"straps: FAIL: {text}", flush=True)
    sys.exit(1)


def lef_vias(path):
    vias = {}
    name = None
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if len(words) >= 2 and words[0].upper() == "VIA":
                name = words[1]
                vias[name] = []
            elif name and len(words) >= 2 and words[0].upper() == "LAYER":
                vias[name].append(words[1])
            elif name and len(words) >= 2 and words[0].upper() == "END" and words[1] == name:
                name = None
    return vias


def section(text, title):
    found = re.search(rf"^{title} \d+ ;\n(.*?)^END {title}", text, re.S | re.M)
    if not found:
        fail(f"no {title} section")
    return [item.strip() for item in found.group(1).split(";") if item.strip()]


parser = argparse.ArgumentParser(description="layers of the REVISION straps in a routed DEF")
parser.add_argument("def_file")
parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                  "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef"))
parser.add_argument("--prefix", default="u_core.u_reg_file.u_revision")
parser.add_argument("--bits", type=int, default=8)
arguments = parser.parse_args()

# read the via layers from the technology and the DEF
if not os.path.isfile(arguments.lef):
    fail(f"no technology LEF {arguments.lef}")
if not os.path.isfile(arguments.def_file):
    fail(f"no DEF {arguments.def_file}")
vias = lef_vias(arguments.lef)
with open(arguments.def_file) as channel:
    text = channel.read()
for item in section(text, "VIAS"):
    name = item.split()[1]
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", item)
    vias[name] = list(layers.groups()) if layers else re.findall(r"\+ RECT (\S+)", item)

# find each bit's strap, the net on its buffer's input
prefix = re.escape(arguments.prefix)
straps = {}
for item in section(text, "NETS"):
    buffer = re.search(rf"\( {prefix}\.u_bit_(\d+) A \)", item)
    if not buffer:
        continue
    bit = int(buffer.group(1))
    tie = re.search(rf"\( {prefix}\.(u_tie_(?:high|low)_\d+) L_(?:HI|LO) \)", item)
    layers = set()
    for statement in re.split(r"\+ ROUTED|\bNEW\b", item)[1:]:
        words = statement.split()
        if not words:
            continue
        layers.add(words[0])
        for word in words[1:]:
            if word in vias:
                layers.update(vias[word])
            elif re.match(r"^[A-Za-z]\w*$", word) and word not in ("RECT", "MASK", "VIRTUAL", "SHAPE"):
                if word not in ("STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE", "BLOCKWIRE", "FILLWIRE", "DRCFILL"):
                    fail(f"bit {bit}: unknown via or word {word}")
    straps[bit] = (item.split()[1], tie.group(1) if tie else None, layers)

# report every bit
unmet = 0
for bit in range(arguments.bits):
    if bit not in straps:
        fail(f"bit {bit}: no net on {arguments.prefix}.u_bit_{bit}/A")
    net, tie, layers = straps[bit]
    if tie is None:
        fail(f"bit {bit}: net {net} reaches no tie cell of the bit")
    if not layers:
        fail(f"bit {bit}: net {net} has no routed wire")
    order = sorted(layers, key=lambda name: (name not in allowed, allowed.index(name) if name in allowed else name))
    over = [name for name in order if name not in allowed]
    unmet += bool(over)
    print(f"straps: bit {bit} net {net} from {tie} on {', '.join(order)}"
          + (f" (beyond Metal2: {', '.join(over)})" if over else ""))
if unmet:
    fail(f"{unmet} of {arguments.bits} straps leave Metal1, Via1 and Metal2")
print(f"straps: all {arguments.bits} straps on Metal1, Via1 and Metal2 alone")
