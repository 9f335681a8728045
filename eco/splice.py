# Splice of the rerouted nets into the patched DEF
import re
import sys

patched_path, routed_path, changed_path, output_path = sys.argv[1:5]


# split a DEF's NETS section into its entries, by net name
def read_nets(path):
    text = open(path).read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = text.index("\nEND NETS", start.end())
    entries = {}
    order = []
    for entry in re.findall(r"^ *- .*?;\n", text[start.end():end + 1], re.M | re.S):
        name = entry.split()[1]
        entries[name] = entry
        order.append(name)
    return text[:start.end()], order, entries, text[end + 1:]


head, order, patched, tail = read_nets(patched_path)
_, routed_order, routed, _ = read_nets(routed_path)
changed = open(changed_path).read().split()
print(f"splice: {len(order)} nets in {patched_path}, {len(changed)} to take from {routed_path}")

# check that both files hold the same nets
if set(order) != set(routed_order):
    sys.exit("splice: the two DEF files hold different nets")

# take each changed net's routed entry
# Its connections must be those of the patched DEF, and it must now carry wires.
for name in changed:
    if name not in routed:
        sys.exit(f"splice: changed net {name} is not in {routed_path}")
    before = patched[name].split("+ ROUTED")[0].split("+ USE")[0]
    after = routed[name].split("+ ROUTED")[0].split("+ USE")[0]
    if before != after:
        sys.exit(f"splice: net {name} has other connections in {routed_path}")
    if "+ ROUTED" not in routed[name]:
        sys.exit(f"splice: changed net {name} has no wires in {routed_path}")
    if "+ ROUTED" in patched[name]:
        sys.exit(f"splice: changed net {name} still has wires in {patched_path}")
    patched[name] = routed[name]

# write the layout
with open(output_path, "w") as channel:
    channel.write(head)
    for name in order:
        channel.write(patched[name])
    channel.write(tail)
print(f"splice: wrote {output_path}")
