# ----------------------------------------------------------------------------
# capture.sdc
# Scan capture mode
# ----------------------------------------------------------------------------

set constraints [file dirname [info script]]

source $constraints/clocks_test.sdc
source $constraints/test_controls.sdc

# Test controls
# The TAP holds the SCAN instruction as in shift. scan_en is left free here,
# so its change between shift and capture is timed for setup and hold at
# every scan flop against its port budget.
set_case_analysis 1 $scan_mode_pin
set_case_analysis 0 $bist_mode_pin

source $constraints/environment.sdc
source $constraints/ports.sdc
source $constraints/resets.sdc
