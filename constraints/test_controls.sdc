# ----------------------------------------------------------------------------
# test_controls.sdc
# TAP mode flops that the modes hold by case analysis
# ----------------------------------------------------------------------------

# scan_mode and bist_mode are flops of the TAP on falling TCK, left out of the
# scan chains. The modes set them at their outputs.
set scan_mode_pin [get_pins {u_tap.scan_mode$*/Q}]
set bist_mode_pin [get_pins {u_tap.bist_mode$*/Q}]
