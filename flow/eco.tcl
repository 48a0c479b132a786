# =============================================================================
# eco.tcl
# Repair on the routed database
# =============================================================================

# A round repairs the final database of the variant named by ECO_SOURCE
# (base, or the previous round) and writes its own variant.
set from [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "base"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$from/6_final.odb ../$from/6_1_fill.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set ::eco_dir $::env(ECO_RESULTS)
set eco_dir $::eco_dir
file mkdir $eco_dir

# The first round (ECO_RULES unset or "first") repairs by the rules of
# eco-2. Later rounds (ECO_RULES "later", or "last" for a round that moves
# no clock) judge slew and load with margins and split long nets as well
# (run eco-3). Applied in the first round, those
# rules changed 759 cells and rerouted 1,331 nets at once, and the rerouted
# nets made new long detours (trial c: -0.365 ns at sign-off); applied in
# the second round they changed 251 cells and left 5 slew misses (trial d).
set ::later_rules [expr {[info exists ::env(ECO_RULES)] && $::env(ECO_RULES) in {later last skew}}]

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------

# The final report's extraction of this database is read back. Extraction in
# this session would reorder the routed wires, and the detailed router then
# read 548 of them as skewed segments (DRT-1010, runs eco-1 and eco-2).
# Sign-off scales the extracted capacitance by 1.12 at the slow corner and
# by 0.88 at the fast one. Read at nominal, the fast corner showed a hold
# slack of +0.012 ns at u_dl2's data inputs where sign-off read -0.017 ns
# (route-5, first round), so each corner reads a copy with its scale.
foreach {corner scale} {slow 1.12 fast 0.88} {
    set source [open $::env(RESULTS_DIR)/../$from/6_final.spef]
    set copy   [open $eco_dir/$corner.spef w]
    while {[gets $source line] >= 0} {
        if {[string match "\*C_UNIT *" $line]} {
            if {$line ne "*C_UNIT 1 PF"} {
                utl::error FLW 957 "unexpected capacitance unit in the extraction: $line"
            }
            set line "*C_UNIT $scale PF"
        }
        puts $copy $line
    }
    close $source
    close $copy
    read_spef -corner $corner $eco_dir/$corner.spef
    file delete $eco_dir/$corner.spef
}

proc report_state {stage} {
    utl::info FLW 950 [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, %d slew, %d capacitance" \
        $stage [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
        [expr {1e9 * [sta::worst_slack_cmd min]}] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_state "routed"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Each net's pins, with their cells' masters and locations. A net whose
# signature changes loses its wires and is routed again; every other wire
# stays as it was.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend pins [$inst getName]/[[$term getMTerm] getName]/[$inst getLocation]/[[$inst getMaster] getName]
        }
        foreach term [$net getBTerms] {
            lappend pins [$term getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

remove_fillers
set before  [net_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getId]]
}

# Antenna diodes count as loads, which doubles the fanout of the nets at the
# SRAM pins, and the resizer split such nets with buffers it could not size
# (run eco-2). The diodes leave their nets for the timing repair and rejoin
# them after. The first round takes them off before its rules, later rounds
# after theirs, so that their rules judge the nets with the diodes, whose
# pins sign-off's slew check counts too.
proc set_diodes_aside {} {
    set ::diodes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
            continue
        }
        set pin [$inst findITerm A]
        if {[$pin getNet] ne "NULL"} {
            lappend ::diodes $pin [[$pin getNet] getName]
            $pin disconnect
        }
    }
}
if {!$::later_rules} {
    set_diodes_aside
}

# New nets have no parasitics until they are routed (EST-0027), while every
# other net keeps its extracted ones. The resizer's own slew repair buffers
# by the Steiner length of a net, far below the routed length around the
# macro rows, and with no wire on its new nets it drove SRAM inputs 400 um
# away with the smallest buffers (run eco-2). Slew and load are therefore
# repaired here by rule, and the resizer repairs timing only.
global_route -start_incremental

# Later rounds count a pin as over its limit from 90% of the slew limit and
# 92% of the load limit on, since the nets that a round routes again come
# out longer than the estimate it repaired them by (round two of route-4:
# 27 slew misses in the round's own view, 68 at sign-off, read then at the
# nominal capacitance).
set ::slew_share 0.90
set ::load_share 0.92

