import sys

# The base revision's floorplan DEF without its netlist: outline, rows, tracks, pins, blockages and the macros
# alone, so that another netlist of the same ports can take it.
source, target, masters = sys.argv[1], sys.argv[2], set(sys.argv[3:])

with open(source) as file:
    lines = file.read().split("\n")

kept = []
section = None
components = []
entry = ""
for line in lines:
    words = line.split()
    if section is None and words and words[0] in ("NETS", "SPECIALNETS"):
        section = words[0]
        continue
    if section in ("NETS", "SPECIALNETS"):
        if words[:2] == ["END", section]:
            section = None
        continue
    if section is None and words and words[0] == "COMPONENTS":
        section = "COMPONENTS"
        continue
    if section == "COMPONENTS":
        if words[:2] == ["END", "COMPONENTS"]:
            kept.append(f"COMPONENTS {len(components)} ;")
            kept.extend(components)
            kept.append(line)
            section = None
            continue
        entry = f"{entry}\n{line}" if entry else line
        if entry.rstrip().endswith(";"):
            if entry.split()[2] in masters:
                components.append(entry)
            entry = ""
        continue
    kept.append(line)

if section is not None or entry:
    sys.exit(f"{source}: section {section} does not end")
macros = len(components)
if macros == 0:
    sys.exit(f"{source}: no macro of {sorted(masters)}")
with open(target, "w") as file:
    file.write("\n".join(kept))
print(f"{target}: {macros} macros, no netlist")
