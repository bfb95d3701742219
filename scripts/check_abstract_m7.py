#!/usr/bin/env python3
# Reserved M7 groups in the top's abstract

import re
import sys


def fail(message):
    print(f"abstract M7 check: {message}")
    print("ABSTRACT M7 CHECK FAIL")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_abstract_m7.py ABSTRACT.lef RESERVED.txt")
    lef_path, groups_path = sys.argv[1], sys.argv[2]

    # Read the reserved groups in database units and the abstract's units
    try:
        groups = [tuple(int(value) for value in line.split()) for line in open(groups_path) if line.strip()]
        text = open(lef_path).read()
    except (OSError, ValueError) as error:
        fail(f"cannot read the inputs: {error}")
    if not groups:
        fail(f"{groups_path} lists no reserved group")
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    scale = int(units.group(1)) if units else 1000
    if "OBS" not in text:
        fail(f"{lef_path} has no OBS section")

    # Collect the M7 rectangles of pins and obstructions
    rects = []
    layer = None
    for line in text.splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
        if match and layer == "M7":
            rects.append(tuple(round(float(value) * scale) for value in match.groups()))
    print(f"abstract M7 check: {len(groups)} reserved groups, {len(rects)} M7 rectangles in {lef_path}")

    # Fail on any M7 shape that reaches into a group
    closed = 0
    for x1, x2, y1, y2 in groups:
        for rect in rects:
            if min(x2, rect[2]) > max(x1, rect[0]) and min(y2, rect[3]) > max(y1, rect[1]):
                closed += 1
                if closed <= 5:
                    print(f"abstract M7 check: rectangle {rect} reaches into the group {x1} to {x2}")
    width = sum(x2 - x1 for x1, x2, _, _ in groups) / scale
    print(f"abstract M7 check: the groups are {width:.3f} um wide in all")
    if closed:
        fail(f"{closed} M7 rectangles reach into reserved groups")
    print("ABSTRACT M7 CHECK PASS")


if __name__ == "__main__":
    main()
