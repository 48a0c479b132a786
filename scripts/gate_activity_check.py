#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_activity_check.py
# Clock gate activity against the specification
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import subprocess
import sys
import time

root = pathlib.Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default=str(root / "rtl"), help="folder of the RTL sources")
parser.add_argument("--specification", default=str(root / "doc/specification.rst"))
parser.add_argument("--work", default=str(root / "build/gate_activity_check"))
parser.add_argument("--jobs", type=int, default=3)
arguments = parser.parse_args()

started = time.monotonic()

# The table states each share to one decimal, so a correctly rounded figure
# lies within 0.05 of the measurement. One unit of the last digit is allowed,
# so that a truncated figure still passes. A figure between the two is
# passed and marked.
TOLERANCE = 0.1
ROUNDING = 0.05

SECTION = "Activity and gated banks"
COLUMN = "clocked in 1.3 (%)"


def fail(message):
    print(f"FAIL gate_activity_check: {message} ({time.monotonic() - started:.0f} s)")
    sys.exit(1)


# ============================================================================
# Stated activity
# ============================================================================

def instance(unit):
    return ".".join(f"u_{part}" for part in unit.split("."))


def read_table(path):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the specification: {error}")

    # Section, up to the next heading
    heading = re.compile(r"^(\d+(\.\d+)*)\s+" + re.escape(SECTION) + r"\s*$")
    starts = [index for index, line in enumerate(lines) if heading.match(line)]
    if len(starts) != 1:
        fail(f"the specification has {len(starts)} sections titled '{SECTION}'")
    number = heading.match(lines[starts[0]]).group(1)
    body = []
    for index in range(starts[0] + 2, len(lines)):
        underline = index + 1 < len(lines) and re.fullmatch(r"([-=~^])\1{2,}", lines[index + 1])
        if lines[index].strip() and underline and len(lines[index + 1]) >= len(lines[index].rstrip()):
            break
        body.append(lines[index])

    # Simple tables of the section
    borders = [index for index, line in enumerate(body) if re.fullmatch(r"=+( +=+)+ *", line)]
    for first, second, third in zip(borders, borders[1:], borders[2:]):
        if body[first] != body[second] or body[second] != body[third]:
            continue
        columns = [match.start() for match in re.finditer(r"=+", body[first])]

        def cells(line):
            bounds = columns[1:] + [None]
            return [line[start:end].strip() for start, end in zip(columns, bounds)]

        header = [" ".join(cells(line)[position] for line in body[first + 1:second]).strip()
                  for position in range(len(columns))]
        if COLUMN not in header:
            continue
        for name in ("unit", "bank", "gate"):
            if name not in header:
                fail(f"the table of section {number} has no column '{name}'")
        rows = [cells(line) for line in body[second + 1:third] if line.strip()]
        return number, header, rows
    fail(f"section {number} of the specification has no table with a column '{COLUMN}'")


number, header, rows = read_table(arguments.specification)
unit_column = header.index("unit")
bank_column = header.index("bank")
gate_column = header.index("gate")
share_column = header.index(COLUMN)

stated = {}
banks = {}
for row in rows:
    label = f"{row[unit_column]}, {row[bank_column]}"
    match = re.fullmatch(r"(?:([\w.]+)\s+)?``([\w.\[\]]+)``", row[gate_column])
    if not re.fullmatch(r"[\w.]+", row[unit_column]) or not match:
        fail(f"cannot read the gate of '{label}' in section {number}: '{row[gate_column]}'")
    try:
        share = float(row[share_column])
    except ValueError:
        fail(f"cannot read the share of '{label}' in section {number}: '{row[share_column]}'")
    path = f"{instance(match.group(1) or row[unit_column])}.{match.group(2)}"
    if path in stated and stated[path] != share:
        fail(f"section {number} gives {path} both {stated[path]} and {share} %")
    stated[path] = share
    banks.setdefault(path, []).append(row[bank_column])
if not stated:
    fail(f"the table of section {number} has no rows")

# ============================================================================
# Measured activity
# ============================================================================

work = pathlib.Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
command = [sys.executable, str(root / "scripts/register_activity.py"), "--gates",
           "--rtl", arguments.rtl, "--work", str(work / "activity"),
           "--out", str(work / "activity.txt"), "--jobs", str(arguments.jobs)]
log_path = work / "register_activity.log"
try:
    with open(log_path, "w") as log:
        status = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT,
                                timeout=1500).returncode
except subprocess.TimeoutExpired:
    fail(f"register_activity.py ran past 1,500 s, see {log_path}")
if status != 0:
    reason = [line for line in log_path.read_text().splitlines() if "FAIL" in line]
    fail(f"register_activity.py stopped ({reason[-1] if reason else f'status {status}'}), see {log_path}")

table = (work / "activity.txt").read_text()
banks_part, _, gates_part = table.partition("\nClock gates,")
window = re.search(r"^Window .*: (\d+) core_clk", banks_part, re.M)
count = re.search(r"^(\d+) clock gates$", gates_part, re.M)
measured = {path: int(opens) for path, opens in re.findall(r"^(u_\S+)\s+(\d+)\s+\d+\.\d+$", gates_part, re.M)}
if not window or int(window.group(1)) == 0:
    fail(f"no core_clk cycles in the window, see {work}/activity.txt")
if not count or int(count.group(1)) != len(measured) or not measured:
    fail(f"cannot read the clock gates from {work}/activity.txt")
cycles = int(window.group(1))

# ============================================================================
# Comparison
# ============================================================================

print(f"Clock gate activity of {arguments.rtl} in the workload run, {cycles} core_clk cycles, "
      f"against section {number} of the specification, tolerance {TOLERANCE} pp")
print()
title = f"{'result':<6}  {'clock gate':<44}  {'stated %':>8}  {'measured %':>10}  {'difference':>10}  bank"
print(title)
print("-" * len(title))

off = []
unlisted = []
unmeasured = []
for path in sorted(set(stated) | set(measured)):
    bank = ", ".join(banks.get(path, []))
    if path not in measured:
        unmeasured.append(path)
        print(f"{'FAIL':<6}  {path:<44}  {stated[path]:>8.1f}  {'-':>10}  {'-':>10}  {bank}, not measured")
        continue
    share = 100.0 * measured[path] / cycles
    if path not in stated:
        unlisted.append(path)
        print(f"{'FAIL':<6}  {path:<44}  {'-':>8}  {share:>10.3f}  {'-':>10}  not listed in section {number}")
        continue
    difference = share - stated[path]
    result = "PASS"
    remark = ""
    if abs(difference) > TOLERANCE:
        result = "FAIL"
        off.append(path)
    elif abs(difference) > ROUNDING:
        remark = f", rounds to {share:.1f}"
    print(f"{result:<6}  {path:<44}  {stated[path]:>8.1f}  {share:>10.3f}  {difference:>+10.3f}  {bank}{remark}")
print("-" * len(title))

elapsed = time.monotonic() - started
total = len(set(stated) | set(measured))
if off or unlisted or unmeasured:
    print(f"FAIL gate_activity_check: of {total} clock gates, {len(off)} off by more than {TOLERANCE} pp, "
          f"{len(unlisted)} not listed in section {number}, {len(unmeasured)} not measured ({elapsed:.0f} s)")
    sys.exit(1)
print(f"PASS gate_activity_check: {total} clock gates within {TOLERANCE} pp of section {number} ({elapsed:.0f} s)")
