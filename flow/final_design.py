import json
import sys

# The copy's design file names its own RTL and bench, from the project's root.
source = sys.argv[1]
path = f"{source}/design.json"
with open(path) as file:
    design = json.load(file)
design["files"] = [f"{source}/{name}" for name in design["files"]]
if "bench" in design:
    design["bench"]["files"] = [f"{source}/{name}" for name in design["bench"]["files"]]
with open(path, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
