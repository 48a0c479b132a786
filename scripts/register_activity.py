#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# register_activity.py
# Load activity of each register bank in the workload
# ----------------------------------------------------------------------------

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser()
parser.add_argument("--release", choices=["1.0", "1.1"], default="1.1",
                    help="register banks and clock gates of this release's RTL")
parser.add_argument("--rtl", default=str(root / "rtl"), help="folder of the RTL sources")
parser.add_argument("--test", default="workload", help="bench run whose FIGURE lines bound the window")
parser.add_argument("--work", default=str(root / "build/register_activity"))
parser.add_argument("--out", default="", help="file for the table, besides standard output")
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--gates", action="store_true",
                    help="also count the open cycles of every cpd_clock_gate instance")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"register_activity: FAIL {message}")


# ============================================================================
# Register banks
# ============================================================================

# A bank is a named register, or a group loaded under one condition, in one
# instance. Its load condition is written in the instance's own signals and
# holds in both releases. A gate is the clock gate of the bank (an instance
# of the wrapper, or the gated clock as the instance sees it) from the
# release given after the @, and its open cycles are counted at its output.
BANKS = []


def bank(scope, label, registers, load="1'b1", gate="", since="1.0", clock="core_clk"):
    BANKS.append(dict(scope=scope, label=label, registers=registers, load=load,
                      gate=gate, since=since, clock=clock))


# Sample input
bank("u_sample_align", "holdoff", ["holdoff"], "accept || holdoff != 5'd0")
bank("u_sample_align", "instant flags", ["instant_valid", "skew_event"])
bank("u_sample_align", "sample capture", ["a_sample", "b_sample", "us_sample"], "accept",
     "u_sample_gate@1.1")

bank("u_sample_store", "instant counter", ["instant"], "accept", "u_sample_gate@1.1")
bank("u_sample_store", "write flags", ["store_write", "period_start", "ev_dropped_instant"])
bank("u_sample_store", "period block", ["period_block"], "completes_block")
bank("u_sample_store", "sample registers", ["store_instant", "store_reference", "store_upstream"],
     "accept", "u_sample_gate@1.1")
bank("u_sample_store", "reference count", ["reference_count"],
     "counts_clear || reference_restart || (accept && ref_epoch == epoch && reference_count != 12'd4095)",
     "u_count_gate@1.1")
bank("u_sample_store", "upstream blocks", ["upstream_blocks"],
     "counts_clear || (completes_block && upstream_blocks != 2'd2)")

# Reference generator
bank("u_reference_gen", "step decodes",
     ["step", "angle_step", "angle_iteration", "cordic_step", "gain_sum", "gain_round", "ref_valid"])
bank("u_reference_gen", "NCO phase", ["phase"], "instant_valid", "u_instant_gate@1.1")
bank("u_reference_gen", "rounding controls",
     ["negate", "lane1_invert", "round_negate", "final_write", "plain_write", "write_to_imag"])
bank("u_reference_gen", "instant registers",
     ["second_held", "gain_held", "third_order", "quadrant", "us_held", "epoch_held"],
     "instant_valid", "u_clock_gate@1.0 u_instant_gate@1.1")
bank("u_reference_gen", "lane products", ["lane0_high", "lane0_low", "lane1_high", "lane1_low"],
     "instant_valid || busy", "u_clock_gate@1.0")
bank("u_reference_gen", "lane sums", ["sum_held", "gain_im_held"],
     "instant_valid || busy", "u_clock_gate@1.0", since="1.1")
bank("u_reference_gen", "CORDIC shift selects",
     ["select_even_re", "select_even_im", "select_odd_re", "select_odd_im",
      "select_both_re", "select_both_im", "select_carry_re", "select_carry_im"],
     "instant_valid || busy", "u_clock_gate@1.0", since="1.1")
bank("u_reference_gen", "CORDIC angle", ["angle", "turn_even", "turn_odd"],
     "instant_valid || angle_step", "u_clock_gate@1.0 u_angle_gate@1.1")