proc violators {kind} {
    sta::redirect_string_begin
    if {$::later_rules} {
        report_check_types -$kind -max_count 20000
    } else {
        report_check_types -$kind -violators
    }
    set text [sta::redirect_string_end]
    set share [expr {$kind eq "max_slew" ? $::slew_share : $::load_share}]
    set found {}
    foreach line [split $text "\n"] {
        if {$::later_rules} {
            if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit value]
                && $value > $share * $limit && $pin ni $found} {
                lappend found $pin
            }
        } elseif {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
            lappend found $pin
        }
    }
    return $found
}

proc db_iterm {pin} {
    set block [ord::get_db_block]
    set split [string last / $pin]
    set name  [string range $pin 0 [expr {$split - 1}]]
    set inst  [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 954 "No instance for $pin"
    }
    return [$inst findITerm [string range $pin [expr {$split + 1}] end]]
}

# SRAM inputs: a buffer at the pin wherever the slew is over its limit or
# the driver is more than 200 um away
set far_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lassign [$driver getAvgXY] found driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) > 200 * [$block getDbUnitsPerMicron]} {
            lappend far_pins $iterm
        }
    }
}
foreach pin [violators max_slew] {
    set iterm [db_iterm $pin]
    if {![[[$iterm getInst] getMaster] isBlock] || $iterm in $far_pins} {
        continue
    }
    # In later rounds a pin whose driver already stands beside it (a buffer
    # of an earlier round) gains nothing from a second one: its driver is
    # sized below.
    set driver [[$iterm getNet] getFirstOutput]
    if {$::later_rules && $driver ne "NULL"} {
        lassign [$iterm getAvgXY] found x y
        lassign [$driver getAvgXY] found driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) < 20 * [$block getDbUnitsPerMicron]} {
            continue
        }
    }
    lappend far_pins $iterm
}
set pin_buffers 0
foreach iterm $far_pins {
    set name   "[file tail $eco_dir]_sram_input_[incr pin_buffers]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    set net    [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm X] connect $net
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # The SRAM abstracts carry no antenna areas, so the router's check
    # passes the new net unprotected (route-5: five nets at TW's data
    # inputs over the ratio at sign-off). It gets a diode at the pin, as
    # the floorplan gives every other SRAM input.
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] ${name}_diode]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

# Loads: every cell has the same load limit (300 fF in the Liberty's
# default), so a larger driver does not mend a net over it. Such a net is
# split by a buffer halfway along its routed wire to its farthest load,
# which drives the loads; each part then carries about half the wire. The long nets run round the
# macro rows, so the point halfway between driver and loads lay inside a
# row, and legalization put the buffer beside the loads (trial eco-3a).
set ::split_nets {}

