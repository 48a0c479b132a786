# =============================================================================
# pdn.tcl
# Power grid on Metal1, Metal5 and TopMetal1
# =============================================================================

# Supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# The ring's north and south sides are on Metal5, so the TopMetal1 taps that
# leave the ring for the die edge cross the other rail without a short.
# Metal5 straps stay off the logic bands: running parallel to the Metal1
# rails they reach no cell, and beside a rail they block its via stack up to
# TopMetal1. With only five taps a rail, the ring and the straps are made wide
# so that the ring spreads each tap's current sideways to the straps.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring    -grid core -layers {Metal5 TopMetal1} -widths {30.0 30.0} \
                -spacings {3.0 3.0} -core_offsets {3.0 3.0}

add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe  -grid core -layer TopMetal1 -width 16.0 -spacing 14.0 -pitch 60.0 -offset 20.0 \
                -extend_to_core_ring

# A stack as wide as the strap closes Metal2 and Metal4 at every rail under
# it, which took half the vertical routing tracks of the logic (zero-capacity
# cells in run fp-1). Four columns of cuts carry a rail's current.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# The SRAM supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4 across
# the whole macro. Metal5 straps cross them and meet the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
} -grid_over_boundary -voltage_domains CORE

add_pdn_stripe  -grid sram -layer Metal5 -width 2.0 -spacing 4.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
