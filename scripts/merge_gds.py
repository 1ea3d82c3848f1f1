#!/usr/bin/env python3
"""Stream a routed DEF to GDS and merge in the kit's layouts of the standard cells and SRAMs."""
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

    # TOP CELL ONLY
    # The written file holds the design's top cell and what it calls, nothing else the kit files brought.
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)
    result.write(args.gds_file)
    print(f"merge_gds: {len(used)} cells from {len(gds_files)} files, {copied} pin shapes on drawn metal")
    print(f"merge_gds: wrote {args.gds_file}")


if __name__ == "__main__":
    main()
