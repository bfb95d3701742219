# Spare island plan of one level

import argparse
import math
import sys

import odb

REACH_UM = 30.0

# Island mixes, in packing order from the tie-low cell out
LIGHT_MIX = [
    ("tielo", "TIELOx1"), ("tiehi", "TIEHIx1"),
    ("inv_1", "INVx1"), ("inv_2", "INVx1"), ("buf_1", "BUFx2"), ("buf_2", "BUFx2"),
    ("nand2_1", "NAND2x1"), ("nand2_2", "NAND2x1"), ("nor2_1", "NOR2x1"), ("nor2_2", "NOR2x1"),
    ("and2_1", "AND2x2"), ("or2_1", "OR2x2"), ("aoi21_1", "AOI21x1"), ("oai21_1", "OAI21x1"),
    ("ao22_1", "AO22x1"), ("xor2_1", "XOR2x1"), ("flop_1", "SDFHx1"),
]
CONTROL_MIX = LIGHT_MIX + [("flop_2", "SDFHx1"), ("and4_1", "AND4x1"), ("nor4_1", "NOR4xp75")]
SPARE_VT = "_ASAP7_75t_L"

# Control islands: the registers that each one sits beside
CONTROL_GROUPS = {
    "mqa_slice": [
        ("throttle_config", ["u_throttle.g_session[*].limit_value*", "u_throttle.bucket_cycles*"]),
        ("throttle_reject", ["u_throttle.out_reject*", "u_throttle.out_crossed*"]),
        ("slot_outcome", ["event_accept*", "event_coalesce*", "event_reject_full*", "event_shed*"]),
        ("notice", ["u_notice.reject_held*", "u_notice.reject_turn*", "u_notice.notice_valid*"]),
        ("config_write", ["u_config.req_*"]),
        ("config_read", ["u_config.cfg_rdata*", "u_config.cfg_rvalid*"]),
    ],
    "cordoba_mqa": [
        ("registers_write", ["u_registers.address*", "u_registers.write$*", "u_registers.cfg_*"]),
        ("registers_read", ["u_registers.response_data*"]),
        ("merger", ["u_merger.last_lane*", "u_merger.disp_credit*", "u_merger.g_lane[*].owed*"]),
        ("egress_credit", ["u_egress.credit_count*", "u_egress.returned*", "u_egress.link_up*"]),
    ],
}


def say(text):
    print(f"spare plan: {text}", flush=True)


def fail(text):
    print(f"spare plan: FAIL: {text}", flush=True)
    sys.exit(1)


def matches(name, pattern):
    # Glob with literal brackets, as instance names carry bus indices
    import fnmatch
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("table")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--halo", type=float, required=True)
parser.add_argument("--pitch", type=float, default=26.0)
parser.add_argument("--bound-pct", type=float)
parser.add_argument("--moves", help="island moves of this layout: lines of island, dx and dy in um, and a reason")
args = parser.parse_args()

# Read the routed level
db = odb.dbDatabase.create()
for lef in args.lef:
    odb.read_lef(db, lef)
if odb.read_def(db.getTech(), args.def_file) is None:
    fail(f"{args.def_file} could not be read")
block = db.getChip().getBlock()
design = block.getName()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
if design not in CONTROL_GROUPS:
    fail(f"no control groups for {design}")
say(f"{design} from {args.def_file}, core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um")

# Sort cells into kinds
def is_filler(master):
    return master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP"))

