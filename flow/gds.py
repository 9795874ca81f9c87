#!/usr/bin/env python3
"""Routed DEF to GDS with KLayout, the kit's cells kept as instances."""

import os
import re
import sys

import klayout.db as db

# The SRAM stand-ins have no layout in the kit
EMPTY_ALLOWED = re.compile(r"^fake(ram|regfile)")


def main():
    def_path, gds_path = sys.argv[1:3]
    platform = os.environ["PLATFORM_DIR"]
    top_name = os.environ.get("DESIGN_NAME", "pilotfish_bdec")

    # The technology's LEF paths count from the DEF's folder, so every LEF is
    # named here by its full path: without them the signal vias go missing
    # with only a warning.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"no cell {top_name} in {def_path}")

    # Cells from the LEF are emptied and filled again from the kit's GDS.
    # The vias that the DEF reader makes stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in os.environ["CELL_GDS"].split():
        layout.read(path)

    # Only the design's tree goes out
    stream = db.Layout()
    stream.dbu = layout.dbu
    stream.create_cell(top_name).copy_tree(top)

    errors = 0
    for cell in stream.each_cell():
        if cell.is_empty() and cell.name != top_name:
            if EMPTY_ALLOWED.match(cell.name):
                print(f"{cell.name}: no layout in the kit, left empty")
            else:
                print(f"ERROR {cell.name}: no layout")
                errors += 1
    layers = sorted(f"{info.layer}/{info.datatype}" for info in (stream.get_info(index) for index in stream.layer_indexes()))
    print(f"{sum(1 for _ in stream.each_cell())} cells, layers {' '.join(layers)}")
    if errors:
        sys.exit(f"{errors} cells without layout")
    stream.write(gds_path)
    print(f"wrote {gds_path}")


if __name__ == "__main__":
    main()
