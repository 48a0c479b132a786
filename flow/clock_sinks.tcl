# =============================================================================
# clock_sinks.tcl
# Local buffers for clock sinks far from their driver
# =============================================================================

# The tree builder leaves a few registers on a trunk net, hundreds of
# microns from its driver, and their clock pins then see slow edges (up to
# 0.62 ns at the typical corner in run route-1). Such sinks get a buffer of
# their own beside them, one for each net and each 100 um square.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_8]
set reach  [expr {150 * [$block getDbUnitsPerMicron]}]
set square [expr {100 * [$block getDbUnitsPerMicron]}]

set groups [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq ""} {
        continue
    }
    lassign [$driver getLocation] dx dy
    foreach term [$net getITerms] {
        if {![$term isInputSignal] || ![[$term getInst] isPlaced]} {
            continue
        }
        set inst [$term getInst]
        if {![[$inst getMaster] isSequential] && ![string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {abs($x - $dx) + abs($y - $dy) > $reach} {
            dict lappend groups [list [$net getName] [expr {$x / $square}] [expr {$y / $square}]] $term
        }
    }
}

set count 0
dict for {key terms} $groups {
    set net [$block findNet [lindex $key 0]]
    set sum_x 0
    set sum_y 0
    foreach term $terms {
        lassign [[$term getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    incr count
    set buffer [odb::dbInst_create $block $master clock_sink_buffer_$count]
    set branch [odb::dbNet_create $block clock_sink_net_$count]
    $branch setSigType CLOCK
    $buffer setLocation [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach term $terms {
        $term disconnect
        $term connect $branch
    }
}
utl::info FLW 961 "$count local clock buffers for sinks over 150 um from their driver"
