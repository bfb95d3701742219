#!/usr/bin/env python3
# Clock figures of the top's Liberty views

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_flat import lookup, numbers, parse_groups  # noqa: E402


def clock_figures(path):
    """{clock: {kind: ps}} of the clock pins at zero slew."""
    with open(path) as source:
        library = parse_groups(source.read())[3][0]
    templates = {}
    for child in library[3]:
        if child[0] == "lu_table_template":
            attributes = child[2]
            templates[child[1][0]] = ([attributes[key] for key in ("variable_1", "variable_2") if key in attributes],
                                      [numbers(attributes[key]) for key in ("index_1", "index_2") if key in attributes])
    operating = {"input_net_transition": 0.0, "related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                 "total_output_net_capacitance": 0.0}
    figures = {}
    cell = next(child for child in library[3] if child[0] == "cell")
    for pin in cell[3]:
        if pin[0] != "pin" or pin[2].get("clock") != "true":
            continue
        found = figures.setdefault(pin[1][0], {})
        for timing in pin[3]:
            kind = timing[2].get("timing_type")
            tables = [lookup(table, templates, operating) for table in timing[3] if "values" in table[2]]
            if kind == "max_clock_tree_path" and tables:
                found["latest"] = max(tables)
            elif kind == "min_clock_tree_path" and tables:
                found["earliest"] = min(tables)
            elif kind == "minimum_period" and tables:
                found["period"] = max(tables)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="+", help="OUTLINE=FOLDER of the top's views")
    arguments = parser.parse_args()

    print(f"{'outline':8} {'corner':8} {'clock':6} {'earliest':>9} {'latest':>9} {'spread':>8} {'min period':>11}")
    for entry in arguments.views:
        outline, folder = entry.split("=", 1)
        for corner in ("slow", "typical", "fast"):
            path = os.path.join(folder, f"cordoba_mqa_{corner}.lib")
            if not os.path.exists(path):
                print(f"view figures: FAIL, {path} is missing")
                return 1
            for clock, found in sorted(clock_figures(path).items()):
                if "latest" not in found or "earliest" not in found:
                    print(f"view figures: FAIL, {path} gives no clock tree path at {clock}")
                    return 1
                print(f"{outline:8} {corner:8} {clock:6} {found['earliest']:9.1f} {found['latest']:9.1f} "
                      f"{found['latest'] - found['earliest']:8.1f} {found.get('period', 0.0):11.1f}")
    print("view figures: insertion delay in ps from each clock port at zero slew, from the views' clock tree paths")
    return 0


if __name__ == "__main__":
    sys.exit(main())
