import bisect
import collections
import os
import re
import sys

import odb


def fail(message):
    sys.exit(f"congestion: {message}")


def input_path(variable):
    path = os.environ.get(variable)
    if not path:
        fail(f"{variable} is not set")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{variable}: {path} is missing or empty")
    return path


odb_path = input_path("CONGESTION_ODB")
report_path = input_path("CONGESTION_REPORT")
guide_path = input_path("CONGESTION_GUIDES")
log_path = input_path("CONGESTION_LOG")
summary_path = os.environ.get("CONGESTION_SUMMARY")
if not summary_path:
    fail("CONGESTION_SUMMARY is not set")

ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
HORIZONTAL = {"M2", "M4", "M6"}
# Adjustments of pre_global_route.tcl, by which the router derates each layer's tracks
ADJUSTMENT = {"M2": 0.25, "M3": 0.25, "M4": 0.15, "M5": 0.15, "M6": 0.15, "M7": 0.15}
EDGE_BAND = 10.0
lines_out = []


def say(text=""):
    lines_out.append(text)
    print(text)


def table(title, header, rows):
    say(title)
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    for row in [header] + rows:
        say("  " + "  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    say()


# ROUTER LOG
# The final congestion table of the global route gives each layer's overflow.
log_overflow = {}
log_total = None
with open(log_path) as log:
    log_lines = log.read().splitlines()
try:
    start = log_lines.index("[INFO GRT-0096] Final congestion report:")
except ValueError:
    fail(f"{log_path}: no final congestion report (GRT-0096)")
row_pattern = re.compile(r"^(M\d+|Total)\s+(\d+)\s+(\d+)\s+[\d.]+%\s+\d+ / +\d+ / +(\d+)$")
for number, line in enumerate(log_lines[start + 3:], start + 4):
    if line.startswith("-"):
        continue
    match = row_pattern.match(line)
    if not match:
        fail(f"{log_path}:{number}: unparsed line in the congestion table: {line!r}")
    if match.group(1) == "Total":
        log_total = int(match.group(4))
        break
    log_overflow[match.group(1)] = int(match.group(4))
if log_total is None or sum(log_overflow.values()) != log_total:
    fail(f"{log_path}: congestion table has no total or its rows do not add up")

# CONGESTION REPORT
# Each record is four lines: type, nets, figures and a gcell box. The router writes the 2D grid,
# so every box is on 'Layer -'.
record_patterns = [
    re.compile(r"^violation type: (Horizontal|Vertical) congestion$"),
    re.compile(r"^\tsrcs:( net:\S+)*$"),
    re.compile(r"^\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)$"),
    re.compile(r"^\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer -$"),
]
report_cells = []
with open(report_path) as report:
    record = []
    for number, line in enumerate(report, 1):
        match = record_patterns[len(record)].match(line.rstrip("\n"))
        if not match:
            fail(f"{report_path}:{number}: unparsed line: {line.rstrip()!r}")
        record.append(match)
        if len(record) == 4:
            kind, _, figures, box = record
            capacity, usage, overflow = (int(value) for value in figures.groups())
            if usage - capacity != overflow:
                fail(f"{report_path}:{number}: overflow is not usage less capacity")
            x0, y0, x1, y1 = (float(value) for value in box.groups())
            report_cells.append((kind.group(1), capacity, overflow, (x0 + x1) / 2, (y0 + y1) / 2))
            record = []
if record:
    fail(f"{report_path}: last record is cut short after {len(record)} lines")
report_total = sum(cell[2] for cell in report_cells)
# The report holds the router's two-dimensional grid, and layer assignment can add overflow to it
# (28,142 on the grid against 159,491 by layer on the nineteenth placement), but never remove any.
if report_total > log_total:
    fail(f"{report_path}: overflow adds up to {report_total}, more than the log's {log_total}")

# DATABASE
db = odb.dbDatabase.create()
if odb.read_db(db, odb_path) is None or db.getChip() is None:
    fail(f"{odb_path}: cannot be read")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
grid = block.getGCellGrid()
if grid is None:
    fail(f"{odb_path}: no gcell grid, so not a global route")
grid_x = list(grid.getGridX())
grid_y = list(grid.getGridY())
die = block.getDieArea()
die_right = die.xMax() / dbu
die_top = die.yMax() / dbu


def gcell_centre(i, j):
    right = grid_x[i + 1] if i + 1 < len(grid_x) else die.xMax()
    top = grid_y[j + 1] if j + 1 < len(grid_y) else die.yMax()
    return (grid_x[i] + right) / 2 / dbu, (grid_y[j] + top) / 2 / dbu


def box_um(box):
    return box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu


def lane_of(name):
    match = re.search(r"\[(\d+)\\?\]", name)
    if not match:
        fail(f"no lane index in {name}")
    return int(match.group(1))


tiles = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == "rpu_tile":
        tiles[lane_of(inst.getName())] = box_um(inst.getBBox())
if sorted(tiles) != list(range(8)):
    fail(f"expected tiles 0 to 7, found {sorted(tiles)}")
column_left = tiles[0][0]
column_right = tiles[0][2]

# REGIONS
# Channel k lies between tile k and tile k + 1. The edge bands are the last EDGE_BAND um inside
# each tile's west and east sides.


def region_of(x, y):
    if y >= tiles[0][3]:
        return "north strip"
    if y < tiles[7][1]:
        return "south strip"
    if x < column_left:
        return "west strip"
    if x >= column_right:
        return "east strip"
    for lane, (left, bottom, right, top) in tiles.items():
        if bottom <= y < top:
            if x >= right - EDGE_BAND:
                return f"tile {lane} east edge"
            if x < left + EDGE_BAND:
                return f"tile {lane} west edge"
            return f"tile {lane} middle"
    for lane in range(7):
        if tiles[lane + 1][3] <= y < tiles[lane][1]:
            return f"channel {lane}"
    fail(f"no region at ({x:.2f}, {y:.2f})")


def region_kind(region):
    return re.sub(r" \d+", "", region)


REGION_ORDER = ["north strip"] + [f"{kind} {lane}" for lane in range(8) for kind in ("tile", "channel")]


def region_sort_key(region):
    match = re.search(r"(\d+)", region)
    lane = int(match.group(1)) if match else (-1 if region == "north strip" else 9)
    return (lane, "tile" not in region, region)


# LAYER OVERFLOW
# The router stores each layer's capacity and usage in the database's gcell grid, with blockage
# counted as usage, so overflow by layer is usage less capacity in each gcell.
layers = {name: tech.findLayer(name) for name in ROUTING_LAYERS}
overflow = {}
for name, layer in layers.items():
    for i in range(len(grid_x)):
        for j in range(len(grid_y)):
            excess = grid.getUsage(layer, i, j) - grid.getCapacity(layer, i, j)
            if excess > 0:
                overflow[(name, i, j)] = int(excess)
if not overflow:
    fail(f"{odb_path}: the gcell grid holds no usage")
grid_by_layer = collections.Counter()
for (name, i, j), excess in overflow.items():
    grid_by_layer[name] += excess
table("Overflow by layer, router log against the database's gcell grid",
      ["layer", "log", "grid"],
      [[name, log_overflow.get(name, 0), grid_by_layer[name]] for name in ROUTING_LAYERS]
      + [["total", log_total, sum(grid_by_layer.values())]])

gcell_width = (grid_x[1] - grid_x[0]) / dbu
zero_capacity = collections.Counter()
for kind, capacity, excess, x, y in report_cells:
    if capacity == 0:
        zero_capacity[region_kind(region_of(x, y))] += excess
say(f"Report: {len(report_cells)} gcells of {gcell_width:.2f} um, overflow {report_total}; "
    f"{sum(zero_capacity.values())} of it in gcells with no free capacity")
say()

by_region = collections.defaultdict(collections.Counter)
for (name, i, j), excess in overflow.items():
    by_region[region_of(*gcell_centre(i, j))][name] += excess
by_kind = collections.defaultdict(collections.Counter)
for region, counts in by_region.items():
    by_kind[region_kind(region)].update(counts)
table("Overflow by region kind and layer",
      ["region", "total", "no free capacity"] + ROUTING_LAYERS,
      [[kind, sum(counts.values()), zero_capacity[kind]] + [counts[name] for name in ROUTING_LAYERS]
       for kind, counts in sorted(by_kind.items(), key=lambda item: -sum(item[1].values()))])
table("Overflow by region and layer",
      ["region", "total"] + ROUTING_LAYERS,
      [[region, sum(counts.values())] + [counts[name] for name in ROUTING_LAYERS]
       for region, counts in sorted(by_region.items(), key=lambda item: region_sort_key(item[0]))])

profile = collections.defaultdict(collections.Counter)
for (name, i, j), excess in overflow.items():
    x, y = gcell_centre(i, j)
    profile[int(x // 5) * 5][name] += excess
table("Overflow by distance from the west edge, 5 um bins",
      ["x from", "total"] + ROUTING_LAYERS,
      [[x, sum(counts.values())] + [counts[name] for name in ROUTING_LAYERS]
       for x, counts in sorted(profile.items())])

# UNITS
# Registers, macros and kept cells carry their unit in their names. Gates and repair buffers are
# anonymous in the flat netlist, so each takes the unit most common among its neighbours, pass by
# pass until nothing changes.
NAMED_UNITS = [
    (r"^g_lane\[\d+\]\.u_tile$", "tile"),
    (r"^g_lane\[\d+\]\.u_pose_stage\.|^g_lane__\d+___u_pose_stage_u_pose_gate_u_cell_copy\d+$", "pose stage"),
    (r"^u_regs\.pose_active|^u_regs_u_pose_gate_u_cell_copy\d+$", "pose source"),
    (r"^u_front\.g_result\[\d+\]\.u_result_fifo\.", "result FIFO"),
    (r"^u_front\.", "fill and issue"),
    (r"^u_xbar\.", "crossbar"),
    (r"^g_bank\[\d+\]\.|^(clone_\d+_)?g_bank__\d+___u_resolve_", "banks"),
    (r"^u_out\.|^u_out_g_entry__", "output"),
    (r"^u_sched\.", "scheduler"),
    (r"^u_regs\.", "register file"),
    (r"^u_rst\.|_reset\.reset_n|\.u_reset_stage", "reset"),
    (r"^u_clkgen\.|^u_scan_enable\.", "clock and test"),
    (r"^scan_", "scan"),
    (r"^(clkbuf|clkload|delaybuf|clock_fix|core_clk_tap_\d+$)", "clock tree"),
]
ANONYMOUS = re.compile(r"^(_\d+_|place\d+|wire\d+|input\d+|output\d+|rebuffer\d+|split\d*|hold\d+|net\d+|"
                       r"max_length\d+|max_cap\d+|fanout\d+|load_slew\d+|clone\d+|gate\d+|.*_buffer.*)")
PHYSICAL = re.compile(r"^(PHY_EDGE_ROW|TAP_TAPCELL|FILLER|DECAP)")
TRANSPARENT_MASTER = re.compile(r"^(BUF|HB|INV)\w*_ASAP7")

unit = {}
anonymous = []
unknown_names = []
for inst in block.getInsts():
    name = inst.getName().replace("\\", "")
    if PHYSICAL.match(name):
        continue
    for pattern, label in NAMED_UNITS:
        if re.search(pattern, name):
            unit[inst.getId()] = f"{label} {lane_of(name)}" if label == "result FIFO" else label
            break
    else:
        if not ANONYMOUS.match(name):
            unknown_names.append(name)
        anonymous.append(inst)
if unknown_names:
    patterns = sorted({re.sub(r"\d+", "N", name) for name in unknown_names})
    fail(f"{len(unknown_names)} instances match no unit and have no generated name: {patterns[:20]}")

anonymous_ids = {inst.getId() for inst in anonymous}
neighbours = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getITermCount() > 64:
        continue
    members = [iterm.getInst().getId() for iterm in net.getITerms()]
    for member in members:
        if member in anonymous_ids:
            neighbours[member].extend(other for other in members if other != member)

undecided = set(anonymous_ids)
while undecided:
    settled = {}
    for member in undecided:
        votes = collections.Counter(unit[other] for other in neighbours[member]
                                    if unit.get(other) not in (None, "clock tree", "scan", "clock and test"))
        if votes:
            settled[member] = votes.most_common(1)[0][0]
    if not settled:
        break
    unit.update(settled)
    undecided -= settled.keys()
unplaced_units = len(undecided)

cell_area = collections.defaultdict(collections.Counter)
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or inst.getId() not in unit:
        continue
    left, bottom, right, top = box_um(inst.getBBox())
    region = region_kind(region_of((left + right) / 2, (bottom + top) / 2))
    cell_area[region][re.sub(r" \d+$", "", unit[inst.getId()])] += (right - left) * (top - bottom)
units_seen = sorted({label for counts in cell_area.values() for label in counts})
table(f"Standard cell area by region kind and unit, um2 ({unplaced_units} cells without a unit)",
      ["region"] + units_seen,
      [[kind] + [round(counts[label]) for label in units_seen] for kind, counts in sorted(cell_area.items())])

# NET GROUPS
# A net is classed by the ends it joins, found through buffers and inverters in both directions:
# its first driver and its last loads, with the pin of each.


def is_transparent(inst):
    return bool(TRANSPARENT_MASTER.match(inst.getMaster().getName()))


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def input_net(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            return iterm.getNet()
    return None


def end_of(iterm):
    inst = iterm.getInst()
    pin = iterm.getMTerm().getName()
    label = unit.get(inst.getId(), "unknown")
    if label == "tile":
        return ("tile", re.sub(r"\[\d+\]$", "", pin))
    if iterm.getMTerm().getSigType() == "CLOCK":
        return (label, "clock pin")
    return (label, pin)


def port_end(bterm):
    name = bterm.getName()
    if name.startswith(("scan_", "test_")):
        return ("scan", name)
    if name.startswith("fill_"):
        return ("fill and issue", name)
    if name.startswith(("out_", "rr_")):
        return ("output" if name.startswith("out_") else "scheduler", name)
    if name.startswith(("s_axi_", "axi_")):
        return ("register file", name)
    return ("clock and test", name)


load_memo = {}


def load_ends(net, depth=0):
    key = net.getId()
    if key in load_memo:
        return load_memo[key]
    if depth > 400:
        fail(f"buffer chain too deep at {net.getName()}")
    ends = set()
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        following = output_net(inst) if is_transparent(inst) else None
        if following is not None:
            ends |= load_ends(following, depth + 1)
        else:
            ends.add(end_of(iterm))
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            ends.add(port_end(bterm))
    load_memo[key] = frozenset(ends)
    return load_memo[key]


def driver_end(net):
    for depth in range(400):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return port_end(bterm)
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return ("undriven", "")
        inst = drivers[0].getInst()
        preceding = input_net(inst) if is_transparent(inst) else None
        if preceding is None:
            return end_of(drivers[0])
        net = preceding
    fail(f"buffer chain too deep above {net.getName()}")


SCAN_PINS = {"SI", "SE", "scan_in", "scan_en", "test_mode"}


def group_of(net):
    if net.getSigType() == "CLOCK" or net.getName().startswith("clknet_"):
        return "clock nets"
    driver = driver_end(net)
    loads = load_ends(net)
    if any(pin == "clock pin" for _, pin in loads):
        return "clock nets"
    if loads and all(pin in SCAN_PINS or label == "scan" for label, pin in loads):
        return "scan"
    if driver[0] == "scan" or driver == ("tile", "scan_out"):
        return "scan"
    if any(label == "tile" and pin.startswith("pix_") for label, pin in loads):
        return "lane bus into a tile"
    if driver[0] == "tile" and driver[1].startswith("res_"):
        return "tile result bus"
    if (driver[0] in ("pose source", "pose stage")
            or any(label in ("pose stage", "tile") and pin == "cfg_pose" for label, pin in loads)):
        return "pose broadcast"
    if driver[0].startswith("result FIFO"):
        if all(label == driver[0] for label, _ in loads):
            return "result FIFO internals"
        return "result FIFO outputs"
    return driver[0]


nets = {}
group = {}
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    nets[net.getName()] = net
    group[net.getName()] = group_of(net)
group_sizes = collections.Counter(group.values())

# PIN POSITIONS
# Pins west of the tiles' east pins and pins at or beyond them, for the crossings that the netlist
# asks for.
east_line = column_right - 0.25
pins_west = {}
pins_east = {}
for name, net in nets.items():
    west, east = [], []
    shapes = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    for box in shapes:
        x = (box.xMin() + box.xMax()) / 2 / dbu
        y = (box.yMin() + box.yMax()) / 2 / dbu
        (west if x < east_line else east).append((x, y))
    pins_west[name] = west
    pins_east[name] = east

# CHANNEL MOUTHS
# A net crosses the tiles' east side in a channel, in the north or south strip, or at a tile's own
# pins.


def crossing_at(y):
    if y >= tiles[0][3]:
        return "north strip"
    if y < tiles[7][1]:
        return "south strip"
    for lane, (left, bottom, right, top) in tiles.items():
        if bottom <= y < top:
            return f"tile {lane}"
    for lane in range(7):
        if tiles[lane + 1][3] <= y < tiles[lane][1]:
            return f"channel {lane}"


mouths = [("north strip", tiles[0][3], die_top)]
mouths += [(f"channel {lane}", tiles[lane + 1][3], tiles[lane][1]) for lane in range(7)]
mouths += [("south strip", 0.0, tiles[7][1])]


def nearest_mouth(y):
    return min(mouths, key=lambda mouth: max(mouth[1] - y, y - mouth[2], 0))[0]


# GUIDES
# A net uses a horizontal layer's gcell when its guide on that layer runs through the gcell to the
# next one east, and a vertical layer's when it runs on to the next one north; boxes of one gcell
# are vias and pin access. Each overflowed gcell is shared among the groups of the nets through it.
overflow_rows = collections.defaultdict(list)
for (name, i, j) in overflow:
    if name in HORIZONTAL:
        overflow_rows[(name, j)].append(i)
    else:
        overflow_rows[(name, i)].append(j)
for positions in overflow_rows.values():
    positions.sort()

x_index = {x: i for i, x in enumerate(grid_x)}
y_index = {y: j for j, y in enumerate(grid_y)}
x_index[die.xMax()] = len(grid_x)
y_index[die.yMax()] = len(grid_y)
mouth_boundary = min(grid_x, key=lambda x: abs(x - round(column_right * dbu)))
strip_rows = {}
for lane, (left, bottom, right, top) in tiles.items():
    middle = round((bottom + top) / 2 * dbu)
    strip_rows[lane] = min(grid_y, key=lambda y: abs(y - middle))

through = collections.defaultdict(set)
mouth_routed = collections.defaultdict(collections.Counter)
level_routed = collections.defaultdict(lambda: collections.defaultdict(collections.Counter))
column_boundary = min(x for x in grid_x if x >= round(column_left * dbu))
box_pattern = re.compile(r"^(\d+) (\d+) (\d+) (\d+) (M\d+)$")
guided = set()
with open(guide_path) as guides:
    net_name = None
    state = "name"
    for number, line in enumerate(guides, 1):
        line = line.rstrip("\n")
        if state == "name":
            if not line or line in "()" or " " in line:
                fail(f"{guide_path}:{number}: expected a net name, read {line!r}")
            if line not in nets:
                fail(f"{guide_path}:{number}: net {line} is not a signal net of the database")
            net_name = line
            state = "open"
        elif state == "open":
            if line != "(":
                fail(f"{guide_path}:{number}: expected '(' after {net_name}")
            state = "box"
        elif line == ")":
            guided.add(net_name)
            state = "name"
        else:
            match = box_pattern.match(line)
            if not match:
                fail(f"{guide_path}:{number}: unparsed guide line {line!r}")
            x0, y0, x1, y1 = (int(value) for value in match.groups()[:4])
            layer = match.group(5)
            if layer not in layers:
                continue
            if x0 not in x_index or x1 not in x_index or y0 not in y_index or y1 not in y_index:
                fail(f"{guide_path}:{number}: guide box off the gcell grid")
            i0, i1, j0, j1 = x_index[x0], x_index[x1] - 1, y_index[y0], y_index[y1] - 1
            if layer in HORIZONTAL and i1 > i0:
                for j in range(j0, j1 + 1):
                    positions = overflow_rows.get((layer, j), [])
                    for k in range(bisect.bisect_left(positions, i0), bisect.bisect_left(positions, i1)):
                        through[(layer, positions[k], j)].add(net_name)
                if x0 < mouth_boundary < x1:
                    mouth_routed[crossing_at((y0 + y1) / 2 / dbu)][(layer, group[net_name])] += 1
            elif layer not in HORIZONTAL and j1 > j0:
                for i in range(i0, i1 + 1):
                    positions = overflow_rows.get((layer, i), [])
                    for k in range(bisect.bisect_left(positions, j0), bisect.bisect_left(positions, j1)):
                        through[(layer, i, positions[k])].add(net_name)
                zone = "east strip" if x0 >= mouth_boundary else "column" if x0 >= column_boundary else "west strip"
                for lane, row in strip_rows.items():
                    if y0 < row < y1:
                        level_routed[zone][lane][(layer, group[net_name])] += 1
    if state != "name":
        fail(f"{guide_path}: the file ends inside the guides of {net_name}")
routed = sum(1 for net in nets.values() if len(net.getITerms()) + len(net.getBTerms()) > 1)
if len(guided) < routed * 0.99:
    fail(f"{guide_path}: guides for {len(guided)} nets, the database has {routed} to route")

group_overflow = collections.defaultdict(collections.Counter)
group_nets = collections.defaultdict(set)
unexplained = collections.Counter()
for (layer, i, j), excess in overflow.items():
    names = through.get((layer, i, j))
    kind = region_kind(region_of(*gcell_centre(i, j)))
    if not names:
        unexplained[layer] += excess
        continue
    shares = collections.Counter(group[name] for name in names)
    for label, count in shares.items():
        group_overflow[label][(layer, kind)] += excess * count / len(names)
    for name in names:
        group_nets[group[name]].add(name)
say(f"Overflow with no guide through its gcell (pin access and vias only): "
    f"{sum(unexplained.values())} {dict(unexplained)}")
say()

kinds_shown = [kind for kind, _ in sorted(by_kind.items(), key=lambda item: -sum(item[1].values()))]
rows = []
for label, shares in sorted(group_overflow.items(), key=lambda item: -sum(item[1].values())):
    by_layer = collections.Counter()
    by_place = collections.Counter()
    for (layer, kind), share in shares.items():
        by_layer[layer] += share
        by_place[kind] += share
    rows.append([label, group_sizes[label], len(group_nets[label]), round(sum(shares.values()))]
                + [round(by_layer[name]) for name in ROUTING_LAYERS]
                + [round(by_place[kind]) for kind in kinds_shown])
table("Overflow by net group, shared among the nets through each gcell",
      ["group", "nets", "through overflow", "overflow"] + ROUTING_LAYERS + kinds_shown, rows)

# BOUNDARIES
# Two boundaries bound the east strip's traffic: the mouth of each channel at the tiles' east side,
# which every net between the column and the east strip crosses on M2, M4 or M6 (the tiles block
# those layers and M8 is supply only), and a line across the east strip level with each tile's
# middle, which nets running north or south in the strip cross on M3, M5 or M7.


def tracks_across(layer_name, low, high, fixed):
    layer = layers[layer_name]
    track_grid = block.findTrackGrid(layer)
    if track_grid is None:
        fail(f"no track grid on {layer_name}")
    positions = track_grid.getGridY() if layer_name in HORIZONTAL else track_grid.getGridX()
    inside = [p for p in positions if low <= p < high]
    half = layer.getWidth() / 2 + layer.getSpacing()
    blocked = 0
    for p in inside:
        if any(start - half < p < end + half for start, end in fixed):
            blocked += 1
    return len(inside), blocked


# The router's own capacity and usage in the gcells just past a boundary
def router_line(layer_name, low, high, at):
    layer = layers[layer_name]
    capacity = usage = 0
    if layer_name in HORIZONTAL:
        cells = [(x_index[at], j) for j, y in enumerate(grid_y) if low <= y < high]
    else:
        cells = [(i, y_index[at]) for i, x in enumerate(grid_x) if low <= x < high]
    for i, j in cells:
        capacity += grid.getCapacity(layer, i, j)
        usage += grid.getUsage(layer, i, j)
    return int(capacity), int(usage)


fixed_shapes = collections.defaultdict(list)
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for shape in swire.getWires():
            if not shape.isVia() and shape.getTechLayer().getName() in layers:
                fixed_shapes[shape.getTechLayer().getName()].append(
                    (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
# Macros stand in R0 or MY, so their obstructions are placed by hand.
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    placed = inst.getBBox()
    orientation = inst.getOrient()
    if orientation not in ("R0", "MY"):
        fail(f"{inst.getName()} stands in {orientation}, which this script does not place")
    for obstruction in master.getObstructions():
        layer_name = obstruction.getTechLayer().getName()
        if layer_name not in layers:
            continue
        x0, x1 = obstruction.xMin(), obstruction.xMax()
        if orientation == "MY":
            x0, x1 = master.getWidth() - x1, master.getWidth() - x0
        fixed_shapes[layer_name].append((placed.xMin() + x0, placed.yMin() + obstruction.yMin(),
                                         placed.xMin() + x1, placed.yMin() + obstruction.yMax()))


def fixed_spans(layer_name, line, span):
    spans = []
    for x0, y0, x1, y1 in fixed_shapes[layer_name]:
        if layer_name in HORIZONTAL and x0 < line < x1:
            spans.append((y0, y1))
        elif layer_name not in HORIZONTAL and y0 < line < y1:
            spans.append((x0, x1))
    return [(low, high) for low, high in spans if high > span[0] and low < span[1]]


mouth_needed = collections.defaultdict(collections.Counter)
strip_needed = collections.defaultdict(collections.Counter)
for name in nets:
    west, east = pins_west[name], pins_east[name]
    if west and east:
        mouth_needed[nearest_mouth(sum(y for _, y in west) / len(west))][group[name]] += 1
    if len(east) > 1:
        low = min(y for _, y in east)
        high = max(y for _, y in east)
        for lane, row in strip_rows.items():
            if low < row / dbu < high:
                strip_needed[lane][group[name]] += 1

rows = []
mouth_groups = collections.Counter()
for region, low, high in mouths:
    line = round(column_right * dbu)
    span = (round(low * dbu), round(high * dbu))
    row = [region, f"{high - low:.2f}"]
    for layer_name in ("M2", "M4", "M6"):
        tracks, blocked = tracks_across(layer_name, *span, fixed_spans(layer_name, line, span))
        usable = (tracks - blocked) * (1 - ADJUSTMENT[layer_name])
        crossing = sum(count for (layer, _), count in mouth_routed[region].items() if layer == layer_name)
        capacity, usage = router_line(layer_name, *span, mouth_boundary)
        row += [tracks, blocked, round(usable), capacity - usage + crossing, crossing]
    row.append(sum(mouth_needed[region].values()))
    mouth_groups.update(mouth_needed[region])
    rows.append(row)
table("Channel mouths at the tiles' east side: tracks, tracks under straps and blockage, tracks left after "
      "the router's adjustment, tracks the router's grid left to nets, guides crossing, and nets whose pins "
      "lie on both sides",
      ["mouth", "height"] + [f"{layer} {what}" for layer in ("M2", "M4", "M6")
                            for what in ("tracks", "fixed", "offered", "grid", "routed")] + ["nets needed"], rows)
routed_groups = collections.Counter()
for counts in mouth_routed.values():
    for (layer, label), count in counts.items():
        routed_groups[label] += count
crossing_places = [region for region, _, _ in mouths] + [f"tile {lane}" for lane in range(8)]
table("Guides crossing the tiles' east side, by group, in each mouth and at each tile's side",
      ["crossing"] + [label for label, _ in routed_groups.most_common()],
      [[place] + [sum(count for (layer, label), count in mouth_routed[place].items() if label == group_label)
                  for group_label, _ in routed_groups.most_common()] for place in crossing_places])
top_groups = [label for label, _ in mouth_groups.most_common()]
table("Nets needed across each mouth by group",
      ["mouth"] + top_groups,
      [[region] + [mouth_needed[region][label] for label in top_groups] for region, _, _ in mouths])

rows = []
strip_groups = collections.Counter()
for lane in range(8):
    row_line = strip_rows[lane]
    span = (round(column_right * dbu), die.xMax())
    row = [f"tile {lane}", f"{row_line / dbu:.2f}"]
    for layer_name in ("M3", "M5", "M7"):
        tracks, blocked = tracks_across(layer_name, *span, fixed_spans(layer_name, row_line, span))
        usable = (tracks - blocked) * (1 - ADJUSTMENT[layer_name])
        crossing = sum(count for (layer, _), count in level_routed["east strip"][lane].items() if layer == layer_name)
        capacity, usage = router_line(layer_name, *span, row_line)
        row += [tracks, blocked, round(usable), capacity - usage + crossing, crossing]
    row.append(sum(strip_needed[lane].values()))
    strip_groups.update(strip_needed[lane])
    rows.append(row)
table("East strip across each tile's middle: tracks, tracks under straps and blockage, tracks offered, "
      "guides crossing, and nets with east pins on both sides",
      ["level", "y"] + [f"{layer} {what}" for layer in ("M3", "M5", "M7")
                        for what in ("tracks", "fixed", "offered", "grid", "routed")] + ["nets needed"], rows)
top_groups = [label for label, _ in strip_groups.most_common()]
table("Nets needed along the east strip past each tile by group",
      ["level"] + top_groups,
      [[f"tile {lane}"] + [strip_needed[lane][label] for label in top_groups] for lane in range(8)])

column_groups = collections.Counter()
for lane in range(8):
    for (layer, label), count in level_routed["column"][lane].items():
        if layer == "M7":
            column_groups[label] += count
span = (column_boundary, mouth_boundary)
rows = []
for lane in range(8):
    tracks, blocked = tracks_across("M7", *span, fixed_spans("M7", strip_rows[lane], span))
    routed_here = level_routed["column"][lane]
    capacity, usage = router_line("M7", *span, strip_rows[lane])
    crossing = sum(count for (layer, _), count in routed_here.items() if layer == "M7")
    rows.append([f"tile {lane}", tracks, blocked, round((tracks - blocked) * (1 - ADJUSTMENT["M7"])),
                 capacity - usage + crossing]
                + [sum(count for (layer, label), count in routed_here.items() if layer == "M7" and label == group_label)
                   for group_label, _ in column_groups.most_common()])
table("M7 over each tile's middle: tracks, tracks under straps, tracks offered, tracks the router's grid "
      "left to nets, and guides crossing by group",
      ["level", "tracks", "fixed", "offered", "grid"] + [label for label, _ in column_groups.most_common()], rows)

with open(summary_path, "w") as summary:
    summary.write("\n".join(lines_out) + "\n")
