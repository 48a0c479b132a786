# =============================================================================
# decap.tcl
# Decap cells at the clock drivers and in the densest logic
# =============================================================================

source [file join [file dirname [info script]] logic_areas.tcl]

# Shared with the procedures below
global block site_width row_height origin_y bin_sites bin_levels starts ends busy orient masters narrowest allowance placed count

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Budget
# -----------------------------------------------------------------------------

# Capacitance in pF between VDD and VSS at 1.2 V, simulated with the kit's
# transistor models at the typical corner, since the Liberty gives none.
set decap_cells {
    sg13g2_decap_8 0.0355
    sg13g2_decap_4 0.0179
}

# A clock edge may pull the rails together by at most 10% of VDD, which
# needs 1.15 nF between them. The idle nets give about 0.5 nF, and the rest
# is shared as the clock drivers and the registers' clock pins draw the
# edge's charge in the correlation run.
set clock_budget_pf 350.0
set logic_budget_pf 300.0

# Decaps take at most half of the free sites of any 40 um square, so that
# hold buffers and the repair rounds still find room, and none is placed in
# the regions in front of the SRAM pins.
set bin_um      40
set bin_share   0.5
set clock_reach 40

# -----------------------------------------------------------------------------
# Free sites
# -----------------------------------------------------------------------------

set rows         [$block getRows]
set site_width   [[[lindex $rows 0] getSite] getWidth]
set row_height   [[[lindex $rows 0] getSite] getHeight]
set origin_y     [$core yMin]
set bin_sites    [expr {int($bin_um * $dbu / $site_width)}]
set bin_levels   [expr {int(round($bin_um * $dbu / double($row_height)))}]

foreach row $rows {
    set box   [$row getBBox]
    set level [expr {([$box yMin] - $origin_y) / $row_height}]
    if {[$box xMin] % $site_width || [$box xMax] % $site_width || ([$box yMin] - $origin_y) % $row_height} {
        utl::error FLW 1050 "Row [$row getName] is off the site grid"
    }
    lappend spans($level) [list [expr {[$box xMin] / $site_width}] [expr {[$box xMax] / $site_width}]]
    set orient($level) [$row getOrient]
}

proc mark_busy {x0 y0 x1 y1} {
    set first [expr {max(0, ($y0 - $::origin_y) / $::row_height)}]
    set last  [expr {($y1 - $::origin_y - 1) / $::row_height}]
    set s0 [expr {$x0 / $::site_width}]
    set s1 [expr {($x1 + $::site_width - 1) / $::site_width}]
    for {set level $first} {$level <= $last} {incr level} {
        lappend ::busy($level) [list $s0 $s1]
    }
}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    mark_busy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        mark_busy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Free runs of each row as sorted lists of starts and ends, in sites, and
# the row sites and free sites of each square
foreach level [array names spans] {
    set taken [lsort -integer -index 0 [expr {[info exists busy($level)] ? $busy($level) : {}}]]
    set starts($level) {}
    set ends($level)   {}
    foreach span [lsort -integer -index 0 $spans($level)] {
        lassign $span s0 s1
        set cursor $s0
        foreach run $taken {
            lassign $run b0 b1
            if {$b1 <= $cursor || $b0 >= $s1} {
                continue
            }
            if {$b0 > $cursor} {
                lappend starts($level) $cursor
                lappend ends($level) $b0
            }
            set cursor [expr {max($cursor, $b1)}]
        }
        if {$cursor < $s1} {
            lappend starts($level) $cursor
            lappend ends($level) $s1
        }
        for {set site $s0} {$site < $s1} {set site $stop} {
            set stop [expr {min($s1, ($site / $bin_sites + 1) * $bin_sites)}]
            dict incr row_sites [expr {$site / $bin_sites}],[expr {$level / $bin_levels}] [expr {$stop - $site}]
        }
    }
    foreach s0 $starts($level) s1 $ends($level) {
        for {set site $s0} {$site < $s1} {set site $stop} {
            set stop [expr {min($s1, ($site / $bin_sites + 1) * $bin_sites)}]
            dict incr free_sites [expr {$site / $bin_sites}],[expr {$level / $bin_levels}] [expr {$stop - $site}]
        }
    }
}
dict for {key sites} $free_sites {
    dict set allowance $key [expr {int($bin_share * $sites)}]
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set masters {}
foreach {name capacitance} $decap_cells {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 1051 "No master $name"
    }
    lappend masters [list $master [expr {[$master getWidth] / $site_width}] $capacitance]
}
set narrowest [lindex [lsort -integer -index 1 $masters] 0 1]
set placed    [dict create]
set count     0

