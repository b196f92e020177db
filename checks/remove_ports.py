import re
import sys

if len(sys.argv) < 4:
    sys.exit("usage: remove_ports.py NETLIST OUTPUT PORT ..")
source, target, *ports = sys.argv[1:]
text = open(source).read()

header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"{source}: no module header")
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"{source}: no port {' '.join(missing)}")
kept = ",\n    ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]

# The ports become plain wires, so the cells that drove them stay.
for port in ports:
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port}")

open(target, "w").write(text)
