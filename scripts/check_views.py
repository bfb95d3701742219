#!/usr/bin/env python3
# Hand-off views of one level

import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_flat import read_view  # noqa: E402

faults = []


def report(message):
    print(f"views {arguments.cell}: {message}")


def fault(message):
    faults.append(message)
    report(f"FAIL, {message}")


def cell_shapes(layout, cell):
    """Distinct shapes of a cell and of every cell below it, and the number of shapes held twice or more."""
    distinct = set()
    repeated = 0
    for index in [cell.cell_index()] + list(cell.called_cells()):
        below = layout.cell(index)
        for instance in below.each_inst():
            distinct.add((below.name, "instance", layout.cell(instance.cell_index).name, str(instance.trans)))
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            for shape in below.shapes(layer).each():
                key = (below.name, info.layer, info.datatype, str(shape))
                if key in distinct:
                    repeated += 1
                distinct.add(key)
    return distinct, repeated


def check_gds(path, blocks, memories):
    """The block cells hold their own layouts, and the memories are named empty cells."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.cell]:
        fault(f"{path} has the top cells {tops}, not {arguments.cell}")
        return
    top = layout.cell(arguments.cell)
    placed = Counter(layout.cell(instance.cell_index).name for instance in top.each_inst())
    for name, (count, own_path) in blocks.items():
        if placed[name] != count:
            fault(f"{path} places {placed[name]} copies of {name}, not {count}")
            continue
        own = db.Layout()
        own.read(own_path)
        merged, repeated = cell_shapes(layout, layout.cell(name))
        original, _ = cell_shapes(own, own.cell(name))
        if merged != original or not merged:
            fault(f"{name} in {path} differs from {own_path} ({len(merged ^ original)} shapes or instances on one side only)")
            continue
        report(f"GDS holds {count} copies of {name}, each with the {len(merged)} distinct shapes and instances of {own_path}")
        if repeated:
            report(f"GDS holds {repeated} shapes of {name}'s kit cells twice, where the merge laid the block's copy of a "
                   f"cell onto the top's")
    for name in memories:
        cell = layout.cell(name)
        if cell is None:
            fault(f"{path} has no cell {name}")
            continue
        shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
        uses = sum(1 for _ in cell.each_parent_inst())
        state = "empty, to be filled by name from the memory's own layout" if shapes == 0 else f"{shapes} shapes"
        report(f"GDS cell {name}: {state}, placed {uses} times in its parent")
    report(f"GDS {path}: {len(list(layout.each_cell()))} cells")


def check_corners(directory):
    """The fast view's clock-to-output lies well below the slow view's."""
    operating = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                 "input_net_transition": 0.0, "total_output_net_capacitance": 0.0}
    views = {}
    for corner in ("slow", "typical", "fast"):
        path = os.path.join(directory, f"{arguments.cell}_{corner}.lib")
        if not os.path.exists(path):
            if corner != "typical":
                fault(f"{path} is missing")
            continue
        views[corner] = {key[0]: value for key, value in read_view(path, operating).items()
                         if key[1] == "clock_to_output_max" and key[2] == "clk"}
    if "slow" not in views or "fast" not in views:
        return
    ports = sorted(set(views["slow"]) & set(views["fast"]))
    if not ports:
        fault("the slow and fast views share no clock-to-output arc of clk")
        return
    for corner, arcs in views.items():
        worst = max(ports, key=lambda port: arcs[port])
        report(f"{corner} view, clock to output: {min(arcs[port] for port in ports):.1f} to "
               f"{arcs[worst]:.1f} ps ({worst}), over {len(ports)} outputs")
    ratio = max(views["fast"][port] / views["slow"][port] for port in ports)
    report(f"fast over slow clock-to-output: {ratio:.2f} at most")
    if ratio > arguments.fast_ratio:
        fault(f"a fast clock-to-output is {ratio:.2f} of the slow one, over {arguments.fast_ratio}")


def check_rules(path):
    """One model in the extraction rules, so one SPEF serves every corner."""
    with open(path) as source:
        models = sum(1 for line in source if line.startswith("DensityModel"))
    if models != 1:
        fault(f"{path} holds {models} extraction models, so each corner needs a SPEF of its own")
    else:
        report(f"extraction rules hold one model, so the SPEF serves every corner ({path})")


parser = argparse.ArgumentParser()
parser.add_argument("--cell", required=True)
parser.add_argument("--dir", required=True, help="views folder")
parser.add_argument("--files", nargs="+", default=[], help="files the folder must hold")
parser.add_argument("--gds", help="merged layout")
parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("CELL", "COPIES", "GDS"),
                    help="hardened block placed in the layout, with its own GDS")
parser.add_argument("--memory", action="append", default=[], help="memory cell without a layout in the kit")
parser.add_argument("--rules", help="extraction rules of the SPEF")
parser.add_argument("--fast-ratio", type=float, default=0.8)
arguments = parser.parse_args()

for name in arguments.files:
    path = os.path.join(arguments.dir, name)
    if not os.path.exists(path) or os.path.getsize(path) == 0:
        fault(f"{path} is missing or empty")
check_corners(arguments.dir)
if arguments.rules:
    check_rules(arguments.rules)
if arguments.gds:
    check_gds(arguments.gds, {name: (int(count), path) for name, count, path in arguments.block}, arguments.memory)
report(f"{len(faults)} faults" if faults else "PASS")
sys.exit(1 if faults else 0)
