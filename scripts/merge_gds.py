#!/usr/bin/env python3
"""Stream a routed DEF to GDS, merge in the kit's layouts of the standard cells and SRAMs, and add Activ fill."""
import argparse
import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist",
          "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]

# Routing layers as GDS layer numbers; drawn metal is datatype 0 and pins are datatype 2.
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
DRAWN, PIN = 0, 2

# Activ fill in um: squares and bars within the kit's 1 to 5 um filler widths, 0.6 um apart (0.42 is
# the least), kept off the die edge and the cells.
ACTIV_FILL = (1, 22)
ACTIV_SHAPES = [(5.0, 5.0), (5.0, 2.0), (2.0, 5.0), (2.0, 2.0), (1.0, 1.0)]
ACTIV_SPACE = 0.6
ACTIV_KEEP_OUT = 1.1
DIE_MARGIN = 1.0


def um(value, layout):
    return int(round(value / layout.dbu))


def first_existing(*paths):
    for path in paths:
        if os.path.isfile(path):
            return path
    sys.exit(f"merge_gds: none of {paths} exists")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", default="bbrx")
    args = parser.parse_args()

    # LEF AND DEF
    # LEF paths are given in full, because the technology's own list counts from the DEF's folder.
    lefs = [os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"), os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")]
    lefs += [first_existing(os.path.join(PLATFORM, "lef", f"{macro}.lef"), os.path.join(KIT, "sg13g2_sram", "lef", f"{macro}.lef"))
             for macro in MACROS]
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.map_file = os.path.join(PLATFORM, "sg13g2.map")
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")
    die = top.bbox()

    # METAL FILL
    # The reader puts the DEF's fill into a cell of its own. Its shapes are moved into the top cell, because
    # the design's cells must be exactly those of the database.
    fill_cell = layout.cell(f"{args.top}_DEF_FILL")
    metal_fill = 0
    if fill_cell is not None:
        metal_fill = sum(fill_cell.shapes(index).size() for index in layout.layer_indexes())
        for instance in list(top.each_inst()):
            if instance.cell_index == fill_cell.cell_index():
                instance.flatten()
        layout.delete_cell(fill_cell.cell_index())

    # CELL LAYOUTS
    # The abstracts that the LEF gave each cell are emptied, and the kit's layouts fill them by name.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    gds_files = [os.path.join(PLATFORM, "gds", "sg13g2_stdcell.gds")]
    gds_files += [first_existing(os.path.join(PLATFORM, "gds", f"{macro}.gds"), os.path.join(KIT, "sg13g2_sram", "gds", f"{macro}.gds"))
                  for macro in MACROS]
    for path in gds_files:
        layout.read(path)

    # Every cell that the top places must have come with a layout. Some cells inside the SRAMs are empty
    # by design, so only the top's own instances are looked at.
    used = {layout.cell(index).name for index in top.each_child_cell()}
    empty = sorted(name for name in used if layout.cell(name).is_empty() and not name.startswith("VIA"))
    if empty:
        sys.exit(f"merge_gds: cells without a layout: {' '.join(empty[:20])}")

    # PINS
    # The block's pin shapes stand on the pin datatype; the drawn metal under them is made sure of, so that
    # the checks that read only drawn metal see the pins joined to their wires.
    copied = 0
    for name, number in METALS.items():
        pins = layout.find_layer(number, PIN)
        if pins is None:
            continue
        drawn = layout.layer(number, DRAWN)
        region = db.Region(top.shapes(pins))
        top.shapes(drawn).insert(region)
        copied += region.count()

    # ACTIV FILL
    # The database holds no front-end fill, so Activ fill is drawn here, in the top cell only. It stays
    # 1.1 um outside every cell's outline (the widest Activ filler spacing, to Cont and GatPoly), so it
    # meets no layer of a cell and covers none. The largest squares go first and smaller ones fill what
    # they leave, each polygon with its own origin, since most of the free area is the SRAM halos and the
    # margin of the power ring. Each square is placed with half the spacing round it: fills of two
    # neighbouring polygons, each on its own origin, came 0.40 um apart when only the squares had to fit.
    outlines = db.Region()
    for instance in top.each_inst():
        outlines.insert(instance.bbox())
    half_space = um(ACTIV_SPACE / 2, layout)
    free = (db.Region(die).sized(half_space - um(DIE_MARGIN, layout))
            - outlines.sized(um(ACTIV_KEEP_OUT, layout) - half_space))
    activ_fill = layout.layer(*ACTIV_FILL)
    activ_area = 0.0
    for width, height in ACTIV_SHAPES:
        pattern = layout.create_cell(f"{args.top}_ACTIV_FILL")
        box = db.Box(0, 0, um(width, layout), um(height, layout))
        pattern.shapes(activ_fill).insert(box)
        spaced = box.enlarged(half_space, half_space)
        left = db.Region()
        top.fill_region(free, pattern.cell_index(), spaced, db.Vector(spaced.width(), 0),
                        db.Vector(0, spaced.height()), None, left, db.Vector(0, 0), None)
        for instance in top.each_inst():
            if instance.cell_index == pattern.cell_index():
                for placement in instance.cell_inst.each_trans():
                    top.shapes(activ_fill).insert(box.transformed(placement))
                    activ_area += width * height
        layout.delete_cell(pattern.cell_index())
        free = left
    die_area = die.area() * layout.dbu ** 2

    # TOP CELL ONLY
    # The written file holds the design's top cell and what it calls, nothing else the kit files brought.
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)
    result.write(args.gds_file)
    print(f"merge_gds: {len(used)} cells from {len(gds_files)} files, {copied} pin shapes on drawn metal")
    print(f"merge_gds: {metal_fill} metal fill shapes from the DEF, Activ fill over {100 * activ_area / die_area:.2f}% of the die")
    print(f"merge_gds: wrote {args.gds_file}")


if __name__ == "__main__":
    main()
