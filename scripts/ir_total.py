#!/usr/bin/env python3
# Static IR drop across both levels

import argparse
import csv
import json
import os
import re
import sys

LIMIT_PCT = 3.0
TOP_LIMIT_PCT = 2.0


def fail(message):
    print(f"IR total: {message}")
    print("IR TOTAL FAIL")
    sys.exit(1)


def read_drops(path):
    """Return the drop of each supply net in percent, from the ir check's items, else its figure for every net."""
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path} holds no ir check")
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
        if not match:
            fail(f"unparsed item {item.get('name')} in {path}: {item.get('text')!r}")
        drops[item["name"][5:]] = float(match.group(1))
    figure = check.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)):
        fail(f"{path} has no figure ir_drop_pct")
    if not drops:
        print(f"IR total: {path} gives no drop for each net, so its worst, {figure:.3f}%, stands for every net")
    elif abs(max(drops.values()) - figure) > 1e-3:
        fail(f"the nets of {path} disagree with its figure ir_drop_pct ({max(drops.values())} against {figure})")
    return drops, figure


def read_grid(folder, nets, block_prefix):
    """Return the worst drop of each net in percent over the top's own nodes, leaving out the hardened blocks."""
    volts = {}
    for net in nets:
        log = os.path.join(folder, f"{net}.log")
        try:
            text = open(log).read()
        except OSError as error:
            fail(f"cannot read {log}: {error}")
        match = re.search(r"^Supply voltage\s*:\s*([0-9.eE+-]+) V", text, re.M)
        if not match:
            fail(f"{log} gives no supply voltage")
        volts[net] = float(match.group(1))
    supply = max(volts.values())
    if supply <= 0:
        fail(f"no net in {folder} has a supply voltage above 0")
    drops = {}
    for net in nets:
        path = os.path.join(folder, f"{net}.voltage.csv")
        worst = None
        blocks = None
        try:
            rows = csv.DictReader(open(path))
            for row in rows:
                drop = abs(volts[net] - float(row["Voltage"]))
                name = row["Instance"].replace("\\", "")
                if name.startswith(block_prefix):
                    if blocks is None or drop > blocks[0]:
                        blocks = (drop, name)
                elif worst is None or drop > worst[0]:
                    worst = (drop, name, row["X location"], row["Y location"])
        except (OSError, KeyError, ValueError) as error:
            fail(f"cannot read {path}: {error}")
        if worst is None:
            fail(f"{path} holds no node outside the blocks")
        drops[net] = 100 * worst[0] / supply
        print(f"IR total: {net} of the top's own grid drops {drops[net]:.3f}% at {worst[1]} ({worst[2]}, {worst[3]})")
        if blocks is not None:
            print(f"IR total: {net} at the single node of {blocks[1]}, left out: {100 * blocks[0] / supply:.3f}%")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Add the static IR drop of the slice and the top")
    parser.add_argument("--slice", default="build/signoff/mqa_slice_base/report.json")
    parser.add_argument("--top", default="build/signoff/cordoba_mqa_base/report.json")
    parser.add_argument("--top-grid", help="the top run's ir folder; its own nodes then give the top's drop")
    parser.add_argument("--blocks", default="u_slice", help="name prefix of the hardened blocks' nodes")
    arguments = parser.parse_args()

    # Read both levels
    levels = {}
    for name, path in (("slice", arguments.slice), ("top", arguments.top)):
        print(f"IR total: reading the {name}'s drop from {path}")
        levels[name] = read_drops(path)
    nets = sorted(set(levels["slice"][0]) | set(levels["top"][0])) or ["every net"]

    # Take the top's drop from its own nodes, since the sign-off run puts each block's current on one node
    passed = True
    if arguments.top_grid:
        if nets == ["every net"]:
            fail("the top's report names no net, so its grid files cannot be read")
        grid = read_grid(arguments.top_grid, nets, arguments.blocks)
        for net in nets:
            if grid[net] > TOP_LIMIT_PCT:
                print(f"IR total: {net} of the top's own grid is over its share of {TOP_LIMIT_PCT}%")
                passed = False
        levels["top"] = (grid, max(grid.values()))

    # Add the drops of each net
    print(f"{'net':<12}{'slice %':>10}{'top %':>10}{'total %':>10}")
    for net in nets:
        slice_drop = levels["slice"][0].get(net, levels["slice"][1])
        top_drop = levels["top"][0].get(net, levels["top"][1])
        total = slice_drop + top_drop
        passed &= total <= LIMIT_PCT
        print(f"{net:<12}{slice_drop:>10.3f}{top_drop:>10.3f}{total:>10.3f}  {'PASS' if total <= LIMIT_PCT else 'FAIL'}")
    print(f"IR total: limit {LIMIT_PCT}% per net")
    print("IR TOTAL PASS" if passed else "IR TOTAL FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
