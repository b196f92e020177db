import csv
import re
import sys

# Corner offsets of a pin shape in each placement orientation.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
EDGES = ["west", "south", "east", "north", "cover"]


def read_pins(def_path):
    units = 1000
    die = None
    pins = []
    pin = None
    in_pins = False
    with open(def_path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                pin = {"name": words[1], "direction": "", "shapes": [], "place": None}
                pins.append(pin)
                if "DIRECTION" in words:
                    pin["direction"] = words[words.index("DIRECTION") + 1].lower()
            elif in_pins and "LAYER" in words:
                numbers = [int(n) for n in re.findall(r"-?\d+", line.split("LAYER", 1)[1].split(None, 1)[1])]
                pin["shapes"].append((words[words.index("LAYER") + 1], numbers[:4]))
            elif in_pins and ("FIXED" in words or "PLACED" in words):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                pin["place"] = (numbers[0], numbers[1], words[-2] if words[-1] == ";" else words[-1])
    return units, die, pins


def edge_of(x, y, width, height, die):
    x0, y0, x1, y1 = die
    if width > (x1 - x0) / 2 or height > (y1 - y0) / 2:
        return "cover"
    gaps = {"west": x - x0, "south": y - y0, "east": x1 - x, "north": y1 - y}
    return min(gaps, key=gaps.get)


def main(def_path, csv_path):
    units, die, pins = read_pins(def_path)
    rows = []
    for pin in pins:
        origin_x, origin_y, orientation = pin["place"]
        turn = ORIENTATIONS[orientation]
        for layer, (ax, ay, bx, by) in pin["shapes"]:
            corners = [turn(ax, ay), turn(bx, by)]
            xs = sorted(origin_x + c[0] for c in corners)
            ys = sorted(origin_y + c[1] for c in corners)
            x = (xs[0] + xs[1]) / 2
            y = (ys[0] + ys[1]) / 2
            edge = edge_of(x, y, xs[1] - xs[0], ys[1] - ys[0], die)
            along = y if edge in ("west", "east") else x
            rows.append((EDGES.index(edge), along, pin["name"], pin["direction"], edge, layer, x / units, y / units))
    rows.sort(key=lambda row: row[:3])
    with open(csv_path, "w", newline="") as csv_file:
        writer = csv.writer(csv_file)
        writer.writerow(["port", "direction", "edge", "layer", "x_um", "y_um"])
        for row in rows:
            writer.writerow(list(row[2:6]) + [f"{row[6]:.3f}", f"{row[7]:.3f}"])


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