bank("u_reference_gen", "vector, real", ["vector_re"],
     "cordic_step || instant_valid || ((final_write || plain_write) && !write_to_imag) || gain_round",
     "u_clock_gate@1.0 u_vector_real_gate@1.1")
bank("u_reference_gen", "vector, imaginary", ["vector_im"],
     "cordic_step || instant_valid || ((final_write || plain_write) && write_to_imag) || gain_round",
     "u_clock_gate@1.0 u_vector_imag_gate@1.1")
bank("u_reference_gen", "lane B operands", ["lane0_b", "lane1_b"],
     "instant_valid || step == 5'd1 || step == 5'd5 || step == 5'd4 || step == 5'd7",
     "u_clock_gate@1.0 u_operand_gate@1.1")

# Scheduler
bank("u_scheduler", "working settings",
     ["work_offset", "work_product", "work_frequency", "work_gain", "work_run_length",
      "work_fwd_scale", "work_inv_scale", "work_mac_shift", "work_out_shift", "epoch"],
     "start_accept", "u_settings_gate@1.1")
bank("u_scheduler", "run state",
     ["run_state", "step", "reprime", "readout_aborting", "twiddles_loaded", "run_done",
      "block_index", "first_block", "phase_start", "phase_kind", "engine_cancel"])
bank("u_scheduler", "events",
     ["ev_start_refused", "ev_overrun", "ev_run_aborted", "ev_profile_aborted", "ev_skipped_block"])
bank("u_scheduler", "block count", ["block_count"],
     "(run_state == 2'd0 && start_accept)"
     " || (run_state == 2'd2 && !stop && step == 2'd2 && engine_phase_done)",
     "u_count_gate@1.1")
bank("u_scheduler", "longest period", ["max_block_cycles"],
     "(run_state == 2'd0 && start_accept)"
     " || (run_state == 2'd2 && !stop && step == 2'd3 && engine_phase_done"
     " && period_cycles > max_block_cycles)",
     "u_longest_gate@1.1")
bank("u_scheduler", "period cycles", ["period_cycles"],
     "period_cycles != 16'hFFFF || period_start")

# Register file
bank("u_register_file", "access state", ["state", "ack", "tw_req"])
bank("u_register_file", "reply and twiddle payload",
     ["ack_code", "ack_rdata", "tw_we", "tw_addr", "tw_wdata"],
     "serve || (state == 2'd2 && tw_done)", "u_clock_gate@1.0")
bank("u_register_file", "offset", ["hold_offset"], "register_write && req_addr == 16'h0004",
     "u_offset_gate@1.1")
bank("u_register_file", "product", ["hold_product"], "register_write && req_addr == 16'h0005")
bank("u_register_file", "frequency", ["hold_frequency"], "register_write && req_addr == 16'h0006",
     "u_frequency_gate@1.1")
bank("u_register_file", "reference gain", ["hold_gain"], "register_write && req_addr == 16'h0007",
     "u_gain_gate@1.1")
bank("u_register_file", "run length", ["hold_run_length"], "register_write && req_addr == 16'h0008",
     "u_run_length_gate@1.1")
bank("u_register_file", "FFT scale", ["hold_fwd_scale", "hold_inv_scale"],
     "register_write && req_addr == 16'h0009", "u_scale_gate@1.1")
bank("u_register_file", "shifts", ["hold_mac_shift", "hold_out_shift"],
     "register_write && req_addr == 16'h000A", "u_shift_gate@1.1")
bank("u_register_file", "commands", ["cmd_start", "cmd_stop", "cmd_twiddles_loaded"])
bank("u_register_file", "error flags", ["errors"], "error_events != 10'd0 || error_clear != 10'd0",
     "u_error_gate@1.1")
bank("u_register_file", "skipped blocks", ["skipped_blocks"],
     "ev_skipped_block && skipped_blocks != 16'hFFFF", "u_skipped_gate@1.1")