# The point of a net's routed wire halfway from its driver to the load that
# the wire reaches last, or nothing for a net without wires. The wire is
# read as a graph of its segments (vias join their ends), and the distances
# along it from the driver's end give the point.
proc wire_midpoint {net driver} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder  [odb::new_dbWireDecoder]
    set edges    [dict create]
    set previous {}
    set points   [dict create]
    $decoder begin $wire
    while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$code == $::odb::dbWireDecoder_PATH || $code == $::odb::dbWireDecoder_VWIRE} {
            set previous {}
        } elseif {$code == $::odb::dbWireDecoder_JUNCTION || $code == $::odb::dbWireDecoder_SHORT} {
            set junction [$decoder getJunctionValue]
            set previous [expr {[dict exists $points $junction] ? [dict get $points $junction] : {}}]
        } elseif {$code == $::odb::dbWireDecoder_POINT || $code == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            set point [list $x $y]
            if {$previous ne {} && $previous ne $point} {
                dict lappend edges $previous $point
                dict lappend edges $point $previous
            }
            set previous $point
            dict set points [$decoder getJunctionId] $point
        } elseif {($code == $::odb::dbWireDecoder_TECH_VIA || $code == $::odb::dbWireDecoder_VIA) && $previous ne {}} {
            # A branch may start from a via, which stands on the last point
            dict set points [$decoder getJunctionId] $previous
        }
    }
    odb::delete_dbWireDecoder $decoder
    if {[dict size $edges] == 0} {
        return {}
    }
    # Paths that meet on a pin's shape share no point: ends within 5 um of
    # each other are joined.
    set keys [dict keys $edges]
    set count [llength $keys]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $keys $i] x0 y0
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $keys $j] x1 y1
            if {abs($x1 - $x0) + abs($y1 - $y0) <= 5000} {
                dict lappend edges [lindex $keys $i] [lindex $keys $j]
                dict lappend edges [lindex $keys $j] [lindex $keys $i]
            }
        }
    }
    # The wire's point nearest the driver
    lassign [$driver getAvgXY] found driver_x driver_y
    set start {}
    foreach point [dict keys $edges] {
        lassign $point x y
        set gap [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$start eq {} || $gap < $best} {
            set start $point
            set best  $gap
        }
    }
    # Distances along the wire (Dijkstra)
    set distance [dict create $start 0]
    set parent   [dict create]
    set open     [list $start]
    set done     [dict create]
    while {[llength $open] > 0} {
        set here {}
        foreach point $open {
            if {$here eq {} || [dict get $distance $point] < [dict get $distance $here]} {
                set here $point
            }
        }
        set open [lsearch -all -inline -exact -not $open $here]
        dict set done $here 1
        lassign $here x0 y0
        foreach next [dict get $edges $here] {
            if {[dict exists $done $next]} {
                continue
            }
            lassign $next x1 y1
            set length [expr {[dict get $distance $here] + abs($x1 - $x0) + abs($y1 - $y0)}]
            if {![dict exists $distance $next] || $length < [dict get $distance $next]} {
                if {![dict exists $distance $next]} {
                    lappend open $next
                }
                dict set distance $next $length
                dict set parent $next $here
            }
        }
    }
    # Back from the farthest point to half its distance
    set far $start
    dict for {point length} $distance {
        if {$length > [dict get $distance $far]} {
            set far $point
        }
    }
    set half [expr {[dict get $distance $far] / 2.0}]
    set point $far
    while {[dict exists $parent $point] && [dict get $distance [dict get $parent $point]] > $half} {
        set point [dict get $parent $point]
    }
    if {![dict exists $parent $point]} {
        return [list {*}$point $half $distance]
    }
    set before [dict get $parent $point]
    lassign $before x0 y0
    lassign $point x1 y1
    set step  [expr {[dict get $distance $point] - [dict get $distance $before]}]
    set share [expr {$step > 0 ? ($half - [dict get $distance $before]) / $step : 0}]
    return [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}] $half $distance]
}

# The distance along the wire from the driver to a load: that of the
# wire's point nearest the load's pin
proc load_distance {term distance} {
    lassign [$term getAvgXY] found term_x term_y
    set best {}
    dict for {point length} $distance {
        lassign $point x y
        set gap [expr {abs($x - $term_x) + abs($y - $term_y)}]
        if {$best eq {} || $gap < $best} {
            set best  $gap
            set found $length
        }
    }
    return $found
}

proc split_net {driver} {
    set block [ord::get_db_block]
    set net   [$driver getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] in $::split_nets} {
        return 0
    }
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
            lassign [$term getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
    }
    if {[llength $loads] == 0} {
        return 0
    }
    lappend ::split_nets [$net getName]
    set point [wire_midpoint $net $driver]
    if {$point ne {}} {
        # Only the loads beyond the halfway point move to the buffer: a load
        # beside the driver stays on it (trial eco-3b moved a scan input
        # next to the driver to a buffer 900 um away).
        lassign $point x y half distance
        set far {}
        foreach term $loads {
            if {[load_distance $term $distance] > $half} {
                lappend far $term
            }
        }
        if {[llength $far] == 0} {
            return 0
        }
        set loads $far
        # Inside the core: the wire may run in the margin outside it
        set core [$block getCoreArea]
        set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    } else {
        lassign [$driver getAvgXY] found driver_x driver_y
        set x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
        set y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
    }
    set name   "[file tail $::eco_dir]_split_[llength $::split_nets]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    set output [odb::dbNet_create $block ${name}_net]
    foreach term $loads {
        $term disconnect
        $term connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return 1
}

proc driver_of {pin} {
    set iterm [db_iterm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return NULL
    }
    if {![$iterm isOutputSignal]} {
        set iterm [[$iterm getNet] getFirstOutput]
    }
    return $iterm
}

