#!/usr/bin/env python3
"""Bump feed points of the top's grid, as the [power] sources of the sign-off configuration."""

import argparse

PITCH = 50.0
PAD = 16.0
STRAP_WIDTH = 1.6
STRAP_PITCH = 10.0
BUMPS = {"VDD": (10.0, 15.0), "VSS": (35.0, 40.0)}
STRAPS = {"VDD": 0.0, "VSS": 5.0}
ALONG = (-6.0, -2.0, 2.0, 6.0)


def positions(first, limit):
    values = []
    while first + PAD / 2 <= limit:
        values.append(first)
        first += PITCH
    return values


def feed_points(net, width, height):
    bump_x, bump_y = BUMPS[net]
    reach = PAD / 2 - STRAP_WIDTH / 2
    points = []
    for x in positions(bump_x, width):
        straps = [STRAPS[net] + STRAP_PITCH * k for k in range(int(width / STRAP_PITCH) + 1)]
        for strap in (s for s in straps if abs(s - x) <= reach):
            for y in positions(bump_y, height):
                points += [(strap, y + step) for step in ALONG]
    return points


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("width", type=float, help="die width in um")
parser.add_argument("height", type=float, help="die height in um")
parser.add_argument("outline", help="name of the outline, for the heading")
args = parser.parse_args()

print(f"# Bump feed points of the {args.outline} outline ({args.width:g} x {args.height:g} um),")
print("# written by flow/cordoba_mqa/bump_sources.py")
print("[power]")
for net in ("VDD", "VSS"):
    points = feed_points(net, args.width, args.height)
    print(f"sources.{net} = [")
    print(",\n".join(f'  ["M9", {x:.3f}, {y:.3f}]' for x, y in points))
    print("]")