bank("u_register_file", "dropped instants", ["dropped_instants"],
     "ev_dropped_instant && dropped_instants != 16'hFFFF", "u_dropped_gate@1.1")
bank("u_register_file", "skew count", ["skew_count"],
     "ev_stream_skew && skew_count != 16'hFFFF", "u_skew_gate@1.1")

# Engine
bank("u_engine.u_sequencer", "pass state", ["active", "done", "transform_kind", "pass", "issued_all"])
bank("u_engine.u_sequencer", "butterfly index", ["index"],
     "!cancel && (start || issue || (active && issued_all && !pipeline_draining))", "u_index_gate@1.1")
bank("u_engine.u_sequencer", "window position", ["position"], "!cancel && (start || issue)",
     "u_position_gate@1.1")
bank("u_engine.u_sequencer", "tag valid", ["tag_valid"])
bank("u_engine.u_sequencer", "tag pipeline", ["tag_index", "tag_dl_select", "tag_upper"], "1'b1",
     "datapath_clk@1.1")
bank("u_engine", "operands", ["operand_a", "operand_b", "twiddle_entry", "twiddle_upper"],
     "transform_active", "u_datapath_gate@1.0")
bank("u_engine", "saturation events", ["ev_fft_saturation", "ev_readout_saturation"])
for stage, registers in enumerate([
        ["sum_real", "sum_imag", "diff_real", "diff_imag", "cosine", "sine"],
        ["real_high_sum", "real_high_carry", "real_low_sum", "real_low_carry", "imag_high_sum",
         "imag_high_carry", "imag_low_sum", "imag_low_carry", "sum_scaled_real", "sum_scaled_imag"],
        ["product_real", "product_imag", "sum_aligned_real", "sum_aligned_imag"],
        ["result_0", "result_1", "saturated"]], start=1):
    bank("u_engine", f"butterfly stage {stage}", [f"u_butterfly.{name}" for name in registers],
         "transform_active", "u_datapath_gate@1.0")
bank("u_engine", "readout scaled average",
     ["u_readout.scaled_a", "u_readout.scaled_b", "u_readout.scaled_saturated"],
     "transform_active", "u_datapath_gate@1.0 u_average_gate@1.1")

bank("u_engine.u_accumulator", "visit control", ["active", "done", "issued_all", "overwrite"])
bank("u_engine.u_accumulator", "visit counter", ["visit"], "!cancel && (start || issue)", "u_visit_gate@1.1")
bank("u_engine.u_accumulator", "tag valid", ["tag_valid"])
bank("u_engine.u_accumulator", "tag pipeline", ["tag_bin", "tag_parity"], "1'b1",
     "u_datapath_gate@1.1")
bank("u_engine.u_accumulator", "MAC pipeline",
     ["upstream_real", "upstream_imag", "reference_real", "reference_imag",
      "real_real_nibble", "imag_imag_nibble", "real_imag_nibble", "imag_real_nibble",
      "real_real_high", "real_real_low", "imag_imag_high", "imag_imag_low",
      "real_imag_high", "real_imag_low", "imag_real_high", "imag_real_low",
      "product_real", "product_imag", "shifted_real", "shifted_imag",
      "term_real", "term_imag", "term_saturated"],
     "active", "u_datapath_gate@1.0")
bank("u_engine.u_accumulator", "saturation event", ["saturation_event"])
bank("u_engine.u_accumulator", "ACC enables", ["acc_en", "acc_we"])
bank("u_engine.u_accumulator", "ACC address", ["acc_addr"])
bank("u_engine.u_accumulator", "ACC write data", ["acc_wdata"], "mac_write != 2'b00",
     "u_write_gate@1.1")

bank("u_engine.u_readout", "read tags", ["tag_parity", "tag_last"])
for entry in range(4):
    bank("u_engine.u_readout", f"queue entry {entry}",
         [f"queue_data[{entry}]", f"queue_last[{entry}]"],
         f"push && write_pointer == 2'd{entry}", f"g_queue[{entry}].u_entry_gate@1.1")
