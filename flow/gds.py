#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds.py
# Routed DEF merged with the kit's cell layouts
# ------------------------------------------------------------------
"""Usage: gds.py DEF OUT_GDS"""

import os
import re
import sys

import klayout.db as db

SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# Metal layers with their pin datatype
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PIN_DATATYPE = 2
DRAWING_DATATYPE = 0

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")


# The flow platform's copy of a view comes first, as in the layout stages.
def view(folder, kit_path, name):
    own = os.path.join(platform, folder, name)
    return own if os.path.exists(own) else os.path.join(kit, kit_path, name)


def main(def_path, out_path):
    lefs = [view("lef", "sg13g2_stdcell/lef", "sg13g2_tech.lef"),
            view("lef", "sg13g2_stdcell/lef", "sg13g2_stdcell.lef"),
            view("lef", "sg13g2_io/lef", "sg13g2_io.lef")]
    lefs += [view("lef", "sg13g2_sram/lef", f"{sram}.lef") for sram in SRAMS]

    # Cell layouts come from the kit itself at every run.
    layouts = [os.path.join(kit, "sg13g2_stdcell/gds/sg13g2_stdcell.gds"),
               os.path.join(kit, "sg13g2_io/gds/sg13g2_io.gds")]
    layouts += [os.path.join(kit, "sg13g2_sram/gds", f"{sram}.gds") for sram in SRAMS]

    # ------------------------------------------------------------------
    # Routed design
    # ------------------------------------------------------------------

    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(platform, "sg13g2.map")
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    lefdef.produce_obstructions = False
    lefdef.produce_blockages = False
    lefdef.dbu = 0.001

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    text = open(def_path).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    masters = set(re.findall(r"^\s*- \S+ (\S+)", components, re.M))

    # ------------------------------------------------------------------
    # Cell layouts in place of the abstracts
    # ------------------------------------------------------------------

    replaced = set()
    for path in layouts:
        library = db.Layout()
        library.read(path)
        for name in sorted(masters - replaced):
            source = library.cell(name)
            target = layout.cell(name)
            if source is None or target is None:
                continue
            target.clear()
            target.copy_tree(source)
            replaced.add(name)

    missing = masters - replaced
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} masters, such as {sorted(missing)[:5]}")

    # ------------------------------------------------------------------
    # Chip pins
    # ------------------------------------------------------------------

    # Pin shapes are repeated on the drawing datatype, which the decks
    # read as metal.
    pins = 0
    for name, number in METALS.items():
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        for shape in top.shapes(pin_layer).each():
            if shape.is_box() or shape.is_polygon():
                top.shapes(drawing).insert(shape)
                pins += 1

    layout.cleanup()
    if len(layout.top_cells()) != 1:
        sys.exit(f"gds: {len(layout.top_cells())} top cells")
    layout.write(out_path)
    print(f"gds: {len(replaced)} masters from the kit, {pins} pin shapes, top {top.name}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