set sized 0
if {$::later_rules} {
    foreach pin [violators max_capacitance] {
        set driver [driver_of $pin]
        if {$driver ne "NULL"} {
            split_net $driver
        }
    }

    # Slews: the driver of a net over its slew limit is sized up, in steps
    # of two, for up to three rounds; a driver with no larger size has its
    # net split as above.
    for {set round 0} {$round < 3} {incr round} {
        set drivers {}
        foreach pin [violators max_slew] {
            set driver [driver_of $pin]
            if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock] && $driver ni $drivers} {
                lappend drivers $driver
            }
        }
        foreach driver $drivers {
            set inst [$driver getInst]
            set larger NULL
            if {[regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> family size]} {
                set larger [[ord::get_db] findMaster ${family}_[expr {2 * $size}]]
            }
            if {$larger ne "NULL"} {
                $inst swapMaster $larger
                incr sized
            } else {
                split_net $driver
            }
        }
    }
} else {
    # The first round sizes up the driver of a net over its slew or load
    # limit, in steps of two, for up to three rounds.
    for {set round 0} {$round < 3} {incr round} {
        set drivers {}
        foreach pin [concat [violators max_slew] [violators max_capacitance]] {
            set iterm [db_iterm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            if {![$iterm isOutputSignal]} {
                set iterm [[$iterm getNet] getFirstOutput]
            }
            if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock] && [$iterm getInst] ni $drivers} {
                lappend drivers [$iterm getInst]
            }
        }
        foreach inst $drivers {
            if {![regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> family size]} {
                continue
            }
            set larger [[ord::get_db] findMaster ${family}_[expr {2 * $size}]]
            if {$larger ne "NULL"} {
                $inst swapMaster $larger
                incr sized
            }
        }
    }
}
utl::info FLW 955 "$pin_buffers buffers at SRAM inputs, [llength $::split_nets] nets split, $sized drivers sized up"

# Clock fanout
source [file join [file dirname [info script]] clock_fanout.tcl]

# Clock groups and SRAM branches
# The last round moves no register group, so that its hold repair reads
# routed register clock arrivals; it moves only SRAM branches that lead by
# too little, each through a pad of its own at its tap (see
# flow/clock_balance.tcl).
set ::balance_sram_only [expr {[info exists ::env(ECO_RULES)] && $::env(ECO_RULES) in {last skew}}]
source [file join [file dirname [info script]] clock_balance.tcl]

# Late groups and setup misses of the skew round (flow/eco_skew.tcl)
if {[info exists ::env(ECO_RULES)] && $::env(ECO_RULES) eq "skew"} {
    source [file join [file dirname [info script]] eco_skew.tcl]
}

if {$::later_rules} {
    set_diodes_aside
}

# Later rounds repair setup to 0.15 ns: round two of route-4 read a worst
# slack of +0.056 ns here and -0.026 ns at sign-off.
repair_timing -setup -setup_margin [expr {$::later_rules ? 0.15 : 0.05}] -repair_tns 100
repair_timing -hold -hold_margin 0.05
report_state "repaired"
report_check_types -max_slew -max_capacitance -violators

# A diode whose net the repair removed is removed as well; the antenna check
# after routing adds what is missing.
set removed 0
foreach {pin name} $::diodes {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        odb::dbInst_destroy [$pin getInst]
        incr removed
    } else {
        $pin connect $net
    }
}
utl::info FLW 953 "[expr {[llength $::diodes] / 2}] antenna diodes set aside for the repair, $removed of them removed with their nets"

# New cells at the SRAM pins
# The regions in front of the SRAM pins keep out every cell that is not a
# member: route-6's first round found 507 of its 518 new SRAM input buffers
# legalized over 40 um from their pin, most about 140 um away on the far
# side of the macro, which made the nets that they were to shorten longer.
# A new cell that drives an SRAM input, or a new diode on such a net, joins
# the group of that SRAM's region.
set joined 0
foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [lindex [dict get $masters [$inst getName]] 1] == [$inst getId]
        || [$inst getGroup] ne "NULL"} {
        continue
    }
    set diode [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || (!$diode && ![$term isOutputSignal])} {
            continue
        }
        set group "NULL"
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
                set group [$block findGroup [string map {. _} [[$load getInst] getName]]_interface]
                break
            }
        }
        if {$group ne "NULL"} {
            $group addInst $inst
            incr joined
            break
        }
    }
}
utl::info FLW 961 "$joined new cells at SRAM inputs join the region in front of the pins"