# Places decaps on the free sites nearest a point, within a reach in sites
# and rows, until the capacitance is met or no site is left in reach, and
# returns the capacitance placed. Each decap is set on free sites rather
# than legalized, because the legalizer moves placed cells to make room.
# It is locked, because remove_fillers in the repair rounds removes every
# CORE SPACER cell that is not, and the kit's decaps are of that class.
proc place_near {x level reach_sites reach_levels wanted prefix} {
    set done 0.0
    while {$done < $wanted} {
        set best {}
        for {set row [expr {$level - $reach_levels}]} {$row <= $level + $reach_levels} {incr row} {
            if {![info exists ::starts($row)] || ![llength $::starts($row)]} {
                continue
            }
            set index [lsearch -sorted -integer -bisect $::starts($row) [expr {$x + $reach_sites}]]
            for {} {$index >= 0} {incr index -1} {
                set s0 [lindex $::starts($row) $index]
                set s1 [lindex $::ends($row) $index]
                if {$s1 <= $x - $reach_sites} {
                    break
                }
                if {$s1 - $s0 < $::narrowest} {
                    continue
                }
                foreach cell $::masters {
                    lassign $cell master width capacitance
                    if {$s1 - $s0 >= $width} {
                        break
                    }
                }
                set site [expr {min(max($x, $s0), $s1 - $width)}]
                set key  [expr {$site / $::bin_sites}],[expr {$row / $::bin_levels}]
                if {![dict exists $::allowance $key] || [dict get $::allowance $key] < $width} {
                    continue
                }
                set cost [expr {abs($site - $x) * $::site_width + abs($row - $level) * $::row_height}]
                if {$best eq {} || $cost < [lindex $best 0]} {
                    set best [list $cost $row $index $site $cell $key]
                }
            }
        }
        if {$best eq {}} {
            break
        }

        lassign $best cost row index site cell key
        lassign $cell master width capacitance
        set inst [odb::dbInst_create $::block $master ${prefix}_[incr ::count]]
        $inst setOrient $::orient($row)
        $inst setLocation [expr {$site * $::site_width}] [expr {$::origin_y + $row * $::row_height}]
        $inst setPlacementStatus LOCKED
        dict incr ::placed [$master getName]
        dict incr ::allowance $key [expr {-$width}]
        set done [expr {$done + $capacitance}]

        # The run loses the cell's sites
        set s0 [lindex $::starts($row) $index]
        set s1 [lindex $::ends($row) $index]
        set runs {}
        if {$site > $s0} {
            lappend runs $s0 $site
        }
        if {$site + $width < $s1} {
            lappend runs [expr {$site + $width}] $s1
        }
        set ::starts($row) [lreplace $::starts($row) $index $index {*}[dict keys $runs]]
        set ::ends($row)   [lreplace $::ends($row) $index $index {*}[dict values $runs]]
    }
    return $done
}

# -----------------------------------------------------------------------------
# Clock drivers
# -----------------------------------------------------------------------------

