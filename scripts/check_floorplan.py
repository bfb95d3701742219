# Floorplan and scan check of a placed layout

import fnmatch
import os
import subprocess
import sys

import odb

CHANNEL_MAX_UM = 12.0
SLICE_UTILIZATION_PCT = {"base": (51.8, 52.2), "1ghz": (51.8, 52.2), "late": (52.0, 56.0)}
TREE_GROWTH_PCT = (1.0, 3.0)
TOP_ASPECT = (1.5, 0.005)
LATE_HEIGHT_SHARE = (0.94, 0.0005)
M7_RESERVED_SHARE = 1.0 / 3.0
LEVELS = {
    "cordoba_mqa": {
        "chains": 20,
        "top_layer": "M7",
        "supply_layers": ("M8", "M9"),
        "macros": {"mqa_slice": 4, "fakeram7_256x256": 2},
        "edges": {
            "west": ["entry*", "notice*"],
            "east": ["egress*", "credit_return", "replay*"],
            "north": ["ahb_*", "scan_*", "clk", "rst_n", "hclk", "hresetn"],
            "south": [],
        },
    },
    "mqa_slice": {
        "chains": 4,
        "top_layer": "M6",
        "supply_layers": (),
        "macros": {"fakeram_256x128": 4, "fakeregfile_128x64": 4},
        "edges": {"west": [], "east": [], "north": [], "south": ["*"]},
    },
}
SECTIONS = ["settings", "outline", "utilization", "macros", "orientation", "channels", "pin sides",
            "pin band", "scan chains", "routing layers", "M7 share"]

results = {}


def finish(code, text=None):
    if text:
        print(text)
    sys.stdout.flush()
    os._exit(code)


def report(section, passed, text):
    results[section] = passed
    print(f"check_floorplan: {section}: {'PASS' if passed else 'FAIL'}: {text}", flush=True)


