#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan

# targets of the specification
SLVT_LIMIT = 32.0
PLANNED_CELLS = {"tcam_part": 20000, "tcam_top": 12000}
PARTITIONS = 4
ESTIMATE = 92000
ASPECT_RANGE = (1.0, 1.25)
PLANNED_UTILISATION = 52.0

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")

results = []


def report(name, passed, detail, source):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail} ({source})")


def note(name, detail, source):
    print(f"NOTE {name}: {detail} ({source})")


def final_def(level, root):
    configuration = os.path.join(root, "signoff", f"{level}.toml")
    with open(configuration, "rb") as file:
        return os.path.join(root, tomllib.load(file)["files"]["def"])


def count_cells(layout, level):
    counts = {"R": 0, "L": 0, "SL": 0}
    for name, component in layout.components.items():
        master = component["master"]
        if PHYSICAL.match(master) or master.startswith("fakeram") or master == "tcam_part":
            continue
        match = THRESHOLD.search(master)
        if not match:
            raise ValueError(f"{level}: {name} is of {master}, a cell of no known threshold")
        counts[match.group(1)] += 1
    return counts


def utilisation(layout, sizes, core):
    area = 0.0
    for component in layout.components.values():
        master = component["master"]
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        area += width * height
    return 100 * area / ((core[2] - core[0]) * (core[3] - core[1]))


def check_clock_slew_limit(root):
    found = []
    for path in sorted(glob.glob(os.path.join(root, "constraints", "*.sdc"))):
        for number, line in enumerate(open(path), 1):
            if re.match(r"\s*set_max_transition\b.*-clock_path", line):
                found.append(f"{os.path.relpath(path, root)}:{number}")
    if found:
        report("clock-path slew", False, "limited at " + ", ".join(found) + ", and no measurement of the layout is written",
               "constraints")
    else:
        note("clock-path slew", "no set_max_transition -clock_path is set, so there is no limit to measure", "constraints")


def main():
    parser = argparse.ArgumentParser(description="targets of the specification that sign-off does not measure")
    parser.add_argument("--root", default=".", help="the repository")
    parser.add_argument("--part-def", help="final DEF of tcam_part, default from its sign-off configuration")
    parser.add_argument("--top-def", help="final DEF of tcam_top, default from its sign-off configuration")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    arguments = parser.parse_args()

    root = arguments.root
    try:
        paths = {
            "tcam_part": arguments.part_def or final_def("tcam_part", root),
            "tcam_top": arguments.top_def or final_def("tcam_top", root),
        }
        sizes, _ = check_floorplan.read_lefs(arguments.lef_dir)
        layouts = {level: check_floorplan.Def(path) for level, path in paths.items()}
        settings = check_floorplan.read_settings(os.path.join(root, "flow", "tcam_part", "settings.tcl"))
        counts = {level: count_cells(layout, level) for level, layout in layouts.items()}
    except (OSError, KeyError, ValueError, AttributeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL inputs: {error}")
        return 1

    # threshold mix
    for level, count in counts.items():
        total = sum(count.values())
        share = 100 * count["SL"] / total if total else 100.0
        report(f"SLVT share {level}", total > 0 and share <= SLVT_LIMIT,
               f"{count['SL']} of {total} cells, {share:.1f}%, limit {SLVT_LIMIT:g}%", paths[level])

    # size against the estimate
    part_cells = sum(counts["tcam_part"].values())
    top_cells = sum(counts["tcam_top"].values())
    total = PARTITIONS * part_cells + top_cells
    note("placed cells", f"{total} in all, {PARTITIONS} x {part_cells} in the partitions and {top_cells} in the top, "
         f"against an estimate of {ESTIMATE} ({PARTITIONS} x {PLANNED_CELLS['tcam_part']} and "
         f"{PLANNED_CELLS['tcam_top']}), {100 * (total - ESTIMATE) / ESTIMATE:+.1f}%",
         f"{paths['tcam_part']}, {paths['tcam_top']}")

    # outline of the top
    with open(paths["tcam_top"]) as file:
        header = file.read(1 << 16)
    corners = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", header)
    points = len(re.findall(r"\(", corners.group(1))) if corners else 0
    report("outline shape", points == 2, f"DIEAREA of {points} points, a rectangle has 2", paths["tcam_top"])
    x0, y0, x1, y1 = layouts["tcam_top"].die
    width, height = x1 - x0, y1 - y0
    aspect = max(width, height) / min(width, height)
    report("outline aspect", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
           f"{width:.2f} x {height:.2f} um, {aspect:.3f}, range {ASPECT_RANGE[0]:g} to {ASPECT_RANGE[1]:g}", paths["tcam_top"])

    # partition utilisation and channels
    part = layouts["tcam_part"]
    margin = float(settings["die_margin"])
    core = [part.die[0] + margin, part.die[1] + margin, part.die[2] - margin, part.die[3] - margin]
    try:
        final = utilisation(part, sizes, core)
    except KeyError as error:
        report("partition utilisation", False, f"no LEF size of {error}", paths["tcam_part"])
    else:
        note("partition utilisation", f"{final:.1f}% of the core with cells, taps and macros, "
             f"{PLANNED_UTILISATION:g}% planned at the start", paths["tcam_part"])

    # the floorplan check's channel rules, reported here with the file
    check_floorplan.report = lambda name, passed, detail: report(name, passed, detail, paths["tcam_part"])
    check_floorplan.check_keepouts(part, check_floorplan.macro_boxes(part, sizes), core)

    # Latency and the header bus stages are goals of the top's sign-off
    # configuration, so they are judged there from the bench's figures.
    check_clock_slew_limit(root)

    failed = results.count(False)
    print(f"{results.count(True)} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
