#!/usr/bin/env python3

import math
import pathlib

POINTS = (64, 256, 320)


def quantize(value):
    return math.floor(1024 * value + 0.5)


def table(points):
    rows = []
    for index in range(points // 8 + 1):
        angle = 2 * math.pi * index / points
        rows.append((index, quantize(math.cos(angle)), quantize(math.sin(angle))))
    return rows


def main():
    lines = [
        "// First-octant cosine and sine tables, written by generate_twiddle_table.py.",
        "module cde_twiddle_table #(",
        "  parameter int POINTS = 64",
        ") (",
        "  input  logic [5:0]  index,",
        "  output logic [10:0] cosine,",
        "  output logic [9:0]  sine",
        ");",
        "",
        "  logic [20:0] entry;",
        "",
        "  assign cosine = entry[20:10];",
        "  assign sine = entry[9:0];",
        "",
        "  // Entries 0 to POINTS / 8 hold q(cos t) and q(sin t) for t = 2 pi index / POINTS.",
        "  generate",
    ]
    for number, points in enumerate(POINTS):
        keyword = "if" if number == 0 else "end else if"
        lines += [
            f"    {keyword} (POINTS == {points}) begin : g_points_{points}",
            "      always_comb begin",
            "        case (index)",
        ]
        for index, cosine, sine in table(points):
            lines.append(f"          6'd{index}: entry = {{11'd{cosine}, 10'd{sine}}};")
        lines += [
            "          default: entry = '0;",
            "        endcase",
            "      end",
        ]
    lines += [
        "    end",
        "  endgenerate",
        "",
        "endmodule",
        "",
    ]
    target = pathlib.Path(__file__).with_name("cde_twiddle_table.sv")
    target.write_text("\n".join(lines))


if __name__ == "__main__":
    main()
