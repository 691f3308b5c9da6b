#!/usr/bin/env python3
import argparse
import glob
import re
import sys

import klayout.db as db
import klayout.lay as lay

# DEF orientation to a rotation and mirror about the x axis
ORIENTS = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True),
}

# layer, fill, frame
STYLE = [
    ("partition", "#dfe6ee", "#44546a"),
    ("partition memory", "#8fb1d9", "#2f5597"),
    ("partition cell", "#f4b183", "#f4b183"),
    ("top memory", "#a9d18e", "#38761d"),
    ("top cell", "#c00000", "#c00000"),
]


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_def(path):
    units = None
    die = None
    components = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = pattern.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, float(x), float(y), orient))
    if units is None or die is None:
        sys.exit(f"{path}: no units or die area")
    die = [value / units for value in die]
    components = [(name, master, x / units, y / units, orient) for name, master, x, y, orient in components]
    return die, components


def placement(size, x, y, orient):
    """Transformation that puts a master of this size at a DEF location."""
    rotation, mirror = ORIENTS[orient]
    turn = db.DTrans(rotation, mirror, 0.0, 0.0)
    box = turn * db.DBox(0.0, 0.0, *size)
    return db.DTrans(x - box.left, y - box.bottom) * turn


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--lef-dir", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    lefs = list(args.lef)
    for directory in args.lef_dir:
        lefs += sorted(glob.glob(f"{directory}/*.lef"))
    sizes = read_sizes(lefs)

    layout = db.Layout()
    layout.dbu = 0.001
    layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(STYLE)}

    # partition cell
    part_die, part_components = read_def(args.part_def)
    part = layout.create_cell("tcam_part")
    part.shapes(layers["partition"]).insert(db.DBox(*part_die))
    for name, master, x, y, orient in part_components:
        if master not in sizes:
            sys.exit(f"no size for {master}")
        size = sizes[master]
        kind = "partition memory" if master.startswith("fakeram") else "partition cell"
        if kind == "partition cell" and (master.startswith("TAPCELL") or master.startswith("FILLER")
                                         or master.startswith("DECAP")):
            continue
        box = placement(size, x, y, orient) * db.DBox(0.0, 0.0, *size)
        part.shapes(layers[kind]).insert(box)

    # top
    top_die, top_components = read_def(args.top_def)
    top = layout.create_cell("tcam_top")
    partitions = 0
    for name, master, x, y, orient in top_components:
        if master == "tcam_part":
            size = (part_die[2] - part_die[0], part_die[3] - part_die[1])
            top.insert(db.DCellInstArray(part.cell_index(), placement(size, x, y, orient)))
            partitions += 1
            continue
        if master not in sizes:
            sys.exit(f"no size for {master}")
        if master.startswith("TAPCELL") or master.startswith("FILLER") or master.startswith("DECAP"):
            continue
        size = sizes[master]
        kind = "top memory" if master.startswith("fakeram") else "top cell"
        top.shapes(layers[kind]).insert(placement(size, x, y, orient) * db.DBox(0.0, 0.0, *size))
    if partitions != 4:
        sys.exit(f"found {partitions} partitions in {args.top_def}, not 4")
    die_outline = db.DBox(*top_die)
    top.shapes(layers["partition"]).insert(db.DPath([die_outline.p1, db.DPoint(die_outline.left, die_outline.top),
                                                     die_outline.p2, db.DPoint(die_outline.right, die_outline.bottom),
                                                     die_outline.p1], 0.5))

    # picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, (name, fill, frame) in enumerate(STYLE, start=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.name = name
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(die_outline.enlarged(5.0, 5.0))
    height = int(args.width * (die_outline.height() + 10) / (die_outline.width() + 10))
    view.save_image(args.png, args.width, height)
    print(f"{args.png}: {len(part_components)} partition and {len(top_components)} top components")


if __name__ == "__main__":
    main()
