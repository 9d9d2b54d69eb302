# usage: openroad -python -no_init -exit integration_figures.py FLOW HANDOFF CHECKOUT PREVIOUS_PIN_ORDER|- JSON|- [RUN_LOG]
# FLOW is the flow folder (results/ and logs/ inside), and checks/ and signoff/ are its siblings.
# RUN_LOG is the log of make signoff, which alone holds the scan shift simulation's lines.
# exits 1 on a missing input, an unread line or two sources that disagree. A section whose input
# is missing is left out with a FAIL line, and the others are still read.
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

import odb

flow, handoff, checkout = (Path(argument) for argument in sys.argv[1:4])
root = flow.parent
previous_pin_order = Path(sys.argv[4]) if len(sys.argv) > 4 and sys.argv[4] != "-" else None
json_path = Path(sys.argv[5]) if len(sys.argv) > 5 and sys.argv[5] != "-" else None
run_log = Path(sys.argv[6]) if len(sys.argv) > 6 else None

figures = {}
failures = []


class Missing(Exception):
    pass


def record(key, value, text=None):
    if key in figures:
        fail(f"figure {key} recorded twice")
    figures[key] = value
    print(f"{key}: {text if text is not None else value}")


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def need(path):
    if path is None or not path.is_file() or path.stat().st_size == 0:
        raise Missing(f"missing input {path}")
    return path


def section(function):
    try:
        function()
    except Missing as error:
        fail(f"{error}, {function.__name__.replace('_', ' ')} figures not read")
    return function


def finish():
    if json_path:
        json_path.write_text(json.dumps(figures, indent=1, sort_keys=True) + "\n")
    print(f"{'FAIL' if failures else 'PASS'} integration figures, {len(figures)} figures, {len(failures)} failures")
    sys.exit(1 if failures else 0)


print(f"flow {flow}, checks and signoff in {root}, hand-off {handoff}, checkout {checkout}, run log {run_log}")


