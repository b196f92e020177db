import sys

# The final revision keeps the base revision's macro placement and power grid: the macros' COMPONENTS lines and
# the SPECIALNETS section of the two DEFs must be the same. Outline and pins are the sign-off command's.
MASTERS = ("fakeregfile_", "fakeram")


def read(path):
    macros = []
    grid = []
    section = None
    entry = ""
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[:1] == ["END"] and words[1:2] == [section]:
                section = None
                continue
            if section == "COMPONENTS":
                entry = f"{entry} {line.strip()}" if entry else line.strip()
                if entry.endswith(";"):
                    if len(entry.split()) > 2 and entry.split()[2].startswith(MASTERS):
                        macros.append(" ".join(entry.split()))
                    entry = ""
            elif section == "SPECIALNETS":
                grid.append(" ".join(words))
    if not macros or not grid:
        sys.exit(f"{path}: {len(macros)} macros and {len(grid)} grid lines, nothing to compare")
    return sorted(macros), grid


base, final = read(sys.argv[1]), read(sys.argv[2])
failures = 0
for name, first, second in (("macro placement", base[0], final[0]), ("power grid", base[1], final[1])):
    if first == second:
        print(f"{name}: same ({len(first)} lines)")
        continue
    failures += 1
    differing = [pair for pair in zip(first, second) if pair[0] != pair[1]]
    print(f"FAIL {name}: {len(first)} and {len(second)} lines, {len(differing)} differ")
    for pair in differing[:3]:
        print(f"  base:  {pair[0][:120]}\n  final: {pair[1][:120]}")
print("SAME GRID", "FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
