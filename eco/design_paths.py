import json
import sys

# The patched copy's design file names its own sources, counted from the
# project's root like every other path of the design.
path, prefix = sys.argv[1], sys.argv[2].rstrip("/") + "/"
design = json.load(open(path))
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["model"] = prefix + design["model"]
with open(path, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