@section
def release():
    need(checkout / "design.json")
    head = subprocess.run(["git", "-C", str(checkout), "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "-C", str(checkout), "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode or status.returncode:
        fail(f"{checkout} is not a git checkout")
        return
    if status.stdout.strip():
        fail(f"{checkout} has local changes: {status.stdout.split()[:6]}")
    record("release commit", head.stdout.strip())
    taps = json.loads((checkout / "design.json").read_text())["defines"]["REBINNER_TAPS"]
    record("taps", taps, f"REBINNER_TAPS = {taps}, L = {13 + taps}")


# database
try:
    database = odb.dbDatabase.create()
    odb.read_db(database, str(need(flow / "results/6_final.odb")))
except Missing as error:
    fail(str(error))
    finish()
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


# outline
die_width, die_height = um(die.dx()), um(die.dy())
core_width, core_height = um(core.dx()), um(core.dy())
record("die", [die_width, die_height], f"{die_width:.2f} x {die_height:.2f} um, {die_width * die_height:,.0f} um2, ratio {die_width / die_height:.4f}")
record("core", [core_width, core_height], f"{core_width:.2f} x {core_height:.2f} um, {core_width * core_height:,.0f} um2, ratio {core_width / core_height:.4f}")
record("core_inset", [um(core.xMin()), um(core.yMin()), um(die.xMax() - core.xMax()), um(die.yMax() - core.yMax())],
       f"west {um(core.xMin()):.2f}, south {um(core.yMin()):.2f}, east {um(die.xMax() - core.xMax()):.2f}, north {um(die.yMax() - core.yMax()):.2f} um")
site_height = next(iter(block.getRows())).getSite().getHeight()
row_count = round(core.dy() / site_height)
record("rows", row_count, f"{row_count} rows of {um(site_height):.2f} um")

# macros
macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macros.append((inst.getName(), inst.getMaster().getName(), inst.getOrient(),
                       um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())))
macros.sort(key=lambda macro: (macro[4], macro[3]))
for name, master, orient, x1, y1, x2, y2 in macros:
    record(f"macro {name}", [x1, y1, x2, y2], f"{master} {orient} x {x1:.3f} to {x2:.3f}, y {y1:.2f} to {y2:.2f}")

# reserved tracks
met4 = database.getTech().findLayer("met4")
grid = block.findTrackGrid(met4)
origin, count, step = grid.getGridPatternX(0)
reserved = [origin + index * step for index in range(0, count, 5)]
record("reserved_tracks", len(reserved), f"{len(reserved)} tracks at x = {um(reserved[0]):.2f} + {um(5 * step):.2f} j, j = 0 to {len(reserved) - 1}")
obstructions = [obstruction.getBBox() for obstruction in block.getObstructions()]
met4_obstructions = [box for box in obstructions if box.getTechLayer().getName() == "met4"]
record("reserved_obstructions", len(met4_obstructions))
spans = {}
for box in met4_obstructions:
    spans.setdefault((box.xMin() + box.xMax()) // 2, []).append((box.yMin(), box.yMax()))
if set(spans) - set(reserved):
    fail(f"met4 obstructions off the reserved tracks at {sorted(um(x) for x in set(spans) - set(reserved))[:5]}")
free_database = [x for x in reserved if (die.yMin(), die.yMax()) in spans.get(x, [])]

reach = met4.getWidth() // 2 + met4.getSpacing()
free_geometry = [x for x in reserved
                 if not any(x + reach > round(x1 * dbu) and x - reach < round(x2 * dbu) for _, _, _, x1, _, x2, _ in macros)]
if free_geometry != free_database:
    fail(f"free tracks differ between the obstructions ({len(free_database)}) and the macro outlines ({len(free_geometry)})")
record("free_tracks", len(free_database), f"{len(free_database)} reserved tracks free over the whole height")


def runs(positions):
    groups = []
    for x in positions:
        if groups and x - groups[-1][-1] == 5 * step:
            groups[-1].append(x)
        else:
            groups.append([x])
    return groups


def neighbours(first, last):
    west = [macro for macro in macros if macro[5] * dbu <= first]
    east = [macro for macro in macros if macro[3] * dbu >= last]
    west_name = max(west, key=lambda macro: macro[5])[0] if west else "die edge"
    east_name = min(east, key=lambda macro: macro[3])[0] if east else "die edge"
    return west_name, east_name


for group in runs(free_database):
    west_name, east_name = neighbours(group[0], group[-1])
    first_index, last_index = reserved.index(group[0]), reserved.index(group[-1])
    record(f"free tracks {um(group[0]):.2f}", [um(group[0]), um(group[-1]), len(group)],
           f"x = {um(group[0]):.2f} to {um(group[-1]):.2f}, j = {first_index} to {last_index}, {len(group)} tracks, "
           f"between {west_name} and {east_name}")

# channels blocked only by the tables
rows_of_banks = [macro for macro in macros if "bank" in macro[0]]
tables = [macro for macro in macros if "table" in macro[0]]
partial = [x for x in reserved
           if not any(x + reach > round(m[3] * dbu) and x - reach < round(m[5] * dbu) for m in rows_of_banks)
           and x not in free_database]
for group in runs(partial):
    blockers = [m for m in tables if group[0] + reach > round(m[3] * dbu) and group[-1] - reach < round(m[5] * dbu)]
    names = ", ".join(f"{m[0]} (y {m[4]:.2f} to {m[6]:.2f})" for m in blockers)
    record(f"channel tracks {um(group[0]):.2f}", [um(group[0]), um(group[-1]), len(group)],
           f"x = {um(group[0]):.2f} to {um(group[-1]):.2f}, {len(group)} tracks, free except across {names}")


@section
def lef_abstract():
    lef = need(handoff / "rebinner.lef").read_text()
    size = re.search(r"\n\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", lef)
    if not size or abs(float(size.group(1)) - die_width) > 1e-3 or abs(float(size.group(2)) - die_height) > 1e-3:
        fail("the LEF size differs from the die")
    obs = lef[lef.index("\n  OBS\n"):]
    obs = obs[:obs.index("\n  END\n")]
    met4_rects = []
    layer = None
    for line in obs.splitlines():
        words = line.split()
        if not words or words[0] == "OBS":
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer == "met4":
                met4_rects.append(tuple(round(float(word) * dbu) for word in words[1:5]))
        else:
            fail(f"unread line in the LEF obstructions: {line.strip()}")
    half = met4.getWidth() // 2
    free_lef = [x for x in reserved if not any(x1 < x + half and x2 > x - half for x1, _, x2, _ in met4_rects)]
    if free_lef != free_database:
        fail(f"the LEF leaves {len(free_lef)} reserved tracks open over the whole height, the database {len(free_database)}")
    record("lef_open_tracks", len(free_lef), f"{len(free_lef)} reserved tracks open over the whole height in the LEF")


# pins
pins = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if len(boxes) != 1:
        fail(f"{bterm.getName()} has {len(boxes)} shapes")
        continue
    box = boxes[0]
    pins[bterm.getName()] = (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
record("signal pins", len(pins))

groups = [
    ("input stream", "west", ["in_valid", "in_ready"] + [f"in_data[{bit}]" for bit in range(31, -1, -1)]),
    ("output stream", "east", ["out_valid"] + [f"out_data[{bit}]" for bit in range(31, -1, -1)]),
    ("ring clock", "north", ["ring_clk"]),
    ("register ring", "north", ["ring_rst_n", "ring_in", "ring_capture", "ring_shift", "ring_update", "ring_out"]),
    ("core clock", "south", ["clk"]),
    ("reset and test", "south", [f"scan_in[{bit}]" for bit in range(8, -1, -1)] + ["scan_en", "test_mode", "rst_n"]
     + [f"scan_out[{bit}]" for bit in range(8, -1, -1)]),
]
if sorted(name for _, _, names in groups for name in names) != sorted(pins):
    fail("the pin groups do not cover the pins exactly")


def read_pin_order(path):
    table = {}
    for line in need(path).read_text().splitlines():
        if line.startswith("#") or line.startswith("pin,"):
            continue
        fields = line.split(",")
        if len(fields) != 9:
            fail(f"{path}: unread line {line}")
            continue
        name, edge, order, layer_name, track = fields[:5]
        table[name] = (edge, int(order), layer_name, *(round(float(value) * dbu) for value in fields[5:]))
    return table


def centre(pin):
    _, x1, y1, x2, y2 = pin
    return (x1 + x2) / 2 / dbu, (y1 + y2) / 2 / dbu


order = {}


@section
def pin_order():
    order.update(read_pin_order(checkout / "constraints/pin_order.csv"))
    if set(order) != set(pins):
        fail(f"pins in the pin order and not in the database or back: {sorted(set(order) ^ set(pins))}")
    for name in sorted(set(order) & set(pins)):
        if order[name][2:] != pins[name]:
            fail(f"{name}: pin order {order[name][2:]} against database {pins[name]}")
    for label, edge, names in groups:
        edges = {order[name][0] for name in names if name in order}
        if edges != {edge}:
            fail(f"{label}: pin order edges {edges}, expected {edge}")


for label, edge, names in groups:
    along = 1 if edge in ("west", "east") else 0
    centres = [centre(pins[name])[along] for name in names if name in pins]
    layers = {pins[name][0] for name in names if name in pins}
    sizes = set()
    for name in names:
        if name not in pins:
            continue
        _, x1, y1, x2, y2 = pins[name]
        width, depth = (y2 - y1, x2 - x1) if along else (x2 - x1, y2 - y1)
        sizes.add((um(width), um(depth)))
    pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
    if len(pitches) > 1:
        fail(f"{label}: uneven pitch {sorted(pitches)}")
    axis = "y" if along else "x"
    text = f"{edge}, {'/'.join(sorted(layers))}, {' '.join(f'{w:.2f} by {d:.3f}' for w, d in sizes)}, {axis} = {centres[0]:.2f}"
    if len(centres) > 1:
        text += f" to {centres[-1]:.2f}, pitch {pitches.pop():.2f}"
    record(f"pins {label}", [centres[0], centres[-1]], text)

for name in ("clk", "ring_clk"):
    x = centre(pins[name])[0] * dbu
    west = max(track for track in reserved if track <= x)
    record(f"clock pin {name}", [um(x), um(west)], f"x = {um(x):.2f}, {um(x - west):.2f} um east of the reserved track at x = {um(west):.2f}")


@section
def pin_moves():
    if previous_pin_order is None:
        print("pin moves: no previous pin order given")
        return
    previous = read_pin_order(previous_pin_order)
    if not order:
        raise Missing("no pin order of the checkout")
    if set(previous) != set(order):
        fail(f"the two pin orders differ in their pins: {sorted(set(previous) ^ set(order))}")
    for label, edge, names in groups:
        offsets = {}
        for name in names:
            old, new = previous[name], order[name]
            if old[:3] != new[:3]:
                fail(f"{name}: edge, order or layer changed from {old[:3]} to {new[:3]}")
            if (old[5] - old[3], old[6] - old[4]) != (new[5] - new[3], new[6] - new[4]):
                fail(f"{name}: size changed")
            offsets.setdefault((um(new[3] - old[3]), um(new[4] - old[4])), []).append(name)
        if len(offsets) != 1:
            fail(f"{label}: pins moved by {len(offsets)} different offsets: {offsets}")
        for (dx, dy), moved in offsets.items():
            record(f"moved {label}", [dx, dy], f"{len(moved)} of {len(names)} pins by x {dx:+.2f}, y {dy:+.2f} um")


# clock entry
for name in ("clk_port_buffer", "clk_trunk_1", "clk_trunk_2", "ring_clk_port_buffer", "ring_clk_trunk_1", "ring_clk_trunk_2"):
    inst = block.findInst(name)
    if inst is None:
        fail(f"no instance {name}")
        continue
    box = inst.getBBox()
    row = round((box.yMin() - core.yMin()) / site_height)
    record(f"clock cell {name}", [um(box.xMin()), um(box.yMin())],
           f"{inst.getMaster().getName()}, lower-left corner ({um(box.xMin()):.2f}, {um(box.yMin()):.2f}), row {row + 1} of {row_count}")
root_buffer = block.findInst("ring_clk_trunk_2")
if root_buffer is not None:
    loads = [iterm.getInst().getName() for iterm in root_buffer.findITerm("X").getNet().getITerms() if iterm.isInputSignal()]
    record("ring_clk root loads", len(loads), f"{len(loads)} inputs on the net of ring_clk_trunk_2")

# supply straps
for name in ("VDD", "VSS"):
    bterm = block.findBTerm(name)
    boxes = sorted((box for bpin in bterm.getBPins() for box in bpin.getBoxes()), key=lambda box: box.yMin())
    if {box.getTechLayer().getName() for box in boxes} != {"met5"}:
        fail(f"{name} has pin shapes off met5")
    centres = [(box.yMin() + box.yMax()) / 2 for box in boxes]
    pitches = {round(um(b - a), 3) for a, b in zip(centres, centres[1:])}
    widths = {round(um(box.yMax() - box.yMin()), 3) for box in boxes}
    extents = {(um(box.xMin()), um(box.xMax())) for box in boxes}
    if len(pitches) != 1 or len(widths) != 1 or len(extents) != 1:
        fail(f"{name}: straps of uneven pitch, width or extent")
    stripes = block.findNet(name).getSWires()
    met5_wires = sum(1 for wire in stripes for box in wire.getWires() if not box.isVia() and box.getTechLayer().getName() == "met5")
    if met5_wires != len(boxes):
        fail(f"{name}: {met5_wires} met5 wires against {len(boxes)} pin shapes")
    x1, x2 = extents.pop()
    record(f"straps {name}", [len(boxes), um(centres[0]), pitches.copy().pop(), x1, x2],
           f"{len(boxes)} straps, {widths.pop():.2f} um, y = {um(centres[0]):.2f} + {pitches.pop():.2f} k, k = 0 to {len(boxes) - 1} "
           f"(last {um(centres[-1]):.2f}), x = {x1:.2f} to {x2:.2f}")

# cells
masters = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    masters[master] = masters.get(master, 0) + 1
decap = {master: number for master, number in masters.items() if "__decap_" in master}
record("decap_cells", sum(decap.values()), f"{sum(decap.values())} decap cells in the final database")
record("instances", sum(masters.values()))
spare_clusters = {inst.getName().split("_")[1] for inst in block.getInsts() if inst.getName().startswith("spare_")}
spare_cells = sum(1 for inst in block.getInsts() if inst.getName().startswith("spare_"))
if not spare_clusters:
    fail("no spare cells in the final database")
record("spare_clusters", len(spare_clusters), f"{spare_cells} spare cells in {len(spare_clusters)} clusters")
record("spare_cells", spare_cells)


@section
def scan_chains():
    chains = {}
    flops = {}
    for line in need(handoff / "rebinner_scan_chains.txt").read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if words[0] == "chain" and len(words) == 7:
            _, number, scan_in, scan_out, clock, length, inverting = words
            chains[int(number)] = (scan_in, scan_out, clock, int(length), int(inverting))
        elif len(words) == 4:
            flops.setdefault(int(words[0]), []).append(words[2])
        else:
            fail(f"rebinner_scan_chains.txt: unread line {line}")
    lengths = []
    for number in sorted(chains):
        scan_in, scan_out, clock, length, inverting = chains[number]
        listed = len(flops.get(number, []))
        if listed != length:
            fail(f"chain {number}: length {length} against {listed} flops listed")
        record(f"chain {number}", length, f"{scan_in} to {scan_out} on {clock}, {length} flops, {inverting} inverting links")
        lengths.append([number, clock, length])
    record("chain lengths final", lengths, "; ".join(f"chain {n} on {c}: {l}" for n, c, l in lengths))


# liberty views
sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty_figures


@section
def liberty_views():
    liberty_figures.port_timing(handoff, checkout, set(pins), record, fail)


def read_back_group(port):
    for group, pattern in (("resets", r".*rst_n"), ("in", r"in_.*"), ("out", r"out_.*"), ("ring", r"ring_.*")):
        if re.fullmatch(pattern, port):
            return group
    return "other"


@section
def read_back():
    lines = need(handoff / "read_back.rpt").read_text().splitlines()
    number = r"(-?[0-9]+\.[0-9]+|none)"
    difference_value = r"(-?[0-9]+\.[0-9]+|-|missing)"
    row = re.compile(rf"(\S+) +(ss|ff) +(setup|hold) +{number} +{number} +(-?[0-9]+\.[0-9]+) +{difference_value}"
                     rf" +{number} +{number} +{difference_value}")
    summary_row = re.compile(r"(\S+) +(ss|ff) +(setup|hold) +(derated|nominal) +(-?[0-9]+\.[0-9]+) +(-?[0-9]+\.[0-9]+) +(\d+)")
    bound_line = re.compile(r"derated port checks more than ([0-9.]+) ns optimistic: (\d+)")
    listed_line = re.compile(r"  (\S+) (ss|ff) (setup|hold) (-?[0-9]+\.[0-9]+)")
    header = ["port", "corner", "check", "flat", "model", "offset", "difference", "nominal_flat", "nominal_model", "nominal_difference"]
    rows = []
    summary = {}
    bound = None
    listed = []
    part = "preamble"
    for line in lines:
        words = line.split()
        if part == "preamble":
            if words == header:
                part = "rows"
            continue
        if not words:
            part = {"rows": "summary header", "summary": "bound"}.get(part, part)
            continue
        if part == "rows" and (match := row.fullmatch(line)):
            port, corner, check = match.group(1, 2, 3)
            rows.append((port, corner, check, match.group(7), match.group(10)))
        elif part == "summary header" and words == ["group", "corner", "check", "derates", "least", "most", "ports"]:
            part = "summary"
        elif part == "summary" and (match := summary_row.fullmatch(line.strip())):
            group, corner, check, derates, least, most, ports = match.groups()
            summary[(group, corner, check, derates)] = (float(least), float(most), int(ports))
        elif part == "bound" and bound is None and (match := bound_line.fullmatch(line)):
            bound = (float(match.group(1)), int(match.group(2)))
        elif part == "bound" and bound is not None and (match := listed_line.fullmatch(line)):
            listed.append((match.group(1, 2, 3), float(match.group(4))))
        else:
            fail(f"read_back.rpt: unread line '{line}'")
    if part == "preamble" or not rows:
        fail("read_back.rpt has no table of port checks")
        return
    if bound is None:
        fail("read_back.rpt has no line of derated port checks more than the bound optimistic")
        return

    # summary against the rows
    recomputed = {}
    for port, corner, check, derated, nominal in rows:
        for derates, value in (("derated", derated), ("nominal", nominal)):
            if value == "missing":
                fail(f"read_back.rpt: {port} {corner} {check} {derates} timed on one side only")
            elif value != "-":
                recomputed.setdefault((read_back_group(port), corner, check, derates), []).append(float(value))
    if set(recomputed) != set(summary):
        fail(f"read_back.rpt: summary rows {sorted(set(summary) ^ set(recomputed))} do not match the port rows")
    for key, (least, most, ports) in sorted(summary.items()):
        values = recomputed.get(key, [])
        if values and (abs(min(values) - least) > 5e-4 or abs(max(values) - most) > 5e-4 or len(values) != ports):
            fail(f"read_back.rpt: summary {' '.join(key)} {least} {most} {ports} against the port rows "
                 f"{min(values)} {max(values)} {len(values)}")
        group, corner, check, derates = key
        record(f"read-back {group} {corner} {check} {derates}", [least, most], f"{least:+.3f} to {most:+.3f} ns, {ports} ports")
    for group in sorted({key[0] for key in summary}):
        for derates in ("nominal", "derated"):
            ranges = [value for key, value in summary.items() if key[0] == group and key[3] == derates]
            low, high = min(r[0] for r in ranges), max(r[1] for r in ranges)
            record(f"read-back {group} {derates} overall", [low, high], f"{low:+.3f} to {high:+.3f} ns over both corners and checks")
    for group in ("in", "out", "ring", "resets"):
        if not any(key[0] == group and key[3] == "derated" for key in summary):
            fail(f"read_back.rpt has no {group} derated rows")

    # bound and worst optimism
    tolerance, optimistic = bound
    derated = [(float(value), port, corner, check) for port, corner, check, value, _ in rows if value not in ("-", "missing")]
    over = [entry for entry in derated if entry[0] > tolerance]
    if len(over) != optimistic or len(listed) != optimistic:
        fail(f"read_back.rpt: {optimistic} derated port checks over {tolerance} ns by its line, {len(over)} in the rows, {len(listed)} listed")
    record("read-back bound", tolerance, f"{tolerance} ns")
    record("read-back optimistic count", optimistic, f"{optimistic} derated port checks more than {tolerance} ns optimistic")
    worst = max(derated)
    ties = [entry for entry in derated if entry[0] == worst[0]]
    record("read-back worst optimism", [worst[0], [[port, corner, check] for _, port, corner, check in ties]],
           f"{worst[0]:+.3f} ns at " + ", ".join(f"{port} {check} at {corner}" for _, port, corner, check in ties))


@section
def handoff_constraints():
    for mode in ("func", "shift"):
        text = need(handoff / f"rebinner_{mode}.sdc").read_text()
        for clock in ("clk", "ring_clk"):
            references = set(re.findall(r"-clock \[get_clocks \{" + clock + r"\}\] .*-reference_pin \[get_pins \{([^}]*)\}\]", text))
            if len(references) != 1:
                fail(f"rebinner_{mode}.sdc: {len(references)} reference pins for {clock}")
            else:
                record(f"sdc {mode} {clock} reference", references.pop())


@section
def rule_check():
    rules = need(handoff / "rule_check/manufacturability.rpt").read_text()
    verdict = re.findall(r"^(PASS|FAIL) manufacturability$", rules, re.M)
    offenders = re.findall(r"^offenders: reserved (\d+) trunk (\d+) padding (\d+)$", rules, re.M)
    if len(verdict) != 1 or len(offenders) != 1:
        fail("the rule check report has no single verdict and offender line")
    else:
        counts = dict(zip(("reserved", "trunk", "padding"), map(int, offenders[0])))
        if (verdict[0] == "PASS") != (sum(counts.values()) == 0):
            fail(f"the rule check says {verdict[0]} with offenders {counts}")
        record("rule check", [verdict[0], counts], f"{verdict[0]}, offenders {counts}")
    obstruction_line = re.search(r"reserved tracks: (\d+) met4 obstructions in the database", rules)
    if not obstruction_line or int(obstruction_line.group(1)) != len(met4_obstructions):
        fail("the rule check counts other obstructions than the database")


@section
def macro_rules():
    rules = need(root / "checks/macro_rules.log").read_text()
    macros = re.findall(r"^macros cut: (\d+), margin ([0-9.]+) um$", rules, re.M)
    verdict = re.findall(r"^(PASS|FAIL) macro rules", rules, re.M)
    markers = [int(number) for number in re.findall(r"^rule \S+: (\d+) markers", rules, re.M)]
    if len(macros) != 1 or len(verdict) != 1:
        fail("macro_rules.log has no single count of macros and verdict")
    elif (verdict[0] == "PASS") != (sum(markers) == 0):
        fail(f"the macro rule check says {verdict[0]} with {sum(markers)} markers")
    else:
        record("macro rules", [verdict[0], sum(markers), int(macros[0][0])])


@section
def clock_tree():
    tree = need(root / "checks/clock_tree.log").read_text()
    sinks = re.search(r"^sinks: (\d+) register and macro clock pins on clk, (\d+) of them on SRAM macros$", tree, re.M)
    arrival = re.search(r"^arrival from the clk port: min ([0-9.]+) ns, mean ([0-9.]+) ns, max ([0-9.]+) ns$", tree, re.M)
    limits = re.search(r"^insertion delay ([0-9.]+) ns \(limit ([0-9.]+)\), skew ([0-9.]+) ns \(limit ([0-9.]+)\)$", tree, re.M)
    if not (sinks and arrival and limits) or not re.search(r"^PASS clock tree$", tree, re.M):
        fail("clock_tree.log lacks its sinks, arrival, limit or PASS line")
        return
    earliest, mean, latest = map(float, arrival.groups())
    insertion, insertion_limit, skew, skew_limit = map(float, limits.groups())
    record("clock tree", [earliest, mean, latest, skew, insertion],
           f"{sinks.group(1)} sinks, {sinks.group(2)} on SRAMs, earliest {earliest:.3f}, mean {mean:.3f}, latest {latest:.3f} ns, "
           f"skew {skew:.3f} ns ({skew_limit - skew:.3f} within), insertion {insertion:.3f} ns ({insertion_limit - insertion:.3f} within)")
    record("clock tree sinks", int(sinks.group(1)))
    record("clock tree sram sinks", int(sinks.group(2)))
    record("clock tree earliest", earliest)
    record("clock tree mean", mean)
    record("clock tree latest", latest)
    record("clock tree skew", skew)
    record("clock tree insertion", insertion)
    record("clock tree skew margin", round(skew_limit - skew, 3))
    record("clock tree insertion margin", round(insertion_limit - insertion, 3))


@section
def signoff_report():
    signoff = json.loads(need(root / "signoff/rebinner/report.json").read_text())
    record("signoff verdict", signoff["verdict"], f"SIGNOFF {signoff['verdict']}, not run: {signoff.get('not_run')}")
    values = signoff["figures"]
    for clock in ("clk", "ring_clk"):
        means = []
        for corner in ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"):
            value = values[f"clock_arrival_{clock}_func_{corner}_ns"]
            means.append(value)
            record(f"mean arrival {clock} {corner[:2]}", value, f"{value:.3f} ns")
        record(f"mean arrival {clock}", means, ", ".join(f"{value:.3f}" for value in means) + " ns at ss, tt, ff")
    counts = {}
    for item in signoff["checks"]["clocks"]["items"]:
        match = re.fullmatch(r"port_skew/func/(ss_100C_1v60|ff_n40C_1v95)/(clk|ring_clk)", item["name"])
        if not match:
            continue
        spread = re.match(r"([0-9.]+) ns .* (\d+) of (\d+) port registers over$", item["text"])
        if not spread:
            fail(f"unread port skew item {item}")
            continue
        clock, corner = match.group(2), match.group(1)[:2]
        record(f"port registers {clock} {corner}", float(spread.group(1)),
               f"within {float(spread.group(1)):.3f} ns of the mean, {spread.group(3)} registers, {item['status']}")
        counts.setdefault(clock, set()).add(int(spread.group(3)))
    for clock in ("clk", "ring_clk"):
        if len(counts.get(clock, ())) != 1:
            fail(f"port registers of {clock}: counts {counts.get(clock)} at ss and ff")
        else:
            record(f"port registers {clock} count", counts[clock].pop())
    drops = []
    for item in signoff["checks"]["ir"]["items"]:
        drop = re.match(r"([0-9.]+) % .*, ([0-9.]+) mV at (\S+)", item["text"])
        if not drop:
            fail(f"unread IR item {item}")
            continue
        drops.append(float(drop.group(1)))
        record(f"ir {item['name']}", [float(drop.group(1)), float(drop.group(2))], f"{float(drop.group(2)):.2f} mV ({float(drop.group(1)):.3f}%) at {drop.group(3)}")
    share = re.search(r"^set ir_share_pct ([0-9.]+)$", need(checkout / "scripts/check_targets.tcl").read_text(), re.M)
    if not share or not drops:
        fail("no IR share in check_targets.tcl or no IR drop in the report")
    else:
        record("ir share", float(share.group(1)), f"{share.group(1)}% of the supply")
        record("ir share ratio", float(share.group(1)) / max(drops), f"{float(share.group(1)) / max(drops):.2f} times the worst drop")
    record("power", values["power_mw"], f"{values['power_mw']:.1f} mW")
    record("sram power", values["macro_power_mw"], f"{values['macro_power_mw']:.1f} mW")
    record("synthesized cells", values["synth_cells"])
    record("registers", values["registers"])
    limits_file = tomllib.loads(need(checkout / "signoff/rebinner.limits.toml").read_text())
    macro_mw = next(value["macro_mw"] for value in limits_file.values() if isinstance(value, dict) and "macro_mw" in value)
    sram_power = []
    for line in need(root / "signoff/rebinner/power/instances.tsv").read_text().splitlines()[1:]:
        instance, master, *_, total = line.split("\t")
        if master in macro_mw:
            sram_power.append(float(total) * 1e3 + macro_mw[master])
    if abs(sum(sram_power) - values["macro_power_mw"]) > 0.05:
        fail(f"SRAM power {sum(sram_power):.2f} mW by instance against {values['macro_power_mw']:.2f} mW in the report")
    record("sram power range", [min(sram_power), max(sram_power)], f"{min(sram_power):.1f} to {max(sram_power):.1f} mW on each of {len(sram_power)} SRAMs")


@section
def decap_capacitance():
    final = need(flow / "logs/final.log").read_text()
    decap_line = re.search(r"^decap cells: (\d+), capacitance ([0-9.]+) pF$", final, re.M)
    if not decap_line or int(decap_line.group(1)) != sum(decap.values()):
        fail("the final stage's decap count differs from the database")
    else:
        record("decap capacitance", float(decap_line.group(2)), f"{decap_line.group(2)} pF")


@section
def scan_shift():
    lines = need(run_log).read_text(errors="replace").splitlines()
    starts = [index for index, line in enumerate(lines)
              if re.fullmatch(r"netlist: \S*/flow/results/6_final\.v", line)]
    if len(starts) != 1:
        fail(f"the run log holds {len(starts)} scan shift simulations of the final netlist")
        return
    shifted = {}
    verdict = None
    for line in lines[starts[0] + 1:]:
        if match := re.fullmatch(r"chain (\d+): (\d+) bits arrive after exactly (\d+) shifts", line):
            shifted[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        elif match := re.fullmatch(r"chain (\d+): (\d+) of (\d+) bits wrong after (\d+) shifts, first .*", line):
            shifted[int(match.group(1))] = (int(match.group(3)) - int(match.group(2)), int(match.group(4)))
        elif match := re.fullmatch(r"(PASS|FAIL) scan shift.*", line):
            verdict = match.group(1)
            break
    if verdict is None:
        fail("the run log has no verdict of the scan shift simulation")
        return
    lengths = {number: figures.get(f"chain {number}") for number in shifted}
    if any(shifts != lengths[number] for number, (_, shifts) in shifted.items()):
        fail(f"scan shift lengths {shifted} against the hand-off chains {lengths}")
    bits = {bits for bits, _ in shifted.values()}
    record("scan shift result", [verdict, len(shifted), sorted(bits)],
           f"{verdict}, {len(shifted)} chains, bits through each: {sorted(bits)}")


finish()
