# =============================================================================
# decap_fill.py
# Decap cells in place of fill, clear of routed Metal1
# =============================================================================

# Run by the last repair round on its filled database, in place:
#   DECAP_DB=.../6_1_fill.odb openroad -python -exit flow/decap_fill.py
# Decaps placed before the route left antenna diode pins without an access
# point in the first repair round (route-8), so they go in after the last
# round, on sites that the fill took. Their Metal1 covers most of the cell,
# so a site is used only where no routed signal Metal1 or Via1 lies within
# the wide-metal spacing of the cell's inside.

import bisect
import collections
import os
import sys

import odb
from openroad import Design, Tech

database = os.environ["DECAP_DB"]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()


def info(number, message):
    print(f"[INFO FLW-{number}] {message}", flush=True)


def fail(number, message):
    print(f"[ERROR FLW-{number}] {message}", flush=True)
    sys.exit(1)


# Budget
# Capacitance in pF at 1.2 V (gate capacitance simulated at the typical
# corner, specification section 10.8), widest first
decap_cells = [("sg13g2_decap_8", 0.0355), ("sg13g2_decap_4", 0.0179)]
fill_cells = ["sg13g2_fill_2", "sg13g2_fill_1"]
clock_budget_pf = 350.0
logic_budget_pf = 300.0
bin_um = 40
bin_share = 0.5
clock_reach_um = 40
metal1_margin = int(0.30 * dbu)
rail_width = int(0.22 * dbu)

masters = []
for name, capacitance in decap_cells:
    master = db.findMaster(name)
    if master is None:
        fail(1051, f"no master {name}")
    masters.append((master, capacitance))
fillers = {}
for name in fill_cells:
    master = db.findMaster(name)
    if master is None:
        fail(1051, f"no master {name}")
    fillers[name] = master

