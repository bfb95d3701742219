#!/usr/bin/env python3
# Static IR drop across both levels

import argparse
import json
import re
import sys

LIMIT_PCT = 3.0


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


def main():
    parser = argparse.ArgumentParser(description="Add the static IR drop of the slice and the top")
    parser.add_argument("--slice", default="build/signoff/mqa_slice_base/report.json")
    parser.add_argument("--top", default="build/signoff/cordoba_mqa_base/report.json")
    arguments = parser.parse_args()

    # Read both levels
    levels = {}
    for name, path in (("slice", arguments.slice), ("top", arguments.top)):
        print(f"IR total: reading the {name}'s drop from {path}")
        levels[name] = read_drops(path)
    nets = sorted(set(levels["slice"][0]) | set(levels["top"][0])) or ["every net"]

    # Add the drops of each net
    passed = True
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