# Each buffer, inverter and gate that drives a clock net gets a share of
# the clock budget in proportion to the capacitance of its net.
estimate_parasitics -placement
set drivers {}
set total_load 0.0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
        continue
    }
    # Names from the netlist keep their brackets escaped, and new ones do not
    set plain [string map {\\[ [ \\] ]} [$net getName]]
    set timed [get_nets -quiet [string map {[ \\[ ] \\]} $plain]]
    if {![llength $timed]} {
        utl::error FLW 1052 "Clock net [$net getName] is not in the timer"
    }
    set load [$timed capacitance [sta::cmd_scene] max]
    lappend drivers [list [$driver getInst] $load]
    set total_load [expr {$total_load + $load}]
}
if {![llength $drivers] || $total_load <= 0} {
    utl::error FLW 1053 "No clock drivers to place decaps beside"
}

set reach_sites  [expr {int($clock_reach * $dbu / $site_width)}]
set reach_levels [expr {int($clock_reach * $dbu / $row_height)}]
set clock_placed 0.0
set short 0
foreach entry $drivers {
    lassign $entry inst load
    set box    [$inst getBBox]
    set x      [expr {([$box xMin] + [$box xMax]) / 2 / $site_width}]
    set level  [expr {([$box yMin] - $origin_y) / $row_height}]
    set wanted [expr {$clock_budget_pf * $load / $total_load}]
    set got    [place_near $x $level $reach_sites $reach_levels $wanted decap_clock]
    set clock_placed [expr {$clock_placed + $got}]
    if {$got < $wanted} {
        incr short
    }
}
utl::info FLW 1054 [format "%.1f pF of decap beside %d clock drivers (%.1f pF of clock nets), %d of them short of their share" \
    $clock_placed [llength $drivers] [expr {$total_load * 1e12}] $short]

# -----------------------------------------------------------------------------
# Densest logic
# -----------------------------------------------------------------------------

# Each area takes a share of the logic budget in proportion to its
# registers, placed in its densest 40 um squares first.
set areas [logic_areas $block]
set registers [dict create]
set total_registers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    lassign [$inst getLocation] x y
    set area [area_at $areas $x $y]
    if {$area ne ""} {
        dict incr registers $area
        incr total_registers
    }
}

set logic_placed 0.0
foreach area $areas {
    lassign $area name x0 y0 x1 y1
    if {![dict exists $registers $name]} {
        continue
    }
    set wanted [expr {$logic_budget_pf * [dict get $registers $name] / $total_registers}]

    # Squares of the area by the share of their row sites that cells take,
    # before any decap
    set squares {}
    dict for {key sites} $row_sites {
        lassign [split $key ,] bin_x bin_y
        set x [expr {($bin_x * $bin_sites + $bin_sites / 2) * $site_width}]
        set y [expr {$origin_y + ($bin_y * $bin_levels + $bin_levels / 2) * $row_height}]
        if {[area_at [list $area] $x $y] eq ""} {
            continue
        }
        set free [expr {[dict exists $free_sites $key] ? [dict get $free_sites $key] : 0}]
        lappend squares [list $key [expr {1.0 - double($free) / $sites}]]
    }

    set got 0.0
    foreach square [lsort -real -decreasing -index 1 $squares] {
        if {$got >= $wanted} {
            break
        }
        lassign [split [lindex $square 0] ,] bin_x bin_y
        set x     [expr {$bin_x * $bin_sites + $bin_sites / 2}]
        set level [expr {$bin_y * $bin_levels + $bin_levels / 2}]
        set got [expr {$got + [place_near $x $level [expr {$bin_sites / 2}] [expr {$bin_levels / 2}] \
            [expr {$wanted - $got}] decap_logic]}]
    }
    set logic_placed [expr {$logic_placed + $got}]
    utl::info FLW 1055 [format "%s: %.1f pF of decap for %d registers" $name $got [dict get $registers $name]]
}

# -----------------------------------------------------------------------------
# Supplies and check
# -----------------------------------------------------------------------------

global_connect
check_placement -verbose

set area 0.0
dict for {name cells} $placed {
    set master [[ord::get_db] findMaster $name]
    set area [expr {$area + $cells * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
utl::info FLW 1056 [format "%s, %.1f pF between VDD and VSS in %.0f um2" $placed \
    [expr {$clock_placed + $logic_placed}] $area]