# Rows and sites
rows = block.getRows()
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()
origin_x = min(row.getBBox().xMin() for row in rows)
origin_y = min(row.getBBox().yMin() for row in rows)
levels = {}
for row in rows:
    box = row.getBBox()
    if (box.xMin() - origin_x) % site_width or (box.yMin() - origin_y) % row_height:
        fail(1050, f"row {row.getName()} is off the site grid")
    level = (box.yMin() - origin_y) // row_height
    levels[level] = (row.getOrient(), (box.xMin() - origin_x) // site_width,
                     (box.xMax() - origin_x) // site_width)
total_sites = max(end for orient, start, end in levels.values())
widths = {master.getName(): master.getWidth() // site_width for master, _ in masters}
narrowest = min(widths.values())

# Fill as placed by the round
# Sites of each row: 0 taken by a cell, 1 fill, 2 fill under routed Metal1
state = {level: bytearray(total_sites) for level in levels}
filler_at = {level: {} for level in levels}
for inst in block.getInsts():
    if inst.getMaster().getName() not in fill_cells:
        continue
    x, y = inst.getLocation()
    level = (y - origin_y) // row_height
    first = (x - origin_x) // site_width
    count = inst.getMaster().getWidth() // site_width
    for site in range(first, first + count):
        state[level][site] = 1
        filler_at[level][site] = inst
fill_sites = sum(row.count(1) for row in state.values())
if fill_sites == 0:
    fail(1057, f"no fill cells in {database}")

# Routed Metal1
# Via1 is counted by its whole outline, which covers its Metal1 enclosure.
paths = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
blocked_shapes = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None or via.getBottomLayer().getName() != "Metal1":
                    continue
            elif shape.getTechLayer().getName() != "Metal1":
                continue
            x0 = shape.xMin() - metal1_margin
            x1 = shape.xMax() + metal1_margin
            y0 = shape.yMin() - metal1_margin
            y1 = shape.yMax() + metal1_margin
            first_level = max(0, (y0 - origin_y) // row_height - 1)
            last_level = (y1 - origin_y) // row_height + 1
            for level in range(first_level, last_level + 1):
                if level not in state:
                    continue
                inside_low = origin_y + level * row_height + rail_width
                inside_high = origin_y + (level + 1) * row_height - rail_width
                if y1 <= inside_low or y0 >= inside_high:
                    continue
                row = state[level]
                for site in range(max(0, (x0 - origin_x) // site_width),
                                  min(total_sites, -(-(x1 - origin_x) // site_width))):
                    if row[site] == 1:
                        row[site] = 2
            blocked_shapes += 1
clear_sites = sum(row.count(1) for row in state.values())
info(1058, f"{fill_sites} fill sites, {clear_sites} clear of {blocked_shapes} routed Metal1 shapes")

# Free runs and squares
bin_sites = bin_um * dbu // site_width
bin_levels = round(bin_um * dbu / row_height)
starts = {}
ends = {}
row_sites = collections.Counter()
free_sites = collections.Counter()
for level, (orient, first, last) in levels.items():
    row = state[level]
    starts[level] = []
    ends[level] = []
    site = first
    while site < last:
        if row[site] != 1:
            site += 1
            continue
        stop = site
        while stop < last and row[stop] == 1:
            stop += 1
        starts[level].append(site)
        ends[level].append(stop)
        site = stop
    for site in range(first, last):
        key = (site // bin_sites, level // bin_levels)
        row_sites[key] += 1
        if row[site]:
            free_sites[key] += 1
allowance = {key: int(bin_share * sites) for key, sites in free_sites.items()}

# Placement
placed = collections.Counter()
new_decaps = []


def place_near(x, level, reach_sites, reach_levels, wanted):
    """Decaps on the clear runs nearest a site, until the capacitance is met
    or no run is left in reach; returns the capacitance placed."""
    done = 0.0
    while done < wanted:
        best = None
        for row in range(level - reach_levels, level + reach_levels + 1):
            if row not in starts or not starts[row]:
                continue
            index = bisect.bisect_right(starts[row], x + reach_sites) - 1
            while index >= 0:
                s0 = starts[row][index]
                s1 = ends[row][index]
                if s1 <= x - reach_sites:
                    break
                if s1 - s0 >= narrowest:
                    for master, capacitance in masters:
                        width = widths[master.getName()]
                        if s1 - s0 >= width:
                            break
                    site = min(max(x, s0), s1 - width)
                    key = (site // bin_sites, row // bin_levels)
                    if allowance.get(key, 0) >= width:
                        cost = abs(site - x) * site_width + abs(row - level) * row_height
                        if best is None or cost < best[0]:
                            best = (cost, row, index, site, master, capacitance, width, key)
                index -= 1
        if best is None:
            break
        cost, row, index, site, master, capacitance, width, key = best
        new_decaps.append((row, site, master))
        placed[master.getName()] += 1
        allowance[key] -= width
        done += capacitance
        s0 = starts[row][index]
        s1 = ends[row][index]
        runs = []
        if site > s0:
            runs.append((s0, site))
        if site + width < s1:
            runs.append((site + width, s1))
        starts[row][index:index + 1] = [run[0] for run in runs]
        ends[row][index:index + 1] = [run[1] for run in runs]
    return done


def routed_length(net):
    wire = net.getWire()
    if wire is None:
        return 0.0
    length = 0
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia():
                length += max(shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin())
    return length / dbu


# Clock drivers
# Each clock driver takes a share of the clock budget in proportion to its
# net's capacitance, counted as routed length plus 15 um for each load pin
# (a clock pin of about 3 fF against 0.19 fF per um of clock wire).
drivers = []
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    driver = None
    loads = 0
    for term in net.getITerms():
        if term.isOutputSignal():
            driver = term.getInst()
        elif term.isInputSignal():
            loads += 1
    if driver is None or driver.getMaster().isBlock():
        continue
    drivers.append((driver, routed_length(net) + 15.0 * loads))
total_weight = sum(weight for _, weight in drivers)
if not drivers or total_weight <= 0:
    fail(1053, "no clock drivers to place decaps beside")

reach_sites = clock_reach_um * dbu // site_width
reach_levels = clock_reach_um * dbu // row_height
clock_placed = 0.0
short = 0
for inst, weight in drivers:
    box = inst.getBBox()
    x = ((box.xMin() + box.xMax()) // 2 - origin_x) // site_width
    level = (box.yMin() - origin_y) // row_height
    wanted = clock_budget_pf * weight / total_weight
    got = place_near(x, level, reach_sites, reach_levels, wanted)
    clock_placed += got
    if got < wanted - 1e-9:
        short += 1
info(1054, f"{clock_placed:.1f} pF of decap beside {len(drivers)} clock drivers, {short} of them short of their share")

# Densest logic
# The logic bands lie between the macro stacks. Each takes a share of the
# logic budget in proportion to its registers, in its densest squares first.
core = block.getCoreArea()
spans = sorted((inst.getBBox().yMin(), inst.getBBox().yMax())
               for inst in block.getInsts() if inst.getMaster().isBlock())
stacks = []
for low, high in spans:
    if stacks and low <= stacks[-1][1] + 10 * dbu:
        stacks[-1][1] = max(stacks[-1][1], high)
    else:
        stacks.append([low, high])
edges = [core.yMin()]
for low, high in stacks:
    edges += [low, high]
edges.append(core.yMax())
bands = [(low, high) for low, high in zip(edges[0::2], edges[1::2]) if high - low > 10 * dbu]
if not bands:
    fail(1040, "no logic bands between the macro stacks")

registers = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not master.isSequential():
        continue
    y = inst.getLocation()[1]
    for number, (low, high) in enumerate(bands):
        if low <= y < high:
            registers[number] += 1
total_registers = sum(registers.values())

logic_placed = 0.0
for number, (low, high) in enumerate(bands):
    if not registers[number]:
        continue
    wanted = logic_budget_pf * registers[number] / total_registers
    squares = []
    for key, sites in row_sites.items():
        y = origin_y + (key[1] * bin_levels + bin_levels // 2) * row_height
        if low <= y < high:
            squares.append((1.0 - free_sites.get(key, 0) / sites, key))
    got = 0.0
    for density, key in sorted(squares, reverse=True):
        if got >= wanted:
            break
        x = key[0] * bin_sites + bin_sites // 2
        level = key[1] * bin_levels + bin_levels // 2
        got += place_near(x, level, bin_sites // 2, bin_levels // 2, wanted - got)
    logic_placed += got
    info(1055, f"band {number + 1} ({low / dbu:.0f} to {high / dbu:.0f} um): "
               f"{got:.1f} pF of decap for {registers[number]} registers")

# Fill swapped for decaps
# A filler under a decap goes, and the sites that it leaves free are filled
# again.
removed = {}
for row, site, master in new_decaps:
    for position in range(site, site + widths[master.getName()]):
        inst = filler_at[row].get(position)
        if inst is not None:
            removed[inst.getName()] = (row, inst)
taken = {level: set() for level in levels}
for row, site, master in new_decaps:
    taken[row].update(range(site, site + widths[master.getName()]))
refill = []
for name, (row, inst) in removed.items():
    x = inst.getLocation()[0]
    first = (x - origin_x) // site_width
    count = inst.getMaster().getWidth() // site_width
    for position in range(first, first + count):
        if position not in taken[row]:
            refill.append((row, position))
    odb.dbInst_destroy(inst)

count = 0
for row, site, master in new_decaps:
    count += 1
    inst = odb.dbInst_create(block, master, f"decap_{count}")
    inst.setOrient(levels[row][0])
    inst.setLocation(origin_x + site * site_width, origin_y + row * row_height)
    inst.setPlacementStatus("FIRM")

refill_count = 0
refill.sort()
index = 0
while index < len(refill):
    row, site = refill[index]
    if index + 1 < len(refill) and refill[index + 1] == (row, site + 1):
        master = fillers["sg13g2_fill_2"]
        index += 2
    else:
        master = fillers["sg13g2_fill_1"]
        index += 1
    refill_count += 1
    inst = odb.dbInst_create(block, master, f"FILLER_decap_{refill_count}")
    inst.setOrient(levels[row][0])
    inst.setLocation(origin_x + site * site_width, origin_y + row * row_height)
    inst.setPlacementStatus("PLACED")

# Supplies and check
design.evalTclString("global_connect")
design.evalTclString("check_placement")
area = sum(count * widths[name] * site_width * row_height for name, count in placed.items()) / dbu / dbu
info(1056, f"{dict(placed)}, {clock_placed + logic_placed:.1f} pF between VDD and VSS in {area:.0f} um2, "
           f"{len(removed)} fill cells replaced, {refill_count} refilled")
design.writeDb(database)
