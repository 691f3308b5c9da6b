#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def cell_names(path):
    layout = db.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


def macro_names(paths):
    names = set()
    for path in paths:
        with open(path) as stream:
            names |= set(re.findall(r"^\s*MACRO\s+(\S+)", stream.read(), re.MULTILINE))
    return names


def hierarchy(layout, top):
    seen = set()
    stack = [top.cell_index()]
    while stack:
        index = stack.pop()
        if index in seen:
            continue
        seen.add(index)
        stack.extend(layout.cell(index).each_child_cell())
    return [layout.cell(index) for index in seen if index != top.cell_index()]


def main():
    parser = argparse.ArgumentParser(description="stream a routed DEF to GDS with the layouts of its cells and blocks")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and block LEFs")
    parser.add_argument("--gds", action="append", default=[], help="layouts of cells and blocks")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout and stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # The LEF paths of the technology file count from the DEF's folder, so
    # every LEF is named here by its full path.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{args.def_file} gives {len(tops)} top cells, expected one")
    top = tops[0]

    drawn = set()
    overwrite = db.LoadLayoutOptions()
    overwrite.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in args.gds:
        drawn |= cell_names(path)
        layout.read(path, overwrite)

    # Vias of the DEF are drawn by the reader, so only the LEF's macros need a layout.
    macros = macro_names(args.lef)
    empty = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for cell in hierarchy(layout, top):
        if cell.name in drawn or cell.name not in macros:
            continue
        if empty and empty.fullmatch(cell.name):
            cell.clear()
            print(f"no layout for {cell.name}: left empty")
            continue
        missing.append(cell.name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    # no time stamps, so that the same layout gives the same file
    save.gds2_write_timestamps = False
    save.clear_cells()
    save.add_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"wrote {args.out}: {top.name}, {len(hierarchy(layout, top))} cells below it")


if __name__ == "__main__":
    main()
