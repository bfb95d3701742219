# Spare island reach and ties

import argparse
import fnmatch
import re
import sys

import odb

REACH_UM = 30.0
BESIDE_UM = 10.0

LIGHT_MIX = sorted(["TIELOx1", "TIEHIx1", "INVx1", "INVx1", "BUFx2", "BUFx2", "NAND2x1", "NAND2x1", "NOR2x1", "NOR2x1",
                    "AND2x2", "OR2x2", "AOI21x1", "OAI21x1", "AO22x1", "XOR2x1", "SDFHx1"])
CONTROL_MIX = sorted(LIGHT_MIX + ["SDFHx1", "AND4x1", "NOR4xp75"])

# Registers that each control island must stand beside
CONTROL_REGISTERS = {
    "mqa_slice": {
        "throttle_config": ["u_throttle.g_session[*].limit_value*", "u_throttle.bucket_cycles*"],
        "throttle_reject": ["u_throttle.out_reject*", "u_throttle.out_crossed*"],
        "slot_outcome": ["event_accept*", "event_coalesce*", "event_reject_full*", "event_shed*"],
        "notice": ["u_notice.reject_held*", "u_notice.reject_turn*", "u_notice.notice_valid*"],
        "config_write": ["u_config.req_*"],
        "config_read": ["u_config.cfg_rdata*", "u_config.cfg_rvalid*"],
    },
    "cordoba_mqa": {
        "registers_write": ["u_registers.address*", "u_registers.write$*", "u_registers.cfg_*"],
        "registers_read": ["u_registers.response_data*"],
        "merger": ["u_merger.last_lane*", "u_merger.disp_credit*", "u_merger.g_lane[*].owed*"],
        "egress_credit": ["u_egress.credit_count*", "u_egress.returned*", "u_egress.link_up*"],
    },
}

failures = []


def report(item, ok, text):
    print(f"island reach: {'PASS' if ok else 'FAIL'} {item}: {text}", flush=True)
    if not ok:
        failures.append(item)


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", required=True)
args = parser.parse_args()

# Read the layout
db = odb.dbDatabase.create()
for lef in args.lef:
    odb.read_lef(db, lef)
if odb.read_def(db.getTech(), args.def_file) is None:
    print(f"island reach: FAIL: {args.def_file} could not be read")
    sys.exit(1)
block = db.getChip().getBlock()
design = block.getName()
dbu = block.getDbUnitsPerMicron()
if design not in CONTROL_REGISTERS:
    print(f"island reach: FAIL: no control islands known for {design}")
    sys.exit(1)
print(f"island reach: {design} from {args.def_file}", flush=True)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0


def plain(name):
    return name.replace("\\", "")


# Gather the islands by name and the level's other standard cells
spare_name = re.compile(r"^spare_(.+)_(tielo|tiehi|inv_\d|buf_\d|nand2_\d|nor2_\d|and2_\d|or2_\d|aoi21_\d|oai21_\d|"
                        r"ao22_\d|xor2_\d|flop_\d|and4_\d|nor4_\d)$")
islands = {}
standard = []
registers = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = plain(inst.getName())
    match = spare_name.match(name)
    if match:
        islands.setdefault(match.group(1), []).append(inst)
        continue
    if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or \
            master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    standard.append((name, centre(inst)))
    if master.getName().startswith(("SDF", "DFF")):
        registers.append((name, centre(inst)))
report("islands", len(islands) > 0, f"{len(islands)} islands, {sum(len(c) for c in islands.values())} cells, "
       f"{len(standard)} other standard cells")
if not islands:
    sys.exit(1)
centres = {}
for island, cells in islands.items():
    points = [centre(inst) for inst in cells]
    centres[island] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

# Each island holds its mix in LVT, every input tied to its own tie-low cell, every output open
bad_mix = []
bad_ties = []
for island, cells in sorted(islands.items()):
    kinds = sorted(re.sub(r"_ASAP7_75t_L$", "", inst.getMaster().getName()) for inst in cells)
    lvt = all(inst.getMaster().getName().endswith("_ASAP7_75t_L") for inst in cells)
    wanted = CONTROL_MIX if island in CONTROL_REGISTERS[design] else LIGHT_MIX
    if kinds != wanted or not lvt:
        bad_mix.append(island)
    tie = block.findInst(f"spare_{island}_tielo")
    tie_net = tie.findITerm("L").getNet() if tie is not None else None
    for inst in cells:
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if iterm.isInputSignal():
                if tie_net is None or net is None or net.getId() != tie_net.getId():
                    bad_ties.append(f"{plain(inst.getName())}/{iterm.getMTerm().getName()}")
            elif iterm.isOutputSignal() and inst.getMaster().getName() != "TIELOx1_ASAP7_75t_L" and net is not None:
                bad_ties.append(f"{plain(inst.getName())}/{iterm.getMTerm().getName()} drives {plain(net.getName())}")
    if tie_net is not None:
        foreign = [plain(i.getInst().getName()) for i in tie_net.getITerms()
                   if i.getInst().getId() not in {c.getId() for c in cells}]
        bad_ties.extend(f"{name} on spare_{island}'s tie net" for name in foreign)
report("mix", not bad_mix, f"{len(islands) - len(bad_mix)} of {len(islands)} islands hold their mix in LVT"
       + (f"; not: {' '.join(bad_mix[:8])}" if bad_mix else ""))
report("ties", not bad_ties, "every spare input on its island's tie-low net and every output open"
       if not bad_ties else f"{len(bad_ties)} pins wrong, first {' '.join(bad_ties[:6])}")

# Every standard cell has an island within reach along the rows and columns
reach = REACH_UM * dbu
far = []
farthest = 0.0
spare_points = [centre(inst) for cells in islands.values() for inst in cells]
for name, (x, y) in standard:
    distance = min(abs(x - sx) + abs(y - sy) for sx, sy in spare_points)
    farthest = max(farthest, distance)
    if distance > reach:
        far.append(name)
report("reach", not far, f"farthest cell {farthest / dbu:.2f} um from an island, limit {REACH_UM:g} um"
       + (f"; {len(far)} cells out of reach, first {' '.join(far[:5])}" if far else ""))

# Each control island stands beside the registers that it serves
for group, patterns in CONTROL_REGISTERS[design].items():
    members = [point for name, point in registers
               if any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)]
    if group not in centres:
        report(f"control {group}", False, "island missing")
        continue
    if not members:
        report(f"control {group}", False, f"no registers match {patterns}")
        continue
    cx, cy = centres[group]
    nearest = min(abs(x - cx) + abs(y - cy) for x, y in members)
    report(f"control {group}", nearest <= BESIDE_UM * dbu,
           f"{nearest / dbu:.2f} um from the nearest of {len(members)} registers, limit {BESIDE_UM:g} um")

if failures:
    print(f"island reach: FAIL: {', '.join(failures)}")
    sys.exit(1)
print("island reach: PASS")