bank("u_engine.u_readout", "queue pointers", ["write_pointer", "read_pointer", "queue_count"])
bank("u_engine.u_readout", "profile output", ["prof_tvalid", "prof_tdata", "prof_tlast"],
     "flush || load_output")
bank("u_engine.u_readout", "stream state",
     ["reading", "completing", "stream_started", "stream_done", "tag_valid"])
bank("u_engine.u_readout", "issued lag", ["issue_lag"], "stream_start || (!flush && issue)",
     "u_issue_gate@1.1")
bank("u_engine.u_readout", "popped lag", ["popped"], "stream_start || (!flush && !finished && pop)",
     "u_popped_gate@1.1")

# Macro ports
bank("u_engine.u_ports", "UB and DL enables", ["ub_en", "ub_we", "dl_en", "dl_we"])
bank("u_engine.u_ports", "UB address", ["ub_addr"])
bank("u_engine.u_ports", "DL address", ["dl_addr"])
bank("u_engine.u_ports", "sample write data", ["ub_data", "ub_mask_high", "dl_data", "dl_mask_high"],
     "store_write", "u_store_gate@1.1")
bank("u_engine.u_ports", "WB and CR enables", ["wb_en", "wb_we", "cr_en", "cr_we"])
bank("u_engine.u_ports", "WB address", ["wb_addr"])
bank("u_engine.u_ports", "CR address", ["cr_addr"])
bank("u_engine.u_ports", "WB and CR write data", ["wdata_even", "wdata_odd"],
     "seq_wb_write != 4'd0 || seq_cr_write != 2'd0", "u_result_gate@1.1")
bank("u_engine.u_ports", "TW control", ["tw_en", "tw_macro_we", "tw_pending", "tw_done"])
bank("u_engine.u_ports", "TW address", ["tw_macro_addr"])
bank("u_engine.u_ports", "TW write data", ["tw_macro_wdata"], "tw_req", "u_twiddle_gate@1.1")

# Macro wrappers, in BIST index order
MACROS = ["u_dl0", "u_dl1", "u_dl2", "u_dl3", "u_ub", "u_wb0", "u_wb1", "u_wb2", "u_wb3",
          "u_tw", "u_cr0", "u_cr1", "u_acc0", "u_acc1"]
for macro in MACROS:
    bank(macro, "read data", ["rdata"], "1'b1", "u_read_gate@1.1")
    bank(macro, "read flag", ["read_done"], since="1.1")
    bank(macro, "BIST enable pipeline", ["bist_enable_macro", "bist_enable_last", "bist_enable_settled"])
    bank(macro, "BIST fail", ["bist_fail"], "bist_clear || mismatch")

# BIST controller
bank("u_bist", "control", ["state", "mode_last", "request_last", "requested", "bist_accepted",
                           "aborted", "guard_count", "bist_en", "bist_active", "bist_done",
                           "bist_start"])
bank("u_bist", "fail bits", ["bist_fail"],
     "start || state == 3'd2 || state == 3'd3 || state == 3'd4", "u_clock_gate@1.1")
bank("u_bist", "command registers",
     ["element", "phase", "address", "bist_clear", "bist_men", "bist_men_tw", "bist_we",
      "bist_re", "bist_wdata_bit", "read_pending", "read_pending_tw", "expect_pending",
      "bist_compare", "bist_compare_tw", "bist_expect_bit"],
     "busy", "u_clock_gate@1.0")

# Ring node, on ring_clk
bank("u_ring_node", "frame position", ["in_frame", "position", "frame_mine", "frame_write"],
     clock="ring_clk")
bank("u_ring_node", "frame payload", ["frame_addr", "frame_wdata", "frame_held"],
     "payload_byte && !queued", clock="ring_clk")
bank("u_ring_node", "request payload", ["req_addr", "req_wdata", "req_write"], "raise",
     clock="ring_clk")
