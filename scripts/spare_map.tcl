# ----------------------------------------------------------------------------
# spare_map.tcl
# Spare cell list for metal-only changes
# ----------------------------------------------------------------------------

# openroad passes no arguments to a script, so the inputs come from
# SPARE_DB (a final .odb, or a .def read over the kit's LEFs), SPARE_CSV
# and SPARE_SOURCE (the run named in the list).
set root     [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(SPARE_DB)]     ? $::env(SPARE_DB)     : ""}]
set listing  [expr {[info exists ::env(SPARE_CSV)]    ? $::env(SPARE_CSV)    : "$root/doc/spare_cells.csv"}]
set source   [expr {[info exists ::env(SPARE_SOURCE)] ? $::env(SPARE_SOURCE) : ""}]

proc fail {text} {
    puts "FAIL spare_map: $text"
    exit 1
}

# ============================================================================
# Layout
# ============================================================================

if {$database eq "" || ![file readable $database]} {
    fail "no readable database in SPARE_DB ($database)"
}
if {[file extension $database] eq ".def"} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
    read_lef $platform/sg13g2_tech.lef
    read_lef $platform/sg13g2_stdcell.lef
    foreach lef [glob -nocomplain $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef] {
        read_lef $lef
    }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]
source $root/flow/logic_areas.tcl
set areas [logic_areas $block]

# ============================================================================
# Spares
# ============================================================================

# A spare is free while every output is open. Ties are listed with their
# cluster, since a change frees an input by taking it off its tie.
set rows    {}
set pins    {}
set gates   [dict create]
set free    [dict create]
foreach area $areas {
    dict set gates [lindex $area 0] 0
    dict set free  [lindex $area 0] 0
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_.+_\d+)_([a-z0-9]+)_\d+$} $name -> cluster kind]} {
        continue
    }
    set state [expr {$kind eq "tie" ? "" : "free"}]
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && $kind ne "tie"} {
            set state used
        }
        if {[$term getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set net   [expr {[$term getNet] eq "NULL" ? "" : [[$term getNet] getName]}]
        set boxes {}
        foreach geometry [$term getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] eq "Metal1"} {
                lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        lappend pins [list $name [[$term getMTerm] getName] $net $boxes]
    }
    lassign [$inst getLocation] x y
    set area [area_at $areas $x $y]
    if {$area eq ""} {
        set area outside
        dict incr gates $area 0
        dict incr free $area 0
    }
    if {$kind ne "tie"} {
        dict incr gates $area
        if {$state eq "free"} {
            dict incr free $area
        }
    }
    lappend rows [list $cluster $name [[$inst getMaster] getName] $kind $state $area \
        [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]] [$inst getOrient]]
}

if {![llength $rows]} {
    fail "$database holds no spare cell"
}
set empty {}
dict for {area count} $gates {
    if {$count == 0} {
        lappend empty $area
    }
}
if {[llength $empty]} {
    fail "no spare gate in [join $empty {, }]"
}

# ============================================================================
# Pin access
# ============================================================================

# A Via1 dropped on a pin lands at least a wire width of Metal1 and Metal2,
# spaced from every other net. The other nets' Metal1 and Metal2 shapes
# (wires, patches, via landings and the power grid) are therefore grown by
# half the layer's width plus its spacing, and a pin is covered when they
# leave no point of its Metal1 free. The router's access points are not
# used, because they are found before the wires that cover them are laid.
set tech  [[ord::get_db] getTech]
set reach [dict create]
foreach layer {Metal1 Metal2} {
    set routing [$tech findLayer $layer]
    dict set reach $layer [expr {[$routing getWidth] / 2 + [$routing getSpacing]}]
}

# Pins by 10 um bucket
set bucket  [expr {10 * $dbu}]
set margin  [tcl::mathfunc::max {*}[dict values $reach]]
set buckets [dict create]
set index   0
foreach pin $pins {
    foreach box [lindex $pin 3] {
        lassign $box x0 y0 x1 y1
        for {set i [expr {($x0 - $margin) / $bucket}]} {$i <= ($x1 + $margin) / $bucket} {incr i} {
            for {set j [expr {($y0 - $margin) / $bucket}]} {$j <= ($y1 + $margin) / $bucket} {incr j} {
                dict lappend buckets $i,$j $index
            }
        }
    }
    incr index
}

