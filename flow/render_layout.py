#!/usr/bin/env python3
"""Picture of the routed layout for the README."""

import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    def_path, png_path = sys.argv[1:3]
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    options.lefdef_config.macro_resolution_mode = 1

    view = lay.LayoutView()
    view.load_layout(def_path, options, True)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 1600, 340)


if __name__ == "__main__":
    main()