bank("u_ring_node", "handshake", ["req", "queued", "payload_missed", "waiting", "reply_ready",
                                  "core_lost"], clock="ring_clk")
bank("u_ring_node", "reply", ["reply_code", "reply_data"], "capture", clock="ring_clk")
bank("u_ring_node", "forwarding", ["status_code", "ring_out_data", "ring_out_valid", "ring_out_start"],
     clock="ring_clk")

# TAP, on tck
bank("u_tap", "controller and instruction", ["state", "ir_shift", "ir", "bist_mode", "bist_request",
                                             "scan_mode", "start_pending"], clock="tck")
bank("u_tap", "data register", ["dr_shift"], "state == 4'h6 || state == 4'h2", clock="tck")
bank("u_tap", "test data output", ["tdo", "tdo_en"], clock="tck")

selected = [entry for entry in BANKS if entry["since"] <= arguments.release]
for entry in selected:
    gates = [spec.partition("@") for spec in entry["gate"].split()]
    names = [name for name, _, since in gates if since <= arguments.release]
    entry["gate"] = names[-1] if names else ""

# ============================================================================
# Monitor
# ============================================================================

work = pathlib.Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)

CLOCKS = ["core_clk", "ring_clk", "tck"]


def qualify(expression, scope):
    # Every name is the instance's own, sized literals and members aside
    return re.sub(r"(?<![\w'$.])([A-Za-z_]\w*)", lambda match: f"{scope}.{match.group(1)}", expression)


lines = [
    "module register_activity;",
    "",
    "    cpd_locator_tb tb ();",
    "",
    "    real from_ns = -1.0;",
    "    real to_ns   = -1.0;",
    "",
    "    initial begin",
    "        void'($value$plusargs(\"activity_from_ns=%f\", from_ns));",
    "        void'($value$plusargs(\"activity_to_ns=%f\", to_ns));",
    "    end",
    "",
    "    function automatic bit window();",
    "        return ($realtime >= from_ns) && ($realtime < to_ns);",
    "    endfunction",
    "",
]
for clock in CLOCKS:
    lines += [
        f"    longint cycles_{clock} = 0;",
        f"    always @(posedge tb.dut.{clock}) if (window()) cycles_{clock}++;",
    ]
lines.append("")

for index, entry in enumerate(selected):
    scope = f"tb.dut.{entry['scope']}"
    value = "{" + ", ".join(f"{scope}.{register}" for register in entry["registers"]) + "}"
    load = qualify(entry["load"], scope)
    opens = 0 if entry["gate"] else -1
    lines += [
        f"    // {entry['scope']}, {entry['label']}",
        f"    longint loads_{index}   = 0;",
        f"    longint changes_{index} = 0;",
        f"    longint opens_{index}   = {opens};",
        f"    logic [1023:0] last_{index};",
        f"    always @(posedge tb.dut.{entry['clock']}) begin",
        f"        if (window() && ({load})) loads_{index}++;",
        f"        if (window() && 1024'({value}) !== last_{index}) changes_{index}++;",
        f"        last_{index} = 1024'({value});",
        "    end",
    ]
    if entry["gate"]:
        gate = entry["gate"]
        # A gate is an instance of the wrapper, or a gated clock net itself
        clock = f"{scope}.{gate}" if gate.endswith("clk") else f"{scope}.{gate}.gated_clk"
        lines.append(f"    always @(posedge {clock}) if (window()) opens_{index}++;")
    lines.append("")

lines.append("    final begin")
lines.append("        $display(\"ACTIVITY_CYCLES %0d %0d %0d\", "
             + ", ".join(f"cycles_{clock}" for clock in CLOCKS) + ");")
for index, entry in enumerate(selected):
    scope = f"tb.dut.{entry['scope']}"
    value = "{" + ", ".join(f"{scope}.{register}" for register in entry["registers"]) + "}"
    lines.append(f"        $display(\"ACTIVITY_BANK {index} %0d %0d %0d %0d\", $bits({value}), "
                 f"loads_{index}, changes_{index}, opens_{index});")