# Only new and resized cells are legalized: every other cell is locked, so
# that no routed neighbour moves.
set changed_cells 0
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [list [[$inst getMaster] getName] [$inst getId]]} {
        incr changed_cells
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
if {[catch {check_placement -verbose} message]} {
    # The second round of route-6 left five new cells overlapping (DPL-0005)
    # after one pass, with the reason not printed; a second pass is tried
    # before the round gives up.
    utl::warn FLW 959 "placement check after legalization: $message"
    detailed_placement
    check_placement -verbose
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------

set after [net_signatures]
set rerouted 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}

# Any wire left with a skewed segment would stop the detailed router, so it
# is routed again as well.
set decoder [odb::new_dbWireDecoder]
set skewed  0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    set previous {}
    set points   [dict create]
    while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$code == $::odb::dbWireDecoder_PATH || $code == $::odb::dbWireDecoder_VWIRE} {
            set previous {}
        } elseif {$code == $::odb::dbWireDecoder_JUNCTION || $code == $::odb::dbWireDecoder_SHORT} {
            set junction [$decoder getJunctionValue]
            set previous [expr {[dict exists $points $junction] ? [dict get $points $junction] : {}}]
        } elseif {$code == $::odb::dbWireDecoder_POINT || $code == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            if {$previous ne {} && $x != [lindex $previous 0] && $y != [lindex $previous 1]} {
                odb::dbWire_destroy $wire
                incr skewed
                break
            }
            set previous [list $x $y]
            dict set points [$decoder getJunctionId] $previous
        }
    }
}
odb::delete_dbWireDecoder $decoder
utl::info FLW 951 "$changed_cells cells added or resized, $rerouted changed nets and $skewed skewed wires to route again"

global_route -end_incremental
write_db $eco_dir/7_eco_grt.odb

# The router can stall on a few shorts: round two of route-5 kept four on
# Metal5 from its 30th to its 61st iteration. A route therefore ends after
# 24 iterations, and the nets named in what it leaves lose their wires and
# are routed again, at most twice.
set ::route_report $::env(REPORTS_DIR)/7_eco_drc.rpt
set route_args [list -output_drc $::route_report -verbose 1 -droute_end_iter 24]

proc violating_nets {} {
    set block [ord::get_db_block]
    set names {}
    if {![file exists $::route_report]} {
        return {}
    }
    set report [open $::route_report]
    foreach line [split [read $report] "\n"] {
        if {![string match "*srcs:*" $line]} {
            continue
        }
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $name ni $names} {
                lappend names $name
            }
        }
    }
    close $report
    return $names
}

# The router can stop with pins of antenna diodes that it finds no access
# point for (DRT-1231), 82 of them in route-8's first round, on nets that the
# round did not touch. As with other blocked pins, the wires of every diode's
# net are taken off and the route is run again, so that those nets are routed
# afresh around the pins.
proc route_changed {route_args} {
    file delete -force $::route_report
    if {[catch {detailed_route {*}$route_args} message]} {
        if {![string match *DRT-1231* $message]} {
            error $message
        }
        set count 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
                continue
            }
            set net [[$inst findITerm A] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr count
            }
        }
        utl::warn FLW 966 "pins without access point: the wires of $count diode nets are routed again"
        file delete -force $::route_report
        detailed_route {*}$route_args
    }
    for {set attempt 0} {$attempt < 2} {incr attempt} {
        set names [violating_nets]
        if {![llength $names]} {
            return
        }
        utl::info FLW 958 "[llength $names] nets in the router's violations are routed again: [lrange $names 0 9]"
        foreach name $names {
            set wire [[[ord::get_db_block] findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        file delete -force $::route_report
        detailed_route {*}$route_args
    }
}

route_changed $route_args

# Rerouted long nets can break the antenna rule again
# The antenna repair names its diodes ANTENNA_1 upwards from the first free
# number and stops with a segmentation fault at the next name that is taken
# (route-8, first round, after two diodes had been removed with their nets).
# The diodes are therefore numbered without gaps before each repair.
proc renumber_diodes {} {
    set diodes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
            lappend diodes [list $number $inst]
        }
    }
    set diodes [lsort -integer -index 0 $diodes]
    foreach entry $diodes {
        [lindex $entry 1] rename ANTENNA_renumbered_[lindex $entry 0]
    }
    set number 0
    foreach entry $diodes {
        [lindex $entry 1] rename ANTENNA_[incr number]
    }
}

for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    renumber_diodes
    repair_antennas
    route_changed $route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log

if {![design_is_routed]} {
    utl::error FLW 952 "Unrouted nets are left after the repair"
}

# -----------------------------------------------------------------------------
# Fill and results
# -----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db  $eco_dir/6_1_fill.odb
orfs_write_sdc $eco_dir/6_1_fill.sdc
