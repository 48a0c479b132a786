# ----------------------------------------------------------------------------
# cpd_locator.toml
# Sign-off of the locator block, all-macro BIST power
# ----------------------------------------------------------------------------

include = "signoff/cpd_locator_common.toml"

# ============================================================================
# Power workload
# ============================================================================

# The power workload is the heavier of a full correlation run and an
# all-macro BIST. On route-4 eco2 as rebuilt at 8c7a518 the fault-free BIST
# (test=bist) drew 114.2 mW over its window, 2.05 times the 55.8 mW of the
# correlation run, and its drop was 14% higher on VDD (0.42% against 0.37%)
# and 19% higher on VSS (0.55% against 0.46%), so the BIST window is the
# one signed off for drop. The correlation run has a configuration of its
# own (cpd_locator_workload.toml). Both run the core clock at 7.5 ns.
[vars]
power_run  = "test=bist,period_ns=7.5"
power_from = "bist_start_ns"
power_to   = "bist_end_ns"

# Energy per cycle at most 5% above release 1.2's 98.67 mW at 120 MHz,
# scaled to 133.33 MHz
[[goal]]
figure = "power_mw"
max    = 115.12