lines += ["    end", "", "endmodule", ""]

# Every clock gate instance, found by binding a counter to the wrapper, so
# that a gate missing from the bank list is still counted
if arguments.gates:
    lines += [
        "module gate_activity_probe (input logic gated_clk);",
        "",
        "    real    from_ns = -1.0;",
        "    real    to_ns   = -1.0;",
        "    longint opens   = 0;",
        "",
        "    initial begin",
        "        void'($value$plusargs(\"activity_from_ns=%f\", from_ns));",
        "        void'($value$plusargs(\"activity_to_ns=%f\", to_ns));",
        "    end",
        "",
        "    always @(posedge gated_clk) if (($realtime >= from_ns) && ($realtime < to_ns)) opens++;",
        "",
        "    final $display(\"ACTIVITY_GATE %m %0d\", opens);",
        "",
        "endmodule",
        "",
        "bind cpd_clock_gate gate_activity_probe u_activity_probe (.gated_clk(gated_clk));",
        "",
    ]
(work / "monitor.sv").write_text("\n".join(lines))

# Clock gate cell, as a latch and an AND
(work / "cells.sv").write_text("""module sg13g2_slgcp_1 (output logic GCLK, input logic CLK, input logic GATE, input logic SCE);
    logic enable_latch;
    always_latch if (!CLK) enable_latch = GATE | SCE;
    assign GCLK = CLK & enable_latch;
endmodule
""")

# ============================================================================
# Build
# ============================================================================

if not os.environ.get("PDK_ROOT"):
    fail("PDK_ROOT is not set")
sram_core = pathlib.Path(os.environ["PDK_ROOT"]) / \
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
if not sram_core.is_file():
    fail(f"{sram_core} is missing")

design = json.loads((root / "design.json").read_text())
core_period_ns = next(c["period_ns"] for c in design["clocks"] if c["port"] == "core_clk")
rtl = pathlib.Path(arguments.rtl)
sources = [str(rtl / pathlib.Path(name).name) for name in design["files"]]
for source in sources:
    if not pathlib.Path(source).is_file():
        fail(f"{source} is missing")
bench = sorted(str(path) for path in (root / "tb").glob("*.sv"))

build = [
    "verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
    "--x-initial", "unique", "--x-assign", "unique",
    "--cc", "--main", "--exe", "--build", "-j", str(arguments.jobs),
    "--Mdir", str(work / "obj"), "--prefix", "Vactivity", "--top-module", "register_activity",
    "-o", "activity",
    str(work / "cells.sv"), str(sram_core), *sources, *bench, str(work / "monitor.sv"),
]
with open(work / "build.log", "w") as log:
    status = subprocess.run(build, cwd=root, stdout=log, stderr=subprocess.STDOUT).returncode
if status != 0:
    missing = re.findall(r"Can't find definition of '[^']*'[^\n]*", (work / "build.log").read_text())
    detail = f" ({missing[0]})" if missing else ""
    fail(f"Verilator build failed{detail}, a listed bank or gate may be missing, see {work}/build.log")

# ============================================================================
# Runs
# ============================================================================

# The first run gives the window from the bench's own FIGURE lines, and the
# second counts inside it. The bench is deterministic for one seed.
def run(name, extra):
    command = [str(work / "obj/activity"), "+verilator+seed+1", f"+test={arguments.test}",
               f"+period_ns={core_period_ns}", *extra]
    log_path = work / f"{name}.log"
    with open(log_path, "w") as log:
        subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    text = log_path.read_text()
    if "BENCH PASS" not in text:
        fail(f"the bench run {arguments.test} did not pass, see {log_path}")
    figures = dict(re.findall(r"^FIGURE (run_start_ns|run_end_ns) (\d+)", text, re.M))
    if sorted(figures) != ["run_end_ns", "run_start_ns"]:
        fail(f"{log_path} lacks the FIGURE lines run_start_ns and run_end_ns")
    return text, int(figures["run_start_ns"]), int(figures["run_end_ns"])


