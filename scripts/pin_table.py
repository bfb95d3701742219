#!/usr/bin/env python3
# Pin table of the top from its two abstracts

import argparse
import re
import sys
from collections import defaultdict

BEGIN = ".. pin table begins"
END = ".. pin table ends"


def fail(message):
    print(f"pin table: FAIL, {message}")
    sys.exit(1)


def read_abstract(path):
    """Die size and {pin: (layer, x, y)} at each signal pin's centre, in um."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        fail(f"{path} has no size")
    pins = {}
    for match in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1(?=\s)", text, re.S):
        name, body = match.groups()
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if not shape:
            fail(f"{path}: pin {name} has no shape")
        layer, x1, y1, x2, y2 = shape.groups()
        pins[name] = (layer, (float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2)
    return tuple(float(value) for value in size.groups()), pins


def edge(pin, width, height):
    _, x, y = pin
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def bus_name(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="top abstract of the base outline")
    parser.add_argument("late", help="top abstract of the late-change outline")
    parser.add_argument("--update", help="document whose marked table is replaced")
    parser.add_argument("--same", action="append", default=[],
                        help="top abstract of a grade of the base outline, whose die and pins must equal the base's")
    arguments = parser.parse_args()

    (width, base_height), base = read_abstract(arguments.base)
    (late_width, late_height), late = read_abstract(arguments.late)
    if width != late_width or set(base) != set(late):
        fail("the two abstracts differ in width or in their pins")
    drop = base_height - late_height
    print(f"pin table: {len(base)} signal pins, die {width} x {base_height} and {late_width} x {late_height}")

    # Check the outline rule
    # West and east pins keep their places; north pins move down with the edge and keep their order.
    faults = 0
    edges = defaultdict(list)
    for name, pin in base.items():
        side = edge(pin, width, base_height)
        edges[side].append(name)
        other = late[name]
        if edge(other, width, late_height) != side or other[0] != pin[0]:
            faults += 1
            print(f"pin table: {name} changes edge or layer between the outlines")
        elif side in ("west", "east") and other[1:] != pin[1:]:
            faults += 1
            print(f"pin table: {name} moves from {pin[1:]} to {other[1:]}")
        elif side == "north" and (abs(other[1] - pin[1]) > 1e-6 or abs(pin[2] - other[2] - drop) > 1e-6):
            faults += 1
            print(f"pin table: {name} does not move with the north edge")
    north_base = sorted(edges["north"], key=lambda name: base[name][1])
    north_late = sorted(edges["north"], key=lambda name: late[name][1])
    if north_base != north_late:
        faults += 1
        print("pin table: the north pins change their order")
    if faults:
        fail(f"{faults} pins break the outline rule")
    print(f"pin table: west and east pins identical in both outlines, north pins {drop:.3f} um lower in the late one")

    # Hold each grade of the base outline to the base's die and pins
    for path in arguments.same:
        size, pins = read_abstract(path)
        if size != (width, base_height):
            fail(f"{path} has a die of {size[0]} x {size[1]}, the base {width} x {base_height}")
        if set(pins) != set(base):
            fail(f"{path} and the base abstract have different pins")
        moved = [name for name, pin in pins.items() if pin != base[name]]
        for name in moved[:10]:
            print(f"pin table: {name} is at {pins[name]} in {path}, at {base[name]} in the base outline")
        if moved:
            fail(f"{len(moved)} pins of {path} differ from the base outline")
        print(f"pin table: {path} has the base outline's die and all {len(pins)} signal pins on the same layers and places")

    # Group the pins of each edge into buses in edge order
    along = {"west": lambda pin: -pin[2], "east": lambda pin: -pin[2], "north": lambda pin: pin[1], "south": lambda pin: pin[1]}
    rows = []
    for side in ("west", "east", "north", "south"):
        names = sorted(edges[side], key=lambda name: along[side](base[name]))
        groups = []
        for name in names:
            bus, index = bus_name(name)
            if groups and groups[-1][0] == bus and index is not None:
                groups[-1][1].append((index, name))
            else:
                groups.append((bus, [(index, name)]))
        for bus, members in groups:
            first, last = members[0][1], members[-1][1]
            label = f"``{bus}``" if members[0][0] is None else f"``{bus}[{members[0][0]}:{members[-1][0]}]``"
            if len(members) == 1 and members[0][0] is not None:
                label = f"``{first}``"
            layers = " ".join(sorted({base[name][0] for _, name in members}))
            if side in ("west", "east"):
                place = f"y {base[first][2]:.3f} to {base[last][2]:.3f}"
                moved = "same"
            else:
                place = f"x {base[first][1]:.3f} to {base[last][1]:.3f}, y {base[first][2]:.3f}"
                moved = f"y {late[first][2]:.3f}"
            if len(members) == 1:
                place = place.replace(f" to {base[last][2]:.3f}", "").replace(f" to {base[last][1]:.3f}", "")
            rows.append((side, label, len(members), layers, place, moved))

    lines = [BEGIN, "",
             f"Generated by ``scripts/pin_table.py`` from the top abstracts of both outlines ({len(base)} signal pins, "
             "pin centres in um).", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Edge", "     - Pins", "     - Count", "     - Layers", "     - Base", "     - Late change"]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    lines.extend(["", END])
    table = "\n".join(lines)

    if not arguments.update:
        print(table)
        return
    text = open(arguments.update).read()
    start, end = text.find(BEGIN), text.find(END)
    if start < 0 or end < start:
        fail(f"{arguments.update} has no marked pin table")
    with open(arguments.update, "w") as sink:
        sink.write(text[:start] + table + text[end + len(END):])
    print(f"pin table: {len(rows)} rows written into {arguments.update}")


if __name__ == "__main__":
    main()