def flow_settings(config, overrides):
    names = ["DESIGN_NAME", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
             "DIE_AREA", "MQA_PIN_BAND", "MQA_M7_PERIOD_TRACKS", "MQA_M7_RESERVED_TRACKS", "MQA_M7_ADJUSTMENT",
             "FASTROUTE_TCL", "FLOW_VARIANT"]
    command = ["make", "--no-print-directory", "-f", os.path.join(os.environ["FLOW_HOME"], "Makefile"),
               f"DESIGN_CONFIG={os.path.abspath(config)}", *overrides, *[f"print-{name}" for name in names]]
    output = subprocess.run(command, check=True, capture_output=True, text=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition(":")
        if name in names:
            settings[name] = value.strip()
    return settings


def um(value):
    return value / dbu


def edge_of(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


def signal_pins():
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        yield term, boxes


if len(sys.argv) < 3:
    finish(2, "usage: openroad -python scripts/check_floorplan.py LAYOUT.def CONFIG.mk [VARIABLE=value ...]")
layout, config, overrides = sys.argv[1], sys.argv[2], sys.argv[3:]
print(f"check_floorplan: {layout} against {config}", flush=True)

# Read the flow settings and the layout
settings = flow_settings(config, overrides)
level = LEVELS.get(settings.get("DESIGN_NAME"))
if level is None:
    finish(1, f"check_floorplan: FAIL: no targets for design {settings.get('DESIGN_NAME')}")
db = odb.dbDatabase.create()
for lef in [settings["TECH_LEF"], settings["SC_LEF"], *settings["ADDITIONAL_LEFS"].split()]:
    if not os.path.exists(lef):
        finish(1, f"check_floorplan: FAIL: LEF {lef} not found")
    odb.read_lef(db, lef)
if not os.path.exists(layout) or odb.read_def(db.getTech(), layout) is None:
    finish(1, f"check_floorplan: FAIL: layout {layout} could not be read")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
is_top = settings["DESIGN_NAME"] == "cordoba_mqa"
print(f"check_floorplan: die {um(die.dx()):.3f} x {um(die.dy()):.3f} um, core {um(core.dx()):.3f} x {um(core.dy()):.3f} um",
      flush=True)

# Flow layers and outline
layer_ok = settings["MAX_ROUTING_LAYER"] == level["top_layer"] and settings["MIN_ROUTING_LAYER"] in ("M1", "M2")
die_ok = [float(v) for v in settings["DIE_AREA"].split()] == [0, 0, um(die.xMax()), um(die.yMax())]
report("settings", layer_ok and die_ok,
       f"routing {settings['MIN_ROUTING_LAYER']}-{settings['MAX_ROUTING_LAYER']} (wanted up to {level['top_layer']}), "
       f"die {settings['DIE_AREA']} {'matches' if die_ok else 'differs from'} the layout")

# Outline of the top: 1.5:1 in the base outline and its 1 GHz grade, and 94% of the base height in the late one
variant = settings.get("FLOW_VARIANT", "base")
if is_top and variant in ("base", "1ghz"):
    aspect = die.dx() / die.dy()
    wanted, tolerance = TOP_ASPECT
    report("outline", abs(aspect - wanted) <= tolerance,
           f"{um(die.dx()):.3f} x {um(die.dy()):.3f} um, aspect {aspect:.4f}, wanted {wanted} within {tolerance}")
elif is_top:
    base = flow_settings(os.path.join(os.path.dirname(config), "config.mk"), overrides)
    base_height = float(base["DIE_AREA"].split()[3])
    share = um(die.dy()) / base_height
    wanted, tolerance = LATE_HEIGHT_SHARE
    base_width = float(base["DIE_AREA"].split()[2])
    report("outline", abs(share - wanted) <= tolerance and abs(um(die.dx()) - base_width) < 1e-6,
           f"{um(die.dx()):.3f} x {um(die.dy()):.3f} um, {100 * share:.2f}% of the base height of {base_height:g} um "
           f"and {'the' if abs(um(die.dx()) - base_width) < 1e-6 else 'not the'} base width, wanted "
           f"{100 * wanted:g}% within {100 * tolerance:g}%")
else:
    report("outline", True, f"{um(die.dx()):.3f} x {um(die.dy()):.3f} um; a slice's outline follows its utilization")

# Cells, taps and macros over the core
instances = list(block.getInsts())
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in instances
           if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
utilization = 100.0 * used / (core.dx() * core.dy())
if is_top:
    report("utilization", True, f"{utilization:.1f}% of the core; the 52 to 56% target is held at the slice level")
else:
    # Before the clock tree, the window is taken back by the area that the tree and hold repair will add
    if variant not in SLICE_UTILIZATION_PCT:
        finish(1, f"check_floorplan: FAIL: no utilization target for outline {variant}")
    low, high = SLICE_UTILIZATION_PCT[variant]
    clock_net = block.findBTerm("clk").getNet()
    untreed = clock_net is not None and len(clock_net.getITerms()) > 64
    stage = "the final layout"
    if untreed:
        low = round(low / (1 + TREE_GROWTH_PCT[1] / 100), 2)
        high = round(high / (1 + TREE_GROWTH_PCT[0] / 100), 2)
        stage = f"a layout without its clock tree ({TREE_GROWTH_PCT[0]:g} to {TREE_GROWTH_PCT[1]:g}% growth to come)"
    report("utilization", low <= utilization <= high,
           f"{utilization:.1f}% of the core, wanted {low} to {high}% for {stage}")

# Count macros by master
counts = {}
for inst in instances:
    if inst.getMaster().isBlock():
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
total = sum(counts.values())
report("macros", counts == level["macros"],
       f"{counts}, wanted {level['macros']}" + ("; with 8 in each slice, 34 in all" if is_top else ""))

slices = sorted((inst for inst in instances if inst.getMaster().getName() == "mqa_slice"),
                key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
rings = [inst for inst in instances if inst.getMaster().getName() == "fakeram7_256x256"]

# Macro orientation
if is_top and len(slices) == 4:
    middle = (slices[0].getBBox().yMax() + slices[-1].getBBox().yMin()) / 2
    wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in slices + rings
             if inst.getOrient() != ("R0" if inst.getBBox().yMin() > middle else "MX")]
    east_edge = max(inst.getBBox().xMax() for inst in slices)
    outside = [inst.getName() for inst in rings if inst.getBBox().xMin() < east_edge]
    report("orientation", not wrong and not outside,
           f"north R0, south MX; wrong: {wrong or 'none'}; ring macros outside the east column: {outside or 'none'}")
elif is_top:
    report("orientation", False, f"{len(slices)} slices found, 4 wanted")
else:
    report("orientation", True, "not judged in a slice; its macros face its own dispatcher and mux column")

# Channels between the slices of a row
if is_top and len(slices) == 4:
    texts, ok = [], True
    for row in (slices[:2], slices[2:]):
        west, east = sorted(row, key=lambda inst: inst.getBBox().xMin())
        x1, x2 = west.getBBox().xMax(), east.getBBox().xMin()
        y1, y2 = west.getBBox().yMin(), west.getBBox().yMax()
        boxes = [row.getBBox() for row in block.getRows()] + \
                [inst.getBBox() for inst in instances if inst.getMaster().isBlock()]
        inside = [box for box in boxes if box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1]
        ok = ok and um(x2 - x1) <= CHANNEL_MAX_UM and not inside
        texts.append(f"{west.getName()}-{east.getName()} {um(x2 - x1):.3f} um with {len(inside)} rows or macros")
    report("channels", ok, f"{'; '.join(texts)}; wanted at most {CHANNEL_MAX_UM} um and no rows or macros")
elif is_top:
    report("channels", False, f"{len(slices)} slices found, 4 wanted")
else:
    report("channels", True, "not judged in a slice, which has no slices")

# Pin sides
misplaced, counted = [], {}
for term, boxes in signal_pins():
    if not boxes:
        misplaced.append(f"{term.getName()} unplaced")
        continue
    edge = edge_of(boxes[0], die)
    counted[edge] = counted.get(edge, 0) + 1
    if not any(fnmatch.fnmatchcase(term.getName(), pattern) for pattern in level["edges"].get(edge, [])):
        misplaced.append(f"{term.getName()} on {edge}")
report("pin sides", not misplaced, f"{counted}; misplaced: {misplaced[:5] or 'none'}"
       + (f" and {len(misplaced) - 5} more" if len(misplaced) > 5 else ""))

# Pins in the common band and the channel
if is_top and len(slices) == 4:
    band_low, band_high = (round(float(v) * dbu) for v in settings["MQA_PIN_BAND"].split())
    outline_low = max(inst.getBBox().yMax() for inst in slices[:2])
    outline_high = min(inst.getBBox().yMin() for inst in slices[2:])
    north_west, north_east = sorted(slices[2:], key=lambda inst: inst.getBBox().xMin())
    outside = []
    for term, boxes in signal_pins():
        for box in boxes:
            edge = edge_of(box, die)
            if edge in ("west", "east") and (box.yMin() < band_low or box.yMax() > band_high):
                outside.append(f"{term.getName()} at y {um(box.yMin()):.3f}")
            if edge == "north" and (box.xMin() < north_west.getBBox().xMax() or box.xMax() > north_east.getBBox().xMin()):
                outside.append(f"{term.getName()} at x {um(box.xMin()):.3f}")
    band_ok = outline_low <= band_low and band_high <= outline_high
    report("pin band", band_ok and not outside,
           f"common band y {um(band_low):.3f} to {um(band_high):.3f} "
           f"{'inside' if band_ok else 'outside'} this band {um(outline_low):.3f} to {um(outline_high):.3f}; "
           f"pins outside: {outside[:5] or 'none'}" + (f" and {len(outside) - 5} more" if len(outside) > 5 else ""))
elif is_top:
    report("pin band", False, f"{len(slices)} slices found, 4 wanted")
else:
    report("pin band", True, "not judged in a slice, whose pins all face the band")

# Trace the scan chains
def scan_step(net):
    """The next link of a chain behind a net: a scan flop, a slice's chain or a scan output, through buffers and inverters."""
    level, seen = [net], set()
    for _ in range(64):
        onward = []
        for current in level:
            if current is None or current.getName() in seen:
                continue
            seen.add(current.getName())
            for term in current.getBTerms():
                if term.getIoType() == "OUTPUT" and term.getName().startswith("scan_out["):
                    return "output", term.getName(), None
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst, pin = iterm.getInst(), iterm.getMTerm().getName()
                outputs = [t for t in inst.getITerms() if t.isOutputSignal() and t.getNet() is not None]
                if pin == "SI" and outputs:
                    return "flop", outputs[0].getNet(), inst
                if inst.getMaster().getName() == "mqa_slice" and pin.startswith("scan_in["):
                    out = inst.findITerm("scan_out" + pin[len("scan_in"):])
                    return "slice", out.getNet() if out is not None else None, inst
                if len(outputs) == 1 and sum(1 for t in inst.getITerms() if t.isInputSignal()) == 1:
                    onward.append(outputs[0].getNet())
        level = onward
    return None, None, None


def clock_port(inst):
    """The clock port behind a flop or a slice, through clock gates, buffers and inverters."""
    iterm = inst.findITerm("CLK") or inst.findITerm("clk")
    net = iterm.getNet() if iterm is not None else None
    for _ in range(64):
        if net is None:
            return None
        for term in net.getBTerms():
            if term.getIoType() == "INPUT":
                return term.getName()
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        name = driver.getMaster().getName()
        pin = "CLK" if name.startswith("ICG") else "A"
        if not name.startswith(("ICG", "BUF", "INV", "CKINV", "HB")) or driver.findITerm(pin) is None:
            return None
        net = driver.findITerm(pin).getNet()
    return None


def follow(net):
    flops, clocks, last = 0, set(), None
    for _ in range(200000):
        kind, target, inst = scan_step(net)
        if kind == "output":
            return flops, target, clocks, last
        if kind is None or target is None:
            return flops, None, clocks, last
        flops += kind == "flop"
        clocks.add(clock_port(inst))
        last = inst
        net = target
    return flops, None, clocks, last


chains, broken = 0, []
scan_inputs = sorted((t for t in block.getBTerms() if t.getName().startswith("scan_in[")),
                     key=lambda t: int(t.getName()[8:-1]))
for term in scan_inputs:
    index = term.getName()[8:-1]
    flops, end, clocks, last = follow(term.getNet())
    if end != f"scan_out[{index}]":
        broken.append(f"{term.getName()} ends at {end or 'no output'}")
    elif len(clocks) != 1 or None in clocks:
        broken.append(f"{term.getName()} runs on clocks {sorted(str(clock) for clock in clocks)}")
    elif last is not None and "first_stage" in last.getName():
        broken.append(f"{term.getName()} ends on the synchronizer stage {last.getName()}")
    else:
        chains += 1
        print(f"check_floorplan: chain {index}: {flops} scan flops in this level, on {clocks.pop()}", flush=True)
report("scan chains", chains == level["chains"] and len(scan_inputs) == level["chains"] and not broken,
       f"{chains} of {len(scan_inputs)} chains traced on one clock each, {level['chains']} wanted; "
       f"broken: {broken[:4] or 'none'}")

# Routing layers
top_number = tech.findLayer(level["top_layer"]).getRoutingLevel()
wrong = set()
for term, boxes in signal_pins():
    wrong.update(f"pin {term.getName()} on {box.getTechLayer().getName()}" for box in boxes
                 if box.getTechLayer().getRoutingLevel() > top_number)
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > top_number:
            wrong.add(f"net {net.getName()} on {layer.getName()}")
        opcode = decoder.next()
supply_layers = set()
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top_number:
                supply_layers.add(layer.getName())
                if net.getSigType() not in ("POWER", "GROUND") or layer.getName() not in level["supply_layers"]:
                    wrong.add(f"special net {net.getName()} on {layer.getName()}")
report("routing layers", not wrong,
       f"signals to {level['top_layer']}, supply above it on {sorted(supply_layers) or 'none'}; wrong: {sorted(wrong)[:5] or 'none'}")

# Reserved M7 tracks
if is_top:
    m7 = tech.findLayer("M7")
    grid = block.findTrackGrid(m7)
    tracks = grid.getGridX()
    half = m7.getWidth() // 2
    period = int(settings["MQA_M7_PERIOD_TRACKS"])
    reserved = int(settings["MQA_M7_RESERVED_TRACKS"])
    wanted = {i for i in range(len(tracks)) if i % period < reserved}
    blocked, partial = set(), 0
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is None or box.getTechLayer().getName() != "M7":
            continue
        if box.yMin() > die.yMin() or box.yMax() < die.yMax():
            partial += 1
            continue
        blocked.update(i for i, x in enumerate(tracks) if box.xMin() <= x - half and x + half <= box.xMax())
    landings = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7":
                    landings.update(i for i in wanted if box.xMin() < tracks[i] + half and tracks[i] - half < box.xMax())
    share = len(blocked) / len(tracks)
    adjustment = float(settings.get("MQA_M7_ADJUSTMENT") or 0)
    fastroute = settings.get("FASTROUTE_TCL", "")
    adjusted = os.path.exists(fastroute) and "MQA_M7_ADJUSTMENT" in open(fastroute).read()
    report("M7 share", blocked == wanted and share >= M7_RESERVED_SHARE and not partial and not landings
           and adjusted and adjustment >= M7_RESERVED_SHARE,
           f"{len(blocked)} of {len(tracks)} tracks blocked ({100 * share:.1f}%), "
           f"{'as' if blocked == wanted else 'not as'} the fixed pattern of {reserved} in {period}; "
           f"{partial} blockages short of the full height; {len(landings)} reserved tracks under supply wires; "
           f"global-route adjustment {adjustment}{'' if adjusted else ' not applied'}")
else:
    report("M7 share", True, "not judged in a slice, which has no M7")

# Summary
missing = [section for section in SECTIONS if section not in results]
failed = [section for section, passed in results.items() if not passed]
if missing:
    print(f"check_floorplan: FAIL: sections missing: {missing}")
print(f"{len(results) - len(failed)} passed, {len(failed) + len(missing)} failed")
finish(1 if failed or missing else 0)
