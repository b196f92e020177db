import os
import re
import sys

import klayout.db as db


def main(def_file, gds_file):
    platform = os.environ["PLATFORM_DIR"]
    design = os.environ["DESIGN"]
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"), *os.environ["CELL_LEFS"].split()]
    lefs += [os.path.join(platform, "lef", f"{master}.lef") for master in os.environ["SRAM_MASTERS"].split()]
    allowed_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])

    # The platform's layer map and reader settings, with the LEF files named in full: the technology's own paths
    # count from the DEF's folder, and a DEF streamed elsewhere loses its vias without an error.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
    options.lefdef_config.read_lef_with_def = False
    # The channel mouths' soft blockages are no mask layer.
    options.lefdef_config.produce_placement_blockages = False
    # Cells come from the kit's GDS, never from their LEF abstracts.
    options.lefdef_config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_file, options)
    for cells in os.environ["CELL_GDS"].split():
        layout.read(cells)

    # SRAM models have no layout. Each stays an empty cell of its own, which sign-off takes as a black box.
    missing = []
    for cell in layout.each_cell():
        if not cell.is_ghost_cell():
            continue
        if allowed_empty.fullmatch(cell.name):
            cell.ghost_cell = False
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")

    # Only the design's own tree is written, not the rest of the cell library.
    final = db.Layout()
    final.dbu = layout.dbu
    top = final.create_cell(design)
    top.copy_tree(layout.cell(design))
    final.write(gds_file)
    print(f"gds: {gds_file}, {final.cells()} cells, dbu {final.dbu} um")


if __name__ == "__main__":
    main(*sys.argv[1:])
