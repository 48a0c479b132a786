# ----------------------------------------------------------------------------
# power_breakdown.py
# Power by unit and clock network part, from sign-off's power run
# ----------------------------------------------------------------------------
#
# Run as: openroad -python -exit scripts/power_breakdown.py
# with POWER_DB (final database), POWER_SPEF (typical-corner SPEF),
# POWER_RUNS (sign-off output folders, each with power/instances.tsv and
# report.json, separated by spaces) and POWER_LIBS (typical Liberty files).

import collections
import json
import os
import re
import sys

import odb


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        fail(f"{name} is not set")
    return value


db_file = setting("POWER_DB")
spef_file = setting("POWER_SPEF")
run_dirs = setting("POWER_RUNS").split()
lib_files = setting("POWER_LIBS").split()
for path in [db_file, spef_file] + lib_files:
    if not os.path.isfile(path):
        fail(f"{path} does not exist")


# ============================================================================
# Liberty pin capacitance
# ============================================================================

pin_capacitance = {}
for path in lib_files:
    cell = None
    pin = None
    for line in open(path):
        found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*capacitance\s*:\s*([\d.eE+-]+)', line)
        if found and cell and pin:
            pin_capacitance.setdefault((cell, pin), float(found.group(1)) * 1e3)
if not pin_capacitance:
    fail("no pin capacitance read from POWER_LIBS")


# ============================================================================
# Net capacitance from the SPEF
# ============================================================================

def plain(name):
    return name.replace("\\", "")


net_capacitance = {}
names = {}
scale = None
section = None
for line in open(spef_file):
    if line.startswith("*") and line[1:2].isalpha():
        section = line.split()[0]
    if line.startswith("*C_UNIT"):
        value, unit = line.split()[1:3]
        scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
    elif section == "*NAME_MAP" and line[1:2].isdigit():
        key, value = line.split(None, 1)
        names[key] = plain(value.strip())
    elif line.startswith("*D_NET"):
        key, total = line.split()[1:3]
        net_capacitance[names.get(key, plain(key))] = float(total)
if scale is None or not net_capacitance:
    fail(f"{spef_file} has no C_UNIT or no D_NET")
net_capacitance = {key: value * scale for key, value in net_capacitance.items()}


# ============================================================================
# Database
# ============================================================================

database = odb.dbDatabase.create()
odb.read_db(database, db_file)
block = database.getChip().getBlock()
area_scale = block.getDbUnitsPerMicron() ** 2


def unit_of(name):
    name = plain(name)
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0] == "u_engine" and len(parts) > 2 and parts[1].startswith("u_") and not re.search(r"\$|\[", parts[1]):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def clock_output(inst):
    for term in inst.getITerms():
        net = term.getNet()
        if net and term.isOutputSignal() and net.getSigType() == "CLOCK":
            return net
    return None


# A cell whose input is on a clock net and whose output drives nothing is a
# dummy load of the tree builder, which the power report counts as clock
def dummy_load(inst):
    if inst.getMaster().isSequential() or inst.getMaster().isBlock():
        return False
    clocked = False
    for term in inst.getITerms():
        net = term.getNet()
        if term.isOutputSignal() and net is not None:
            return False
        if term.isInputSignal() and net is not None and net.getSigType() == "CLOCK":
            clocked = True
    return clocked


def clock_part(inst):
    name = inst.getName()
    master = inst.getMaster().getName()
    if master.startswith("sg13g2_slgcp"):
        return "clock gates"
    if "_sram_clock_buffer" in name:
        return "SRAM branches"
    if "_balance_pad_" in name:
        return "balance pads"
    if name.startswith("clock_region_buffer_"):
        return "band buffers"
    if name.startswith("clkbuf_leaf_"):
        return "leaf buffers"
    if re.search(r"(core_clk|ring_clk|tck|tck_regs)$", name):
        return "trunk"
    if name.startswith("clkbuf_"):
        return "band trees"
    return "other clock cells"


