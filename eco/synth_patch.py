#!/usr/bin/env python3
# =============================================================================
# synth_patch.py
# Release 1.2 change applied to release 1.1's synthesised netlist
# =============================================================================

# The equivalence check compares the final netlist with a synthesised one.
# Synthesis of the patched RTL maps the flat design afresh, and its
# multipliers then differ in structure from release 1.1's, which the final
# netlist keeps. This script therefore applies the change of
# eco/metal_eco.tcl, gate for gate, to release 1.1's synthesised netlist,
# with new cells named after the spares that the layout uses. The rtl
# check proves the final netlist equal to the patched RTL itself.

import pathlib
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = pathlib.Path(source).read_text()

module_end = text.rindex("endmodule")
instance_pattern = re.compile(r"^  (\S+) (\\\S+ |\S+) \((.*?)\);\n", re.M | re.S)
instances = {match.group(2).strip().lstrip("\\"): match for match in instance_pattern.finditer(text, 0, module_end)}
edits = []
new_cells = []
new_wires = []


def fail(message):
    sys.exit(f"synth_patch: {message}")


def pins(name):
    match = instances.get(name)
    if match is None:
        fail(f"no instance {name}")
    return match, dict(re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", match.group(3), re.S))


# An escaped identifier ends at a space
def net_of(name, pin):
    connections = pins(name)[1]
    if pin not in connections:
        fail(f"{name} has no pin {pin}")
    net = connections[pin].strip()
    return f"{net} " if net.startswith("\\") else net


def move_pin(name, pin, net):
    match, connections = pins(name)
    if pin not in connections:
        fail(f"{name} has no pin {pin}")
    edits.append((match, pin, net))


def gate(name, cell, inputs, output):
    wire = f"rev2_{output}"
    new_wires.append(wire)
    connections = [f".{pin}({net})" for pin, net in inputs] + [f".{output_pin(cell)}({wire})"]
    new_cells.append(f"  {cell} {name} ({', '.join(connections)});\n")
    return wire


def output_pin(cell):
    return "X" if cell.startswith(("sg13g2_mux2", "sg13g2_buf")) else "Y"


# =============================================================================
# STATUS bit 8, errors_pending
# =============================================================================

flags = [net_of(f"u_register_file.errors[{bit}]$_DFF_PN0_", "Q") for bit in range(10)]
status_select = net_of("_148794_", "B2")
partial = net_of("_148472_", "A2")

c3 = "spare_band_C_3"
r4 = "spare_R4_gap_1"
none_01 = gate(f"{r4}_nor2_1", "sg13g2_nor2_2", [("A", flags[0]), ("B", flags[1])], "errors_01_n")
none_23 = gate(f"{c3}_nor2_1", "sg13g2_nor2_2", [("A", flags[2]), ("B", flags[3])], "errors_23_n")
none_45 = gate(f"{c3}_nor2_2", "sg13g2_nor2_2", [("A", flags[4]), ("B", flags[5])], "errors_45_n")
none_67 = gate(f"{c3}_nor2_3", "sg13g2_nor2_2", [("A", flags[6]), ("B", flags[7])], "errors_67_n")
none_89 = gate(f"{c3}_nor2_4", "sg13g2_nor2_2", [("A", flags[8]), ("B", flags[9])], "errors_89_n")
any_0_3 = gate(f"{c3}_nand2_1", "sg13g2_nand2_2", [("A", none_01), ("B", none_23)], "errors_0_3")
any_4_7 = gate(f"{c3}_nand2_2", "sg13g2_nand2_2", [("A", none_45), ("B", none_67)], "errors_4_7")
none_0_3 = gate(f"{c3}_inv_1", "sg13g2_inv_2", [("A", any_0_3)], "errors_0_3_n")
none_4_7 = gate(f"{c3}_inv_3", "sg13g2_inv_2", [("A", any_4_7)], "errors_4_7_n")
any_0_7 = gate(f"{c3}_nand2_3", "sg13g2_nand2_2", [("A", none_0_3), ("B", none_4_7)], "errors_0_7")
none_0_7 = gate(f"{c3}_inv_4", "sg13g2_inv_2", [("A", any_0_7)], "errors_0_7_n")
pending = gate(f"{c3}_nand2_4", "sg13g2_nand2_2", [("A", none_0_7), ("B", none_89)], "errors_pending")
term_n = gate(f"{r4}_nand2_1", "sg13g2_nand2_2", [("A", status_select), ("B", pending)], "status_8_n")
term = gate(f"{c3}_inv_2", "sg13g2_inv_2", [("A", term_n)], "status_8")
merged = gate(f"{c3}_mux2_2", "sg13g2_mux2_1", [("A0", partial), ("A1", term), ("S", term)], "read_8_partial")
move_pin("_148472_", "A2", merged)

# =============================================================================
# ID low byte 0x02
# =============================================================================

id_select = net_of("_148799_", "B1")
bit1_or = net_of("_148785_", "A")
id_bit1 = gate(f"{r4}_mux2_2", "sg13g2_mux2_1", [("A0", bit1_or), ("A1", id_select), ("S", id_select)], "read_1_id")
move_pin("_148785_", "A", id_bit1)
move_pin("_148799_", "B1", "1'b0")

# =============================================================================
# IDCODE version 2
# =============================================================================

bit28_flop = "u_tap.dr_shift[28]$_DFFE_PN0P_"
capture_idcode = net_of("_145514_", "B1")
bit28_next = net_of(bit28_flop, "D")
bit29_hold = net_of("_145501_", "B1")
bit28_next_n = gate(f"{r4}_inv_1", "sg13g2_inv_2", [("A", bit28_next)], "idcode_28_n")
bit28_term = gate(f"{r4}_nor2_2", "sg13g2_nor2_2", [("A", bit28_next_n), ("B", capture_idcode)], "idcode_28")
move_pin(bit28_flop, "D", bit28_term)
move_pin("_145514_", "B1", "1'b0")
bit29_term = gate(f"{r4}_mux2_1", "sg13g2_mux2_1", [("A0", bit29_hold), ("A1", "1'b0"), ("S", capture_idcode)], "idcode_29")
move_pin("_145501_", "B1", bit29_term)

# =============================================================================
# Netlist
# =============================================================================

# Pin edits from the end, so that earlier offsets stay valid
for match, pin, net in sorted(edits, key=lambda edit: edit[0].start(3), reverse=True):
    body = match.group(3)
    changed, count = re.subn(rf"\.{pin}\((.*?)\)", f".{pin}({net})", body, count=1, flags=re.S)
    if count != 1:
        fail(f"cannot move {match.group(2).strip()}/{pin}")
    text = text[:match.start(3)] + changed + text[match.end(3):]

module_end = text.rindex("endmodule")
declarations = "".join(f"  wire {wire};\n" for wire in new_wires)
text = text[:module_end] + declarations + "".join(new_cells) + text[module_end:]
pathlib.Path(target).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(target).write_text(text)
print(f"synth_patch: {len(new_cells)} cells added, {len(edits)} pins moved, written to {target}")
