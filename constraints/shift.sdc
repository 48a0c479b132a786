# ----------------------------------------------------------------------------
# shift.sdc
# Scan shift mode
# ----------------------------------------------------------------------------

set constraints [file dirname [info script]]

source $constraints/clocks_test.sdc
source $constraints/test_controls.sdc

# Test controls
# The TAP holds the SCAN instruction, which sets scan_mode and clears
# bist_mode, and the tester keeps scan_en high for the whole shift.
set_case_analysis 1 $scan_mode_pin
set_case_analysis 0 $bist_mode_pin
set_case_analysis 1 [get_ports scan_en]

source $constraints/environment.sdc
source $constraints/ports.sdc
source $constraints/resets.sdc
