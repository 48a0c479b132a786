# ----------------------------------------------------------------------------
# func.sdc
# Functional mode
# ----------------------------------------------------------------------------

set constraints [file dirname [info script]]

source $constraints/clocks_functional.sdc
source $constraints/test_controls.sdc

# Test controls
# In functional operation scan_mode and scan_en are low. bist_mode is left
# free, because the TAP starts and aborts BIST while the core runs, and its
# path into the BIST synchronizer is a crossing that must stay bounded.
set_case_analysis 0 $scan_mode_pin
set_case_analysis 0 [get_ports scan_en]

source $constraints/environment.sdc
source $constraints/ports.sdc
source $constraints/resets.sdc
source $constraints/crossings.sdc
source $constraints/crossings_hold.sdc
