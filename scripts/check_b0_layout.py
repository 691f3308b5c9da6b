#!/usr/bin/env python3
import argparse
import re
import sys


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else None


def frozen_parts(path):
    with open(path) as stream:
        text = stream.read()
    parts = {}
    die = re.search(r"^DIEAREA.*$", text, re.M)
    parts["die"] = {die.group(0)} if die else None
    parts["rows"] = set(re.findall(r"^ROW .*$", text, re.M)) or None

    components = section(text, "COMPONENTS")
    if components is None:
        parts["fixed cells"] = None
    else:
        fixed = set()
        for entry in components.split(";"):
            entry = " ".join(entry.split())
            if "+ FIXED" in entry:
                fixed.add(entry)
        parts["fixed cells"] = fixed

    blockages = section(text, "BLOCKAGES")
    parts["blockages"] = set(" ".join(entry.split()) for entry in blockages.split(";") if entry.strip()) \
        if blockages is not None else None

    # supply wiring, without the list of connected pins, which new cells extend
    special = section(text, "SPECIALNETS")
    if special is None:
        parts["supply wiring"] = None
    else:
        wiring = set()
        net = None
        for line in special.splitlines():
            head = re.match(r"^\s*-\s+(\S+)", line)
            if head:
                net = head.group(1)
            shape = re.match(r"^\s*(?:\+\s+ROUTED|NEW|\+\s+FIXED)\s+(.*?)\s*;?\s*$", line)
            if shape:
                wiring.add(f"{net} {shape.group(1)}")
        parts["supply wiring"] = wiring
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=A0_DEF,REVISION_DEF")
    parser.add_argument("--revision", default="B0", help="name of the revision in the verdict")
    args = parser.parse_args()
    failed = 0
    for item in args.level:
        name, paths = item.split("=", 1)
        start_path, final_path = paths.split(",")
        start = frozen_parts(start_path)
        final = frozen_parts(final_path)
        for part in start:
            if start[part] is None or final[part] is None:
                print(f"FAIL {name} {part}: not found in {start_path if start[part] is None else final_path}")
                failed += 1
                continue
            lost = len(start[part] - final[part])
            gained = len(final[part] - start[part])
            if lost or gained:
                example = sorted(start[part] - final[part] or final[part] - start[part])[0]
                print(f"FAIL {name} {part}: {lost} of {len(start[part])} changed or lost, {gained} new, "
                      f"such as: {example[:160]}")
                failed += 1
            else:
                print(f"PASS {name} {part}: {len(start[part])} as in A0")
    print(f"{args.revision} LAYOUT FAIL" if failed else f"{args.revision} LAYOUT PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