_, start_ns, end_ns = run("window", [])
if end_ns <= start_ns:
    fail(f"the window {start_ns} to {end_ns} ns is empty")
text, start_again, end_again = run("count", [f"+activity_from_ns={start_ns}", f"+activity_to_ns={end_ns}"])
if (start_again, end_again) != (start_ns, end_ns):
    fail("the two runs gave different windows")

cycles_line = re.search(r"^ACTIVITY_CYCLES (\d+) (\d+) (\d+)", text, re.M)
if not cycles_line:
    fail("the monitor printed no cycle counts")
cycles = dict(zip(CLOCKS, (int(value) for value in cycles_line.groups())))
if cycles["core_clk"] == 0:
    fail("no core_clk cycle fell in the window")

counts = {}
for index, bits, loads, changes, opens in re.findall(
        r"^ACTIVITY_BANK (\d+) (\d+) (\d+) (\d+) (-?\d+)", text, re.M):
    counts[int(index)] = (int(bits), int(loads), int(changes), int(opens))
if sorted(counts) != list(range(len(selected))):
    fail("the monitor did not report every bank")
for index, (bits, _, _, _) in counts.items():
    if bits > 1024:
        fail(f"{selected[index]['scope']}, {selected[index]['label']} is wider than the monitor's 1,024 bits")

# ============================================================================
# Table
# ============================================================================


def percent(count, total):
    return f"{100.0 * count / total:6.2f}"


header = (f"{'instance':<22} {'bank':<26} {'flops':>5} {'clock':<8} {'loads':>7} {'load %':>6} "
          f"{'changes':>7} {'chg %':>6} {'gate':<26} {'open %':>6}")
rows = [
    f"Register activity, release {arguments.release} RTL ({rtl}), bench run {arguments.test}",
    f"Window {start_ns} to {end_ns} ns (FIGURE run_start_ns to run_end_ns): "
    f"{cycles['core_clk']} core_clk, {cycles['ring_clk']} ring_clk and {cycles['tck']} tck cycles",
    "loads: cycles in which the bank's load condition is true; changes: cycles in which its value",
    "changes; open: cycles in which its clock gate passes an edge; percentages of its clock's cycles",
    "",
    header,
    "-" * len(header),
]
total_flops = 0
for index, entry in enumerate(selected):
    bits, loads, changes, opens = counts[index]
    total = cycles[entry["clock"]]
    gate = entry["gate"] or "-"
    opened = percent(opens, total) if opens >= 0 else "     -"
    rows.append(f"{entry['scope']:<22} {entry['label']:<26} {bits:>5} {entry['clock']:<8} "
                f"{loads:>7} {percent(loads, total)} {changes:>7} {percent(changes, total)} "
                f"{gate:<26} {opened}")
    total_flops += bits
rows.append("-" * len(header))
rows.append(f"{len(selected)} banks, {total_flops} flops")

# Clock gates
if arguments.gates:
    gates = []
    for path, opens in re.findall(r"^ACTIVITY_GATE (\S+) (\d+)", text, re.M):
        path = re.sub(r"^register_activity\.tb\.dut\.", "", path)
        gates.append((re.sub(r"\.u_activity_probe$", "", path), int(opens)))
    if not gates:
        fail("the monitor reported no clock gate")
    header = f"{'clock gate':<44} {'opens':>7} {'open %':>6}"
    rows += ["", "Clock gates, open cycles as a percentage of core_clk cycles", "", header,
             "-" * len(header)]
    for path, opens in sorted(gates):
        rows.append(f"{path:<44} {opens:>7} {percent(opens, cycles['core_clk'])}")
    rows.append("-" * len(header))
    rows.append(f"{len(gates)} clock gates")

table = "\n".join(rows) + "\n"
print(table, end="")
if arguments.out:
    pathlib.Path(arguments.out).write_text(table)
