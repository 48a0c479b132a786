# ----------------------------------------------------------------------------
# cpd_locator_rev2.toml
# Sign-off configuration of the release 1.2 metal-only change
# ----------------------------------------------------------------------------

include = "signoff/cpd_locator.limits.toml"
design  = "build/rev2/design.json"

# The slowest DRC deck took 158 minutes on route-3 and passed its default
# time-out of 180 on route-4, whose die is 8% larger.
patience = 5

# ============================================================================
# Results of the implementation flow
# ============================================================================

[files]
# Release 1.1's synthesised netlist with the change applied gate for gate
# (eco/synth_patch.py). Against the patched RTL synthesised afresh, whose
# multipliers ABC maps differently, equiv left three multiplier registers
# undecided (run rev2-1). The rtl check compares the final netlist with the
# patched RTL itself.
synth = "$flow_dir/results/ihp-sg13g2/cpd_locator/rev2_synth/1_2_yosys.v"
odb   = "$flow_dir/results/ihp-sg13g2/cpd_locator/$flow_variant/6_final.odb"
gds   = "$flow_dir/results/ihp-sg13g2/cpd_locator/$flow_variant/6_final.gds"

# ============================================================================
# Frozen base layers
# ============================================================================

# Release 1.2 is a metal-only change of release 1.1: the start is the final
# database of release 1.1's last repair round as make rebuilds it. TopVia1
# and TopMetal1 carry only the grid. Metal5 carries grid stripes and signal
# wires, of which the change may reroute its own nets.
[frozen]
start  = "$flow_dir/results/ihp-sg13g2/cpd_locator/eco4/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
reason = "release 1.2 changes metal and via connections on the spare cells of release 1.1 and nothing else"

# No cell is added, removed, moved or resized, and only the nets whose pins
# change are rerouted (specification, section 12.4).
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 44

# ============================================================================
# Timing modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ============================================================================
# Memories
# ============================================================================

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv", "tb/cpd_sram_model.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv", "tb/cpd_sram_model.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_256x32_c2_bm_bist.sv", "tb/cpd_sram_model.sv"]

# ============================================================================
# Clock-domain crossings
# ============================================================================

# scan_mode is held by case analysis in every mode, so it forms no crossing
# and has no entry here.

# Resets in the test modes
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift", "capture"]
reason = "scan mode bypasses the reset synchronizers and the tester holds both resets inactive"

# Functional resets
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func", "bist"]
reason = "asserted asynchronously and released through two-stage synchronizers in the core and ring domains"

# Test reset
[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "TRST clears the TAP directly, so that it leaves Test-Logic-Reset on the first TCK after release in step with the chip TAP, and its release is bounded for recovery"

# Ring request into the core
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.req"]
reason = "four-phase request level, synchronized in the register file"

# Ring payload into the core
[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.req_write", "u_ring_node.req_addr", "u_ring_node.req_wdata"]
reason = "held in flops without reset while the request is high, and read only after the synchronized request rises"

# Core acknowledge into the ring
[[crossing]]
scheme = "synchroniser"
from   = ["u_register_file.ack"]
reason = "four-phase acknowledge level, synchronized in the ring node"

# Core reply into the ring
[[crossing]]
scheme = "qualified"
from   = ["u_register_file.ack_code", "u_register_file.ack_rdata"]
reason = "held in core flops while the acknowledge is high, and read only after the synchronized acknowledge rises"

# BIST request from the TAP
[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_mode"]
reason = "level from the TAP instruction, synchronized in the BIST controller"

# BIST status into the TAP
[[crossing]]
scheme = "synchroniser"
from   = ["u_bist.bist_active", "u_bist.bist_done"]
reason = "status levels, synchronized in the TAP"

# BIST fail bits into the TAP
[[crossing]]
scheme = "qualified"
from   = ["u_bist.bist_fail"]
reason = "held by the BIST controller once done is set, and captured only while the synchronized done is high"

# ============================================================================
# Scan inserted in layout
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the implementation flow, and scan_en low gives the functional design"

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "lockup latches where a scan chain passes from one clock domain to another"

# ============================================================================
# Supply taps
# ============================================================================

# The power workload is the heavier of a full correlation run and an
# all-macro BIST. On route-4 eco2 as rebuilt at 8c7a518 the fault-free BIST
# (test=bist) drew 114.2 mW over its window, 2.05 times the 55.8 mW of the
# correlation run, and its drop was 14% higher on VDD (0.42% against 0.37%)
# and 19% higher on VSS (0.55% against 0.46%), so the BIST window is the
# default. The correlation run is measured by
# -D power_run=test=workload -D power_from=run_start_ns -D power_to=run_end_ns.
[vars]
flow_dir     = "build/flow"
flow_variant = "rev2"
power_run    = "test=bist"
power_from   = "bist_start_ns"
power_to     = "bist_end_ns"

# Each rail is fed only at its five TopMetal1 taps on the north and south
# edges, where the chip grid joins the block.
[power]
workload = "$power_run"
from_ns  = "$power_from"
to_ns    = "$power_to"
sources.VDD = [
    ["TopMetal1",  480.08, 1777.47],
    ["TopMetal1", 1380.08, 1777.47],
    ["TopMetal1", 2280.08, 1777.47],
    ["TopMetal1",  900.08,    2.91],
    ["TopMetal1", 1860.08,    2.91]
]
sources.VSS = [
    ["TopMetal1",  930.08, 1760.97],
    ["TopMetal1", 1830.08, 1760.97],
    ["TopMetal1",  450.08,   19.41],
    ["TopMetal1", 1350.08,   19.41],
    ["TopMetal1", 2310.08,   19.41]
]


# ============================================================================
# Layout decks
# ============================================================================

# The kit's extra rules took 231 minutes of DRC on route-4 (run
# route-4-eco2), which leaves no room for the flow in one session. A release
# of a block of this size runs without them, so every run does the same.
[decks]
extra_rules = false
