# =============================================================================
# logic_areas.tcl
# Logic bands and macro-row gaps found from the macros
# =============================================================================

# Macros whose heights overlap form a row, and rows closer than 10 um form
# one stack (R2 with R3). The areas are the bands between stacks and every
# gap of 250 um or more that runs through the whole height of a stack (the
# window in R1, the channels and the logic area west of DL2). Each area is
# {name xMin yMin xMax yMax} in database units, north first.
proc logic_areas {block} {
    set dbu  [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $macros]} {
        utl::error FLW 1040 "No macros to find the logic areas from"
    }

    # Macro rows, north first
    set rows {}
    foreach macro [lsort -integer -decreasing -index 3 $macros] {
        lassign $macro x0 y0 x1 y1
        if {[llength $rows] && $y1 > [lindex $rows end 0]} {
            lassign [lindex $rows end] low high members
            lset rows end [list [expr {min($low, $y0)}] $high [linsert $members end $macro]]
        } else {
            lappend rows [list $y0 $y1 [list $macro]]
        }
    }

    # Stacks, named by their rows
    set stacks {}
    set number 0
    foreach row $rows {
        lassign $row low high members
        set name R[incr number]
        if {[llength $stacks] && [lindex $stacks end 0] - $high <= 10 * $dbu} {
            lassign [lindex $stacks end] top_low top_high top_members top_name
            lset stacks end [list $low $top_high [concat $top_members $members] ${top_name}_$name]
        } else {
            lappend stacks [list $low $high $members $name]
        }
    }

    # Bands between stacks and the core edges
    set edges [list [$core yMax]]
    foreach stack $stacks {
        lappend edges [lindex $stack 1] [lindex $stack 0]
    }
    lappend edges [$core yMin]
    set bands {}
    foreach {top bottom} $edges {
        if {$top - $bottom > 10 * $dbu} {
            lappend bands [list [$core xMin] $bottom [$core xMax] $top]
        }
    }
    set names [expr {[llength $bands] == 3 ? {N C S} : {}}]
    set areas {}
    set number 0
    foreach band $bands {
        set name [expr {[llength $names] ? [lindex $names $number] : [expr {$number + 1}]}]
        lappend areas [list band_$name {*}$band]
        incr number
    }

    # Gaps through a whole stack
    foreach stack $stacks {
        lassign $stack low high members name
        set x [$core xMin]
        set gaps {}
        foreach macro [lsort -integer -index 0 $members] {
            lassign $macro x0 y0 x1 y1
            if {$x0 - $x >= 250 * $dbu} {
                lappend gaps [list $x $low $x0 $high]
            }
            set x [expr {max($x, $x1)}]
        }
        if {[$core xMax] - $x >= 250 * $dbu} {
            lappend gaps [list $x $low [$core xMax] $high]
        }
        set number 0
        foreach gap $gaps {
            set suffix [expr {[llength $gaps] > 1 ? "_[incr number]" : ""}]
            lappend areas [list ${name}_gap$suffix {*}$gap]
        }
    }

    return [lsort -integer -decreasing -index 4 $areas]
}

# Name of the area that holds a point, or nothing
proc area_at {areas x y} {
    foreach area $areas {
        lassign $area name x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $name
        }
    }
    return ""
}
