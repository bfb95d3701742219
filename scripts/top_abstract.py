#!/usr/bin/env python3
# Top abstract for chip integration

import argparse
import re
import sys


def fail(message):
    print(f"top abstract: FAIL, {message}")
    sys.exit(1)


def rect(box, scale):
    return "        RECT " + " ".join(f"{value / scale:.3f}" for value in box) + " ;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("shapes", help="abstract written from the layout's shapes")
    parser.add_argument("reserved", help="reserved M7 groups, x1 x2 y1 y2 in database units")
    parser.add_argument("straps", help="M9 supply straps, net x1 y1 x2 y2 in database units")
    parser.add_argument("output")
    arguments = parser.parse_args()

    # Read the inputs
    try:
        lines = open(arguments.shapes).read().splitlines()
        groups = sorted(tuple(int(value) for value in line.split()) for line in open(arguments.reserved) if line.strip())
        straps = {}
        for line in open(arguments.straps):
            if line.strip():
                net, *box = line.split()
                straps.setdefault(net, []).append(tuple(int(value) for value in box))
    except (OSError, ValueError) as error:
        fail(f"cannot read the inputs: {error}")
    text = "\n".join(lines)
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not units or not size:
        fail(f"{arguments.shapes} has no units or size")
    scale = int(units.group(1))
    width, height = (round(float(value) * scale) for value in size.groups())
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            fail(f"no M9 strap of {net} in {arguments.straps}")
    if not groups:
        fail(f"no reserved group in {arguments.reserved}")

    # Take the routing layers in use from the shapes' obstructions
    layers = []
    inside = False
    for line in lines:
        if line.strip() == "OBS":
            inside = True
        elif inside and line.strip() == "END":
            inside = False
        elif inside:
            match = re.match(r"\s*LAYER\s+(M\d+)\s*;", line)
            if match and match.group(1) not in layers:
                layers.append(match.group(1))
    if "M7" not in layers:
        fail(f"{arguments.shapes} has no M7 obstruction")

    # Block every layer over the die, M7 apart from the reserved groups
    # The supply pins lie under the M9 obstruction, as the slice's pins do under its own.
    obstruction = ["  OBS"]
    for layer in sorted(layers, key=lambda name: int(name[1:])):
        obstruction.append(f"      LAYER {layer} ;")
        if layer != "M7":
            obstruction.append(rect((0, 0, width, height), scale))
            continue
        start = 0
        for x1, x2, y1, y2 in groups:
            if y1 > 0 or y2 < height:
                fail(f"the reserved group at {x1 / scale:.3f} does not span the die")
            if x1 > start:
                obstruction.append(rect((start, 0, x1, height), scale))
            start = max(start, x2)
        if start < width:
            obstruction.append(rect((start, 0, width, height), scale))
    obstruction.append("  END")

    # Replace the supply pins' edge stubs with the M9 straps
    written = []
    skipping = None
    for line in lines:
        stripped = line.strip()
        if skipping == "OBS":
            if stripped == "END":
                skipping = None
            continue
        if skipping:
            if stripped == f"END {skipping}":
                skipping = None
            continue
        if stripped == "OBS":
            written.extend(obstruction)
            skipping = "OBS"
            continue
        match = re.match(r"PIN\s+(VDD|VSS)$", stripped)
        if match:
            net = match.group(1)
            written.extend([f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {'POWER' if net == 'VDD' else 'GROUND'} ;",
                            "    PORT", "      LAYER M9 ;"])
            written.extend(rect((box[0], box[1], box[2], box[3]), scale) for box in sorted(straps[net]))
            written.extend(["    END", f"  END {net}"])
            skipping = net
            continue
        written.append(line)
    with open(arguments.output, "w") as sink:
        sink.write("\n".join(written) + "\n")

    full = [net for net in ("VDD", "VSS") if all(box[1] <= 0 and box[3] >= height for box in straps[net])]
    print(f"top abstract: {len(straps['VDD'])} VDD and {len(straps['VSS'])} VSS pins on M9 straps, "
          f"{len(full)} of 2 nets with every strap over the full height")
    print(f"top abstract: {', '.join(name for name in layers if name != 'M7')} blocked over the die, "
          f"M7 open over {len(groups)} reserved groups")
    print(f"top abstract: wrote {arguments.output}")


if __name__ == "__main__":
    main()
