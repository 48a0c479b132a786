# ----------------------------------------------------------------------------
# bist.sdc
# Memory BIST mode
# ----------------------------------------------------------------------------

set constraints [file dirname [info script]]

source $constraints/clocks_functional.sdc
source $constraints/test_controls.sdc

# Test controls
# BIST runs at the functional clocks with the TAP holding the BIST
# instruction, which sets bist_mode and clears scan_mode.
set_case_analysis 0 $scan_mode_pin
set_case_analysis 1 $bist_mode_pin
set_case_analysis 0 [get_ports scan_en]

source $constraints/environment.sdc
source $constraints/ports.sdc
source $constraints/resets.sdc
source $constraints/crossings.sdc
source $constraints/crossings_hold.sdc
