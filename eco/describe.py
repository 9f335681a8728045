# ECO design description
import json
import sys

source, output = sys.argv[1], sys.argv[2]
design = json.load(open(f"{source}/design.json"))


# point the patched files at the copy
def moved(paths):
    return [f"{source}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["bench"]["files"] = moved(design["bench"]["files"])
design["bench"]["inc"] = moved(design["bench"]["inc"])
design["bench"]["data"] = moved(design["bench"]["data"])
design["flow"]["sdc"] = moved(design["flow"]["sdc"])
with open(output, "w") as channel:
    json.dump(design, channel, indent=2)
    channel.write("\n")
print(f"eco: design description {output}, {len(design['files'])} RTL files in {source}")
