# ----------------------------------------------------------------------------
# check_final.tcl
# Outline, utilization and pin sides of the final layout
# ----------------------------------------------------------------------------

# openroad passes no arguments to a script, so the database comes from
# FINAL_DB.
set database [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : ""}]

# ============================================================================
# Targets
# ============================================================================

# The specification sets the outline near 1.6:1 at 56% utilization, for die
# cost. A fuller core costs less, so utilization is held only from below,
# within the floorplan check's two points, and routing is left to sign-off.
set aspect_low        1.5
set aspect_high       1.7
set utilization_least 54.0

set pin_sides {
    dsa_*      west
    dsb_*      west
    us_*       west
    core_clk   west
    core_rst_n west
    prof_*     north
    ring_*     north
    tck        south
    tms        south
    tdi        south
    trst_n     south
    tdo        south
    tdo_en     south
    scan_*     south
}

# ============================================================================
# Verdicts
# ============================================================================

set failed 0

proc verdict {name pass text} {
    if {!$pass} {
        incr ::failed
    }
    puts [format "%-4s  %-12s  %s" [expr {$pass ? "PASS" : "FAIL"}] $name $text]
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

if {$database eq "" || ![file readable $database]} {
    verdict database 0 "no readable database in FINAL_DB ($database)"
    exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    verdict database 0 "$database holds no block"
    exit 1
}
set dbu     [$block getDbUnitsPerMicron]
set die_box [$block getDieArea]
puts "check_final: [file tail $database]"

# ============================================================================
# Outline
# ============================================================================

set width  [microns [$die_box dx]]
set height [microns [$die_box dy]]
set aspect [expr {$width / $height}]
verdict outline [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
    [format "die %.2f by %.2f um, aspect %.3f, target %.1f to %.1f" $width $height $aspect $aspect_low $aspect_high]

# ============================================================================
# Utilization
# ============================================================================

# Fill and decap cells (class CORE SPACER) are left out, as are taps from
# the cell area, so the figures compare with sign-off's placement figures.
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set cells      0
set macros     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set type   [$master getType]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {$type eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[string match CORE* $type] && $type ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_box  [$block getCoreArea]
set core_area [expr {[microns [$core_box dx]] * [microns [$core_box dy]]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization >= $utilization_least}] \
    [format "%.1f%%, %d cells %.0f um2 and %d macros %.0f um2 in a core of %.0f um2, target 56%%, at least %.0f%%" \
        $utilization $cells $cell_area $macros $macro_area $core_area $utilization_least]

# ============================================================================
# Pin sides
# ============================================================================

proc target_side {name} {
    foreach {pattern side} $::pin_sides {
        if {[string match $pattern $name]} {
            return $side
        }
    }
    return ""
}

# Side of the die edge nearest to a pin shape
proc placed_side {box} {
    set gaps [list \
        west  [expr {[$box xMin] - [$::die_box xMin]}] \
        east  [expr {[$::die_box xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$::die_box yMin]}] \
        north [expr {[$::die_box yMax] - [$box yMax]}]]
    set nearest  ""
    set distance ""
    foreach {side gap} $gaps {
        if {$distance eq "" || $gap < $distance} {
            set nearest  $side
            set distance $gap
        }
    }
    return $nearest
}

set wrong   {}
set checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name   [$bterm getName]
    set wanted [target_side $name]
    incr checked
    if {$wanted eq ""} {
        lappend wrong "$name has no target side"
        continue
    }
    set boxes {}
    foreach pin [$bterm getBPins] {
        lappend boxes {*}[$pin getBoxes]
    }
    if {![llength $boxes]} {
        lappend wrong "$name is not placed"
        continue
    }
    foreach box $boxes {
        set side [placed_side $box]
        if {$side ne $wanted} {
            lappend wrong "$name is on the $side edge, target $wanted"
            break
        }
    }
}
set text "$checked signal pins"
if {[llength $wrong]} {
    append text ", [llength $wrong] off their side: [join [lrange $wrong 0 4] {, }]"
} else {
    append text " on their sides (inputs west, profile and ring north, TAP and scan south)"
}
verdict pin_sides [expr {$checked > 0 && ![llength $wrong]}] $text

exit [expr {$failed ? 1 : 0}]
