import re
import sys
from collections import defaultdict

# Macros, spare clusters and the spares that a metal fix wired, from a routed DEF, drawn as an SVG picture.
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
NET = re.compile(r"^\s*- (\S+)")
PIN = re.compile(r"\( (\S+) \S+ \)")
MACROS = ("fakeram", "fakeregfile")
SIZES = {"fakeregfile_128x64": (8.36, 33.6), "fakeregfile_64x64": (8.36, 28.0), "fakeregfile_32x46": (6.08, 16.8),
         "fakeram_256x64": (16.72, 42.0), "fakeram7_256x32": (8.36, 42.0)}
COLOURS = {"SDFH": "#2040d0", "BUF": "#20a040"}


def used_spares(text):
    # A spare is used once one of its pins is on a net other than its cluster's tie.
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    used = set()
    for block in section.split(";"):
        found = NET.search(block)
        if not found or re.fullmatch(r"spare_\d+_tie", found.group(1)):
            continue
        used.update(name for name in PIN.findall(block) if name.startswith("spare_"))
    return used


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: used_spares_picture.py DEF SVG")
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    used = used_spares(text)
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    macros = []
    clusters = defaultdict(list)
    wired = []
    for line in section.splitlines():
        found = COMPONENT.match(line)
        if not found:
            continue
        name, master, x, y = found.groups()
        x = int(x) / units
        y = int(y) / units
        if master.startswith(MACROS):
            macros.append((x, y) + SIZES[master])
        elif name.startswith("spare_"):
            clusters[name.split("_")[1]].append((x, y))
            if name in used:
                wired.append((x, y, master))

    scale = 4.0
    width = (die[2] - die[0]) * scale
    height = (die[3] - die[1]) * scale

    def flip(y):
        return (die[3] - y) * scale

    shapes = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">',
              f'<rect x="0" y="0" width="{width:.0f}" height="{height:.0f}" fill="white" stroke="black"/>']
    for x, y, macro_width, macro_height in macros:
        shapes.append(f'<rect x="{x * scale:.1f}" y="{flip(y + macro_height):.1f}" width="{macro_width * scale:.1f}" '
                      f'height="{macro_height * scale:.1f}" fill="#b0b0b0"/>')
    for cells in clusters.values():
        x = sum(cell[0] for cell in cells) / len(cells)
        y = sum(cell[1] for cell in cells) / len(cells)
        shapes.append(f'<rect x="{x * scale - 6:.1f}" y="{flip(y) - 6:.1f}" width="12" height="12" fill="#f0a0a0"/>')
    for x, y, master in wired:
        colour = next((value for prefix, value in COLOURS.items() if master.startswith(prefix)), "#d02020")
        shapes.append(f'<circle cx="{x * scale:.1f}" cy="{flip(y):.1f}" r="6" fill="{colour}"/>')
    shapes.append("</svg>")
    open(sys.argv[2], "w").write("\n".join(shapes) + "\n")
    print(f"spares: {len(clusters)} clusters, {len(wired)} spares wired, {len(macros)} macros drawn")


if __name__ == "__main__":
    main()
