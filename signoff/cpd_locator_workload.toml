# ----------------------------------------------------------------------------
# cpd_locator_workload.toml
# Power and drop of the locator in a correlation run
# ----------------------------------------------------------------------------

include = "signoff/cpd_locator_common.toml"

# ============================================================================
# Power workload
# ============================================================================

# The window runs from the start to the end of the bench's correlation run.
[vars]
power_run  = "test=workload,period_ns=7.5"
power_from = "run_start_ns"
power_to   = "run_end_ns"

# Energy per cycle at most 5% above release 1.2's 35.17 mW at 120 MHz,
# scaled to 133.33 MHz
[[goal]]
figure = "power_mw"
max    = 41.03
