#!/usr/bin/env python3
"""Picture of a layout's placement with its spare cells picked out: macros, the other cells in grey, free spares in
blue, the spares that a fix uses in red.  Runs under a Python with KLayout's module."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

import def_nets


def sizes(lef_files):
    """Each macro's size in um, from the LEFs."""
    found = {}
    for path in lef_files:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    found[name] = (float(words[1]), float(words[3]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("spare_map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    try:
        units, placed, _ = def_nets.read(args.def_file, nets=False)
    except def_nets.DefError as error:
        sys.exit(f"spare_picture: {error}")
    size = sizes(args.lef)
    state = {}
    with open(args.spare_map) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 6 and fields[5] in ("free", "used", "tie"):
                state[fields[1]] = fields[5]
    if not state:
        sys.exit(f"spare_picture: {args.spare_map} lists no spare")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("pucch_rx")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("die", "macro", "cell", "free", "used"), 1)}
    right = top_edge = 0.0
    for name, (master, x, y, orient) in placed.items():
        if master not in size:
            sys.exit(f"spare_picture: no LEF gives the size of {master}")
        if re.match(r"^(FILLER|DECAP|TAPCELL)", master):
            continue
        width, height = size[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = db.DBox(x / units, y / units, x / units + width, y / units + height)
        right, top_edge = max(right, box.right), max(top_edge, box.top)
        if name.startswith("spare_"):
            kind = "used" if state.get(name) == "used" else "free"
        else:
            kind = "macro" if master.startswith("fakeram") else "cell"
        top.shapes(layers[kind]).insert(box)
    top.shapes(layers["die"]).insert(db.DBox(0, 0, right, top_edge))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, True)
    colours = {"die": 0x000000, "macro": 0x9ec5e8, "cell": 0xd9d9d9, "free": 0x1f5fbf, "used": 0xd62728}
    numbers = {number: kind for number, kind in enumerate(("die", "macro", "cell", "free", "used"), 1)}
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        kind = numbers[properties.source_layer]
        properties.frame_color = colours[kind]
        properties.fill_color = colours[kind]
        properties.dither_pattern = 1 if kind == "die" else 0
        properties.width = 3 if kind in ("free", "used") else 1
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * top_edge / right)
    view.save_image(args.out, args.width, height)
    counts = {kind: sum(1 for value in state.values() if value == kind) for kind in ("free", "used", "tie")}
    print(f"spare_picture: {args.out}, {counts['free']} free, {counts['used']} used, {counts['tie']} tie cells")


if __name__ == "__main__":
    main()
