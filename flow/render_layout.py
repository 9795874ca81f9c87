#!/usr/bin/env python3
"""Picture of the placed or routed block for the README, without fill."""

import re
import sys

import klayout.db as db
import klayout.lay as lay

# Kind, layer, fill colour, frame colour, dither pattern (0 solid, 1 hollow)
KINDS = [
    ("logic", 2, 0xB8B8B8, 0xB8B8B8, 0),
    ("flop", 3, 0x5B8FD0, 0x5B8FD0, 0),
    ("hold", 4, 0x4CAF50, 0x4CAF50, 0),
    ("gate", 6, 0xFF9800, 0xFF9800, 0),
    ("clock", 5, 0xD32F2F, 0xD32F2F, 0),
    ("macro", 7, 0xFFFFFF, 0x202020, 1),
    ("leaf", 10, 0xF4A0A0, 0xF4A0A0, 0),
    ("branch", 8, 0xB00000, 0xB00000, 0),
    ("die", 1, 0xFFFFFF, 0x000000, 1),
    ("text", 9, 0x000000, 0x000000, 0),
]


def macro_label(name):
    name = name.replace("\\", "")
    bank = re.search(r"(shadow|trap)\w*\.bank\[(\d+)\]", name)
    if bank:
        return f"{bank.group(1)} {bank.group(2)}"
    parts = [p[2:] if p.startswith("u_") else p for p in name.split(".")]
    parts = [p for p in parts if p not in ("ram", "macro", "regfile", "lookup", "dispatch")]
    return " ".join(parts)


def main():
    shapes_path, png_path = sys.argv[1:3]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for kind, number, *_ in KINDS}

    for line in open(shapes_path):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 6:
            raise SystemExit(f"unparsed line: {line.strip()}")
        kind, name = fields[0], fields[1]
        x0, y0, x1, y1 = (float(v) for v in fields[2:])
        if kind not in layers:
            raise SystemExit(f"unknown kind: {kind}")
        if kind in ("leaf", "branch"):
            width = 0.25 if kind == "branch" else 0.08
            path = db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], width)
            top.shapes(layers[kind]).insert(path)
            continue
        if kind == "die":
            die = db.DBox(x0, y0, x1, y1)
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))
        if kind == "macro":
            if x1 - x0 < 20:
                place = db.DTrans(db.DTrans.R90, db.DVector((x0 + x1) / 2 + 1.5, y0 + 2.0))
            else:
                place = db.DTrans(db.DVector(x0 + 2.0, y1 - 6.0))
            text = db.DText(macro_label(name), place)
            top.shapes(layers["text"]).insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-font", "1")
    view.set_config("default-text-size", "3")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-color", "#000000")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    for kind, number, fill, frame, dither in KINDS:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = 2 if kind in ("macro", "die") else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    width = 1000
    height = int(round(width * die.height() / die.width())) + 10
    view.zoom_box(die.enlarged(2.0, 2.0))
    view.save_image(png_path, width, height)


if __name__ == "__main__":
    main()
