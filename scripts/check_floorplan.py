#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

import numpy

# targets of the specification
TARGET_UTILISATION = 52.0
UTILISATION_TOLERANCE = 1.0
PLAIN_GAP_LIMIT = 12.0
TOP_LAYER = 6
SCAN_CHAINS = 4
MACRO = "fakeram7_64x256"
MACRO_COUNT = 32
MACRO_ORIENTATIONS = {"N", "FN"}
PIN_LAYERS = {"M4", "M5"}
CLOCK_PORT = "pipe_clk"
SCAN_ENABLE = "scan_en"
RASTER = 0.25

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def read_settings(path):
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", text, re.M):
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1].split()
        settings[match.group(1)] = value
    return settings


def read_lefs(directory):
    sizes = {}
    pins = defaultdict(dict)
    for path in glob.glob(os.path.join(directory, "*.lef")):
        master = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                pins[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return sizes, pins


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.scale for value in die.groups()]

        self.components = {}
        section = self.section(text, "COMPONENTS")
        for match in re.finditer(r"- (\S+) (\S+)((?:(?!;).)*?)\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section, re.S):
            self.components[unescape(match.group(1))] = {
                "master": match.group(2),
                "status": match.group(4),
                "x": int(match.group(5)) / self.scale,
                "y": int(match.group(6)) / self.scale,
                "orient": match.group(7),
            }
        for match in re.finditer(r"- (\S+) (\S+)[^;]*;", section):
            name = unescape(match.group(1))
            if name not in self.components:
                self.components[name] = {"master": match.group(2), "status": "UNPLACED"}

        self.pins = {}
        for block in re.findall(r"- (\S+ \+ NET[^;]*);", self.section(text, "PINS")):
            name = unescape(block.split()[0])
            use = re.search(r"\+ USE (\w+)", block)
            layers = re.findall(r"\+ LAYER (\w+)", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            direction = re.search(r"\+ DIRECTION (\w+)", block)
            self.pins[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "direction": direction.group(1) if direction else "INPUT",
                "layers": layers,
                "x": int(place.group(1)) / self.scale if place else None,
                "y": int(place.group(2)) / self.scale if place else None,
            }

        self.hard_blockages = []
        for block in re.findall(r"- PLACEMENT([^;]*);", self.section(text, "BLOCKAGES")):
            if "SOFT" in block or "PARTIAL" in block:
                continue
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
                self.hard_blockages.append([int(value) / self.scale for value in rect])

        self.special_layers = set(re.findall(r"\+ (?:ROUTED|FIXED|NEW)?\s*(M\d+) ", self.section(text, "SPECIALNETS")))
        self.special_layers |= set(re.findall(r"NEW (M\d+) ", self.section(text, "SPECIALNETS")))

        self.nets = {}
        for block in re.findall(r"- (\S+)((?:\s*\( [^)]* \))*)[^;]*;", self.section(text, "NETS")):
            terms = [tuple(unescape(word) for word in term.split()) for term in re.findall(r"\( ([^)]*) \)", block[1])]
            self.nets[unescape(block[0])] = terms

    @staticmethod
    def section(text, name):
        start = text.find(f"\n{name} ")
        if start < 0:
            return ""
        return text[start:text.find(f"\nEND {name}", start)]


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else 0


def check_utilisation(floorplan, sizes, core):
    area = 0.0
    for component in floorplan.components.values():
        width, height = sizes[component["master"]]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilisation = 100 * area / core_area
    report("utilisation", abs(utilisation - TARGET_UTILISATION) <= UTILISATION_TOLERANCE,
           f"{utilisation:.2f}% of the core at the start, target {TARGET_UTILISATION:.0f}%")


def macro_boxes(placed, sizes):
    boxes = {}
    for name, component in placed.components.items():
        if component["master"] == MACRO:
            width, height = sizes[MACRO]
            if component["orient"] in ("W", "E", "FW", "FE"):
                width, height = height, width
            boxes[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    return boxes


def check_macros(placed, boxes, core):
    macros = {name: placed.components[name] for name in boxes}
    report("macro count", len(macros) == MACRO_COUNT, f"{len(macros)} {MACRO}, {MACRO_COUNT} planned")
    wrong = [f"{name} {component['orient']}" for name, component in macros.items()
             if component["orient"] not in MACRO_ORIENTATIONS]
    report("macro orientation", not wrong, "all R0 or MY" if not wrong else ", ".join(wrong[:4]))
    loose = [name for name, component in macros.items() if component["status"] not in ("FIXED", "FIRM")]
    report("macro status", not loose, "all fixed" if not loose else ", ".join(loose[:4]))
    outside = [name for name, box in boxes.items()
               if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6]
    report("macros in core", not outside, "all inside" if not outside else ", ".join(outside[:4]))
    names = sorted(boxes)
    overlaps = []
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                overlaps.append(f"{first} {second}")
    report("macro overlap", not overlaps, "none" if not overlaps else ", ".join(overlaps[:2]))


def free_raster(boxes, core):
    columns = int(round((core[2] - core[0]) / RASTER))
    rows = int(round((core[3] - core[1]) / RASTER))
    xs = core[0] + (numpy.arange(columns) + 0.5) * RASTER
    ys = core[1] + (numpy.arange(rows) + 0.5) * RASTER
    free = numpy.ones((rows, columns), dtype=bool)
    for x0, y0, x1, y1 in boxes.values():
        free[numpy.ix_((ys > y0) & (ys < y1), (xs > x0) & (xs < x1))] = False
    return free, xs, ys


def window_sum(array, size):
    padded = numpy.zeros((array.shape[0] + 1, array.shape[1] + 1), dtype=numpy.int64)
    padded[1:, 1:] = numpy.cumsum(numpy.cumsum(array, axis=0), axis=1)
    return padded[size:, size:] - padded[:-size, size:] - padded[size:, :-size] + padded[:-size, :-size]


# A free point belongs to a logic region when a free square wider than the gap
# limit covers it. Every other free point lies in a plain gap, which must be
# under a hard placement blockage.
def check_keepouts(placed, boxes, core):
    free, xs, ys = free_raster(boxes, core)
    size = int(PLAIN_GAP_LIMIT / RASTER) + 1
    squares = window_sum(~free, size) == 0
    covered = numpy.zeros(free.shape, dtype=numpy.int64)
    covered[size - 1:, size - 1:] = squares
    logic = window_sum(numpy.pad(covered, ((0, size - 1), (0, size - 1))), size) > 0
    plain = free & ~logic

    blocked = numpy.zeros(free.shape, dtype=bool)
    for x0, y0, x1, y1 in placed.hard_blockages:
        blocked[numpy.ix_((ys > y0) & (ys < y1), (xs > x0) & (xs < x1))] = True

    open_gap = plain & ~blocked
    if open_gap.any():
        row, column = numpy.argwhere(open_gap)[0]
        detail = f"{open_gap.sum() * RASTER * RASTER:.1f} um2 of plain gaps without a blockage, first at ({xs[column]:.2f}, {ys[row]:.2f})"
    else:
        detail = f"{plain.sum() * RASTER * RASTER:.1f} um2 of plain gaps, all under placement blockages"
    report("keep-outs", not open_gap.any(), detail)

    wide = blocked & free & logic
    if wide.any():
        row, column = numpy.argwhere(wide)[0]
        detail = f"a blockage covers free space wider than {PLAIN_GAP_LIMIT:g} um at ({xs[column]:.2f}, {ys[row]:.2f})"
    else:
        detail = f"every blocked gap is at most {PLAIN_GAP_LIMIT:g} um wide"
    report("plain channels", not wide.any(), detail)


def check_pin_sides(placed, boxes, free, xs, ys):
    x0, y0, x1, y1 = placed.die
    signals = {name: pin for name, pin in placed.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    misplaced = []
    for name, pin in signals.items():
        on_south = abs(pin["y"] - y0) < 1.0 and pin["x"] > (x0 + x1) / 2
        on_east = abs(pin["x"] - x1) < 1.0 and pin["y"] < (y0 + y1) / 2
        if not (on_south or on_east):
            misplaced.append(f"{name} ({pin['x']:.1f}, {pin['y']:.1f})")
    report("pin sides", not misplaced,
           f"{len(signals)} signal pins on the south and east edges by the south-east corner"
           if not misplaced else ", ".join(misplaced[:4]))

    layers = sorted({layer for pin in signals.values() for layer in pin["layers"]})
    report("pin layers", set(layers) <= PIN_LAYERS, " ".join(layers))

    corner = lambda pin: abs(pin["x"] - x1) + abs(pin["y"] - y0)
    nearest = min(signals, key=lambda name: corner(signals[name]))
    report("clock pin", nearest == CLOCK_PORT, f"{nearest} is nearest the corner")

    split = []
    for edge in ("south", "east"):
        on_edge = [(name, pin) for name, pin in signals.items()
                   if (edge == "south" and abs(pin["y"] - y0) < 1.0) or (edge == "east" and abs(pin["x"] - x1) < 1.0)]
        on_edge.sort(key=lambda item: -item[1]["x"] if edge == "south" else item[1]["y"])
        ports = [re.sub(r"\[\d+\]$", "", name) for name, _ in on_edge]
        runs = [port for index, port in enumerate(ports) if index == 0 or ports[index - 1] != port]
        split += [port for port in set(runs) if runs.count(port) > 1]
    report("pin groups", not split, "every port in one run" if not split else "split: " + " ".join(split))

    facing = []
    for name, box in boxes.items():
        orient = placed.components[name]["orient"]
        pin_x = box[2] + 1.0 if orient == "FN" else box[0] - 1.0
        rows = (ys > box[1]) & (ys < box[3])
        column = numpy.argmin(abs(xs - pin_x))
        run = 0
        step = 1 if orient == "FN" else -1
        while 0 <= column < len(xs) and free[rows, column].all():
            run += 1
            column += step
        if run * RASTER <= PLAIN_GAP_LIMIT:
            facing.append(name)
    report("pins face channels", not facing, "every macro's pins face a logic channel" if not facing else ", ".join(facing[:4]))


def check_layers(settings, placed):
    wrong = []
    for key in ("signal_layers", "clock_layers"):
        top = settings[key].split("-")[-1]
        if layer_number(top) > TOP_LAYER:
            wrong.append(f"{key} {settings[key]}")
    for name, pin in placed.pins.items():
        for layer in pin["layers"]:
            if layer_number(layer) > TOP_LAYER:
                wrong.append(f"pin {name} on {layer}")
    for layer in placed.special_layers:
        if layer_number(layer) > TOP_LAYER:
            wrong.append(f"supply on {layer}")
    report("routing layers", not wrong, f"M1 to M{TOP_LAYER}" if not wrong else ", ".join(wrong[:4]))


def check_settings(settings):
    problems = []
    if abs(float(settings["target_utilisation"]) * 100 - TARGET_UTILISATION) > 1e-6:
        problems.append(f"target_utilisation {settings['target_utilisation']}")
    if float(settings["plain_gap_limit"]) > PLAIN_GAP_LIMIT:
        problems.append(f"plain_gap_limit {settings['plain_gap_limit']}")
    if int(settings["scan_chains"]) != SCAN_CHAINS:
        problems.append(f"scan_chains {settings['scan_chains']}")
    report("settings", not problems, "utilisation, gap limit and chains as planned" if not problems else ", ".join(problems))


def check_scan(settings, placed, pins):
    net_of = {}
    driver = {}
    loads = defaultdict(list)
    for net, terms in placed.nets.items():
        for term in terms:
            net_of[term] = net
            if term[0] == "PIN":
                if placed.pins.get(term[1], {}).get("direction") == "INPUT":
                    driver[net] = term
            elif pins.get(placed.components[term[0]]["master"], {}).get(term[1]) == "OUTPUT":
                driver[net] = term
            else:
                loads[net].append(term)

    def is_repeater(instance):
        return re.match(r"(BUF|INV|CKINV|HB)", placed.components[instance]["master"]) is not None

    def inverts(instance):
        return "INV" in placed.components[instance]["master"]

    # source of a net behind clock gates, buffers and inverters
    def root(net):
        inversions = 0
        for _ in range(256):
            term = driver.get(net)
            if term is None:
                return None, inversions
            if term[0] == "PIN":
                return term[1], inversions
            master = placed.components[term[0]]["master"]
            pin = "CLK" if master.startswith("ICG") else "A"
            if (term[0], pin) not in net_of or not (master.startswith("ICG") or is_repeater(term[0])):
                return None, inversions
            inversions += inverts(term[0])
            net = net_of[(term[0], pin)]
        return None, inversions

    # scan inputs and the scan output port behind buffers and inverters
    def chain_loads(net):
        found = []
        nets = [net]
        while nets:
            current = nets.pop()
            found += [term for term in placed.nets[current] if term[0] == "PIN" and term != driver.get(current)]
            for instance, pin in loads.get(current, []):
                if pin == "SI":
                    found.append((instance, pin))
                elif pin == "A" and is_repeater(instance) and (instance, "Y") in net_of:
                    nets.append(net_of[(instance, "Y")])
        return found

    flops = {name for name, component in placed.components.items() if "SI" in pins.get(component["master"], {})}
    keep_plain = [re.compile(pattern.replace("*", ".*")) for pattern in settings["scan_keep_plain"]]
    plain = [name for name, component in placed.components.items()
             if component["master"].startswith("DFF") and not any(pattern.fullmatch(name) for pattern in keep_plain)]
    report("full scan", not plain, f"{len(flops)} scan flops" if not plain else f"{len(plain)} plain flops, such as {plain[0]}")

    def enabled(flop):
        source, inversions = root(net_of.get((flop, "SE")))
        return source == SCAN_ENABLE and inversions % 2 == 0

    unenabled = [name for name in flops if not enabled(name)]
    report("scan enable", not unenabled,
           f"SE of every scan flop driven from {SCAN_ENABLE}" if not unenabled else f"{len(unenabled)} flops, such as {unenabled[0]}")

    seen = set()
    problems = []
    lengths = []
    for chain in range(SCAN_CHAINS):
        net = net_of.get(("PIN", f"{settings['scan_in_port']}[{chain}]"))
        end = ("PIN", f"{settings['scan_out_port']}[{chain}]")
        count = 0
        clocks = set()
        reached = False
        while net is not None:
            following = chain_loads(net)
            if end in following:
                reached = True
                break
            following = [term[0] for term in following if term[0] in flops and term[0] not in seen]
            if len(following) != 1:
                break
            flop = following[0]
            seen.add(flop)
            count += 1
            clocks.add(root(net_of.get((flop, "CLK")))[0])
            outputs = [(flop, pin) for pin in ("QN", "Q") if (flop, pin) in net_of]
            net = net_of[outputs[0]] if outputs else None
        lengths.append(count)
        if not reached:
            problems.append(f"chain {chain} breaks after {count} flops")
        elif len(clocks) != 1 or None in clocks:
            problems.append(f"chain {chain} has clocks {sorted(str(clock) for clock in clocks)}")
    missing = len(flops - seen)
    if missing:
        problems.append(f"{missing} scan flops on no chain")
    if min(lengths) > 0 and max(lengths) > 1.05 * min(lengths):
        problems.append(f"unbalanced lengths {lengths}")
    report("scan chains", not problems,
           f"{SCAN_CHAINS} chains of {', '.join(str(length) for length in lengths)} flops, one clock each"
           if not problems else "; ".join(problems[:3]))


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of the placed partition")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placement stage")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--settings", required=True, help="the layout flow's settings")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes, pins = read_lefs(arguments.lef_dir)
    floorplan = Def(arguments.floorplan)
    placed = Def(arguments.placed)
    margin = float(settings["die_margin"])
    die = placed.die
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]

    check_settings(settings)
    check_utilisation(floorplan, sizes, core)
    boxes = macro_boxes(placed, sizes)
    check_macros(placed, boxes, core)
    check_keepouts(placed, boxes, core)
    free, xs, ys = free_raster(boxes, core)
    check_pin_sides(placed, boxes, free, xs, ys)
    check_layers(settings, placed)
    check_scan(settings, placed, pins)

    failed = results.count(False)
    print(f"{results.count(True)} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