standard = []
blocked = []
used_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not is_filler(master):
        used_area += master.getWidth() * master.getHeight()
    if master.isBlock():
        box = inst.getBBox()
        halo = int(round(args.halo * dbu))
        blocked.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
        continue
    if is_filler(master) or master.getType() == "CORE_WELLTAP":
        continue
    box = inst.getBBox()
    standard.append((inst.getName(), (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
core_area = core.dx() * core.dy()
utilization = 100.0 * used_area / core_area
say(f"{len(standard)} standard cells, {len(blocked)} macros, utilization {utilization:.3f}%")

# Free sites of each row: rows minus every placed cell that is not filler
rows = []
for row in block.getRows():
    box = row.getBBox()
    site = row.getSite()
    rows.append({"y": box.yMin(), "x0": box.xMin(), "x1": box.xMax(), "height": site.getHeight(),
                 "step": site.getWidth(), "orient": row.getOrient(), "taken": []})
rows.sort(key=lambda row: (row["y"], row["x0"]))
row_index = {}
for index, row in enumerate(rows):
    row_index.setdefault(row["y"], []).append(index)
for inst in block.getInsts():
    master = inst.getMaster()
    if is_filler(master) or master.isBlock():
        continue
    box = inst.getBBox()
    for y in range(box.yMin(), box.yMax(), rows[0]["height"]):
        for index in row_index.get(y, []):
            rows[index]["taken"].append((box.xMin(), box.xMax()))


def free_runs(row, x_low, x_high):
    runs = []
    start = max(row["x0"], x_low)
    x_high = min(row["x1"], x_high)
    if start >= x_high:
        return runs
    for low, high in sorted(row["taken"]):
        if high <= start:
            continue
        if low >= x_high:
            break
        if low > start:
            runs.append([start, min(low, x_high)])
        start = max(start, high)
    if start < x_high:
        runs.append([start, x_high])
    return runs


def snap_up(row, x):
    return row["x0"] + math.ceil((x - row["x0"]) / row["step"]) * row["step"]


# Master sizes of the mixes
def is_register(master):
    return master.getName().startswith(("SDF", "DFF"))


def master_of(kind):
    master = db.findMaster(kind + SPARE_VT)
    if master is None:
        fail(f"no master {kind + SPARE_VT}")
    return master


window_x = int(5.0 * dbu)
window_rows = 2


def try_pack(cx, cy, mix):
    """Pack the mix into free sites of the rows around (cx, cy), nearest first, or return None."""
    near_rows = sorted(range(len(rows)), key=lambda i: (abs(rows[i]["y"] + rows[i]["height"] // 2 - cy), i))
    near_rows = [i for i in near_rows[:2 * window_rows + 2]
                 if abs(rows[i]["y"] + rows[i]["height"] // 2 - cy) <= window_rows * rows[i]["height"]]
    runs = []
    for index in near_rows:
        for low, high in free_runs(rows[index], cx - window_x, cx + window_x):
            runs.append([index, snap_up(rows[index], low), high])
    runs.sort(key=lambda run: (abs(rows[run[0]]["y"] - cy) // rows[0]["height"], abs((run[1] + run[2]) // 2 - cx)))
    placed = []
    for function, kind in mix:
        width = master_of(kind).getWidth()
        for run in runs:
            if run[2] - run[1] >= width:
                row = rows[run[0]]
                placed.append((function, kind, run[1], row["y"], row["orient"], run[0]))
                run[1] += width
                break
        else:
            return None
    return placed


def find_place(cx, cy, mix, radius_um):
    """Search outward from (cx, cy) for the nearest point where the mix fits."""
    step = int(1.0 * dbu)
    radius = int(radius_um * dbu)
    for distance in range(0, radius + 1, step):
        candidates = []
        for dx in range(-distance, distance + 1, step):
            dy = distance - abs(dx)
            candidates.append((cx + dx, cy + dy))
            if dy:
                candidates.append((cx + dx, cy - dy))
        for x, y in candidates:
            if not (core.xMin() <= x <= core.xMax() and core.yMin() <= y <= core.yMax()):
                continue
            if any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in blocked):
                continue
            placed = try_pack(x, y, mix)
            if placed is not None:
                return x, y, placed
    return None


def commit(placed):
    for function, kind, x, y, orient, index in placed:
        rows[index]["taken"].append((x, x + master_of(kind).getWidth()))


# Moves of single islands, which keep a start path's timing within its bound where the router disturbs it
moves = {}
if args.moves:
    for line in open(args.moves):
        fields = line.split("#")[0].split()
        if fields:
            if len(fields) != 3:
                fail(f"a move needs an island, dx and dy: {line.strip()}")
            moves[fields[0]] = (int(round(float(fields[1]) * dbu)), int(round(float(fields[2]) * dbu)))
    say(f"{len(moves)} island moves from {args.moves}")


def moved(name, x, y):
    dx, dy = moves.pop(name, (0, 0)) if name in moves else (0, 0)
    if dx or dy:
        say(f"island {name} moved by ({dx / dbu:+.2f}, {dy / dbu:+.2f}) um")
    return x + dx, y + dy


islands = []

# Control islands beside their registers
for group, patterns in CONTROL_GROUPS[design]:
    members = []
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        if any(matches(name, pattern) for pattern in patterns) and is_register(inst.getMaster()):
            box = inst.getBBox()
            members.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    if not members:
        fail(f"no registers found for control island {group}: {patterns}")
    mean_x = sum(x for x, y in members) / len(members)
    mean_y = sum(y for x, y in members) / len(members)
    anchor = min(members, key=lambda p: abs(p[0] - mean_x) + abs(p[1] - mean_y))
    found = find_place(*moved(group, anchor[0], anchor[1]), CONTROL_MIX, 12.0)
    if found is None:
        fail(f"no free place within 12 um of the {group} registers")
    x, y, placed = found
    commit(placed)
    islands.append({"name": group, "kind": "control", "x": x, "y": y, "cells": placed, "registers": len(members)})
    say(f"control island {group}: {len(members)} registers, anchor ({anchor[0] / dbu:.2f}, {anchor[1] / dbu:.2f}), "
        f"place ({x / dbu:.2f}, {y / dbu:.2f})")

# Light islands on a diagonal grid, whose cells each cover a diamond of the pitch's radius
pitch = int(args.pitch * dbu)
nodes = []
row_number = 0
y = core.yMin() + pitch // 2
while y < core.yMax() + pitch:
    offset = (row_number % 2) * pitch
    x = core.xMin() + pitch // 2 - 2 * pitch + offset
    column = 0
    while x < core.xMax() + pitch:
        nodes.append((row_number, column, x, y))
        x += 2 * pitch
        column += 1
    y += pitch
    row_number += 1


def distance(cell, point):
    return abs(cell[1] - point[0]) + abs(cell[2] - point[1])


reach = int(REACH_UM * dbu)
centres = [(island["x"], island["y"]) for island in islands]
uncovered = [cell for cell in standard if all(distance(cell, c) > reach for c in centres)]

# Keep the grid nodes that are nearest to some uncovered cell, then move each to free sites
owners = {}
for cell in uncovered:
    best = min(range(len(nodes)), key=lambda i: distance(cell, nodes[i][2:]))
    owners.setdefault(best, []).append(cell)
for index in sorted(owners):
    row_number, column, x, y = nodes[index]
    cells = owners[index]
    # Pull a node that lies off the rows or over a macro towards the centre of the cells that it serves
    on_rows = any(row["x0"] <= x <= row["x1"] and row["y"] <= y <= row["y"] + row["height"] for row in rows) and \
        not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in blocked)
    if not on_rows:
        x = sum(c[1] for c in cells) // len(cells)
        y = sum(c[2] for c in cells) // len(cells)
    found = find_place(*moved(f"r{row_number}c{column}", x, y), LIGHT_MIX, 20.0)
    if found is None:
        fail(f"no free place within 20 um of grid node r{row_number}c{column} at ({x / dbu:.2f}, {y / dbu:.2f}), serving {len(cells)} cells")
    px, py, placed = found
    commit(placed)
    islands.append({"name": f"r{row_number}c{column}", "kind": "light", "x": px, "y": py, "cells": placed})

# Add islands where the moves left cells out of reach, at the farthest such cell first
extra = 0
while True:
    centres = [(island["x"], island["y"]) for island in islands]
    left = [cell for cell in standard if all(distance(cell, c) > reach for c in centres)]
    if not left:
        break
    extra += 1
    if extra > 20:
        fail(f"{len(left)} cells still out of reach after 20 added islands")
    mean_x = sum(c[1] for c in left) // len(left)
    mean_y = sum(c[2] for c in left) // len(left)
    target = min(left, key=lambda c: abs(c[1] - mean_x) + abs(c[2] - mean_y))
    found = find_place(target[1], target[2], LIGHT_MIX, 10.0)
    if found is None:
        fail(f"no free place within 10 um of {target[0]}")
    px, py, placed = found
    commit(placed)
    islands.append({"name": f"x{extra}", "kind": "light", "x": px, "y": py, "cells": placed})

# Drop light islands whose every cell has another island within reach, fewest served first
while True:
    centres = [(island["x"], island["y"]) for island in islands]
    served = {}
    for cell in standard:
        near = [i for i, c in enumerate(centres) if distance(cell, c) <= reach]
        if len(near) == 1:
            served[near[0]] = served.get(near[0], 0) + 1
    spare_ones = [i for i, island in enumerate(islands) if island["kind"] == "light" and i not in served]
    if not spare_ones:
        break
    dropped = islands.pop(spare_ones[0])
    for function, kind, x, y, orient, index in dropped["cells"]:
        rows[index]["taken"].remove((x, x + master_of(kind).getWidth()))
    say(f"light island {dropped['name']} serves no cell alone and is left out")

if moves:
    fail(f"moves name islands that the plan does not have: {' '.join(moves)}")

# Figures against the bound
added_area = sum(master_of(kind).getWidth() * master_of(kind).getHeight()
                 for island in islands for function, kind, *rest in island["cells"])
after = 100.0 * (used_area + added_area) / core_area
light = sum(1 for island in islands if island["kind"] == "light")
control = len(islands) - light
cells = sum(len(island["cells"]) for island in islands)
worst = max(min(distance(cell, (island["x"], island["y"])) for island in islands) for cell in standard)
say(f"{light} light and {control} control islands, {cells} cells, {added_area / dbu / dbu:.2f} um2")
say(f"utilization {utilization:.3f}% -> {after:.3f}%, farthest cell {worst / dbu:.2f} um from an island")
if args.bound_pct is not None:
    headroom = args.bound_pct / 100.0 * core_area - used_area
    say(f"{headroom / dbu / dbu:.2f} um2 free under the bound of {args.bound_pct}%")
    if after > args.bound_pct:
        fail(f"utilization {after:.3f}% is over {args.bound_pct}%")

# Write the table: one line a cell
with open(args.table, "w") as table:
    table.write("# island kind x_um y_um cell master x_dbu y_dbu orient\n")
    for island in sorted(islands, key=lambda i: (i["kind"], i["name"])):
        for function, kind, x, y, orient, index in island["cells"]:
            table.write(f"{island['name']} {island['kind']} {island['x'] / dbu:.3f} {island['y'] / dbu:.3f} "
                        f"spare_{island['name']}_{function} {kind + SPARE_VT} {x} {y} {orient}\n")
say(f"wrote {args.table}")