cells = {}
clock_cells = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"):
        continue
    name = plain(inst.getName())
    area = master.getWidth() * master.getHeight() / area_scale
    nets = []
    for term in inst.getITerms():
        net = term.getNet()
        if net and net.getSigType() in ("SIGNAL", "RESET"):
            nets.append(net.getName())
    cells[name] = {"master": master.getName(), "area": area, "nets": nets, "unit": unit_of(name)}
    output = clock_output(inst)
    if output is not None:
        loads = 0.0
        for term in output.getITerms():
            if term.isInputSignal():
                key = (term.getInst().getMaster().getName(), term.getMTerm().getName())
                if key not in pin_capacitance:
                    fail(f"no capacitance for pin {key[1]} of {key[0]}")
                loads += pin_capacitance[key]
        wire = net_capacitance.get(plain(output.getName()))
        if wire is None and loads == 0.0:
            wire = 0.0
        if wire is None:
            fail(f"clock net {output.getName()} is not in the SPEF")
        clock_cells[name] = {"part": clock_part(inst), "switched_ff": wire + loads}
        cells[name]["unit"] = "clock network"
    elif dummy_load(inst):
        clock_cells[name] = {"part": "dummy loads", "switched_ff": 0.0}
        cells[name]["unit"] = "clock network"

# Unnamed logic takes the unit that most of its net neighbours have
members = collections.defaultdict(list)
for name, cell in cells.items():
    for net in cell["nets"]:
        members[net].append(name)
for sweep in range(40):
    changed = 0
    for name, cell in cells.items():
        if cell["unit"] is not None:
            continue
        votes = collections.Counter()
        for net in cell["nets"]:
            if len(members[net]) > 64:
                continue
            for other in members[net]:
                unit = cells[other]["unit"]
                if unit is not None and unit != "clock network":
                    votes[unit] += 1
        if votes:
            cell["new"] = votes.most_common(1)[0][0]
    for cell in cells.values():
        if "new" in cell:
            cell["unit"] = cell.pop("new")
            changed += 1
    if changed == 0:
        break


# ============================================================================
# Tables
# ============================================================================

def read_run(folder):
    table = os.path.join(folder, "power", "instances.tsv")
    report = os.path.join(folder, "report.json")
    for path in (table, report):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    power = {}
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {table}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[plain(fields[0])] = float(fields[5]) * 1e3
    figures = json.load(open(report)).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report} has no power_mw")
    return power, figures


runs = [(folder, *read_run(folder)) for folder in run_dirs]
missing = [name for name in clock_cells if name not in runs[0][1]]
if missing:
    fail(f"{len(missing)} clock cells have no power, for example {missing[0]}")

print("groups (mW)")
for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "leakage_power_mw"):
    print(f"  {key:24s}" + "".join(f"{figures[key]:12.3f}" for _, _, figures in runs))

print("units (mW; cells, area um2)")
units = collections.defaultdict(lambda: [0, 0.0])
for name, cell in cells.items():
    units[cell["unit"] or "unassigned"][0] += 1
    units[cell["unit"] or "unassigned"][1] += cell["area"]
for unit in sorted(units):
    totals = [sum(power.get(name, 0.0) for name, cell in cells.items() if (cell["unit"] or "unassigned") == unit) for _, power, _ in runs]
    print(f"  {unit:26s} {units[unit][0]:7d} {units[unit][1]:11.0f}" + "".join(f"{total:10.3f}" for total in totals))

print("clock network parts (cells, area um2, switched fF, mW)")
parts = collections.defaultdict(lambda: [0, 0.0, 0.0])
for name, cell in clock_cells.items():
    entry = parts[cell["part"]]
    entry[0] += 1
    entry[1] += cells[name]["area"]
    entry[2] += cell["switched_ff"]
for part in sorted(parts):
    totals = [sum(power[name] for name, cell in clock_cells.items() if cell["part"] == part) for _, power, _ in runs]
    count, area, switched = parts[part]
    print(f"  {part:18s} {count:5d} {area:9.0f} {switched:9.0f}" + "".join(f"{total:10.3f}" for total in totals))
totals = [sum(power[name] for name in clock_cells) for _, power, _ in runs]
print(f"  {'sum':18s} {len(clock_cells):5d} {sum(cells[name]['area'] for name in clock_cells):9.0f} "
      f"{sum(cell['switched_ff'] for cell in clock_cells.values()):9.0f}" + "".join(f"{total:10.3f}" for total in totals))
masters = collections.Counter(cells[name]["master"] for name in clock_cells)
print("clock cells by master: " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
