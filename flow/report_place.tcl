# =============================================================================
# report_place.tcl
# Placement figures and slow-corner timing
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Area
set core_area  [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
utl::info FLW 951 [format "Core %.2f x %.2f um, %.3f mm2" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [expr {$core_area / 1e6}]]
utl::info FLW 952 [format "%d cells, %.0f um2 of cells, %.0f um2 of macros" $cells $cell_area $macro_area]
utl::info FLW 953 [format "Utilization %.1f%%, cell density outside the macros %.1f%%" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# Timing
# Setup binds at the slow corner, so the worst setup figures are its own.
set timing $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -digits 3
report_wns -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $timing
report_checks -path_delay max -scenes slow -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
check_setup -verbose

# DEF for the layout picture
write_def $::env(RESULTS_DIR)/3_place.def