proc obstruct {net layer x0 y0 x1 y1} {
    global reach bucket buckets pins blockages
    set grow [dict get $reach $layer]
    set x0 [expr {$x0 - $grow}]
    set y0 [expr {$y0 - $grow}]
    set x1 [expr {$x1 + $grow}]
    set y1 [expr {$y1 + $grow}]
    set near {}
    for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
        for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
            if {[dict exists $buckets $i,$j]} {
                lappend near {*}[dict get $buckets $i,$j]
            }
        }
    }
    foreach index [lsort -unique -integer $near] {
        if {[lindex $pins $index 2] eq $net} {
            continue
        }
        foreach box [lindex $pins $index 3] {
            lassign $box px0 py0 px1 py1
            if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
                dict lappend blockages $index [list $net $layer $x0 $y0 $x1 $y1]
                break
            }
        }
    }
}

# Metal1 and Metal2 boxes of each via, about its origin
proc via_boxes {via} {
    global landings
    set name [$via getName]
    if {![dict exists $landings $name]} {
        set boxes {}
        foreach box [$via getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer in {Metal1 Metal2}} {
                lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set landings $name $boxes
    }
    return [dict get $landings $name]
}

proc obstruct_via {net via x y} {
    foreach box [via_boxes $via] {
        lassign $box layer x0 y0 x1 y1
        obstruct $net $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    }
}

# Routed wires
set blockages [dict create]
set landings  [dict create]
set path      [odb::dbWirePath]
set segment   [odb::dbWirePathShape]
set walk      [odb::dbWirePathItr]
set routed    0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    set name [$net getName]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $segment]} {
            set shape [$segment cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                obstruct_via $name $via {*}[$shape getViaXY]
            } else {
                set layer [[$shape getTechLayer] getName]
                if {$layer in {Metal1 Metal2}} {
                    obstruct $name $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            }
        }
    }
}

if {!$routed} {
    fail "$database holds no routed wire to check the spare pins against"
}

# Power grid
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                obstruct_via $name $via {*}[$box getViaXY]
            } elseif {[[$box getTechLayer] getName] in {Metal1 Metal2}} {
                obstruct $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# Covered pins
set covered [dict create]
set findings {}
dict for {index obstacles} $blockages {
    lassign [lindex $pins $index] instance pin net boxes
    set open [odb::newSetFromRect {*}[lindex $boxes 0]]
    foreach box [lrange $boxes 1 end] {
        set open [odb::orSet $open [odb::newSetFromRect {*}$box]]
    }
    set owners {}
    foreach obstacle $obstacles {
        lassign $obstacle owner layer x0 y0 x1 y1
        set open [odb::subtractSet $open [odb::newSetFromRect $x0 $y0 $x1 $y1]]
        lappend owners "$owner $layer"
    }
    if {![llength [odb::getRectangles $open]]} {
        dict lappend covered $instance $pin
        lappend findings "$instance $pin ([join [lsort -unique $owners] {, }])"
    }
}
foreach finding [lsort $findings] {
    puts "spare_map: covered $finding"
}

# ============================================================================
# List
# ============================================================================

set note [expr {$source ne "" ? " from run $source" : ""}]
set file [open $listing w]
puts $file "# Generated by scripts/spare_map.tcl$note. Do not edit."
puts $file "cluster,instance,cell,function,state,access,area,x_um,y_um,orient"
foreach row [lsort -index 0 [lsort -index 1 $rows]] {
    set instance [lindex $row 1]
    set access   [expr {[dict exists $covered $instance] ? "covered:[join [lsort [dict get $covered $instance]] +]" : "open"}]
    puts $file [join [linsert $row 5 $access] ,]
}
close $file

set summary {}
dict for {area count} $gates {
    lappend summary "$area [dict get $free $area] of $count free"
}
puts "PASS spare_map: [llength $rows] spare cells with their ties in $listing, [dict size $covered] with a covered pin; gates by area: [join $summary {, }]"
exit 0
