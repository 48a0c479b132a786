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
set eco_dir $::env(ECO_RESULTS)
file mkdir $eco_dir

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------

# The final report's extraction of this database is read back. Extraction in
# this session would reorder the routed wires, and the detailed router then
# read 548 of them as skewed segments (DRT-1010, runs eco-1 and eco-2).
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/../$from/6_final.spef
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
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Antenna diodes count as loads, which doubles the fanout of the nets at the
# SRAM pins, and repair split such nets with buffers it could not size (run
# eco-2). The diodes leave their nets for the repair and rejoin them after.
set diodes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
        continue
    }
    set pin [$inst findITerm A]
    if {[$pin getNet] ne "NULL"} {
        lappend diodes $pin [[$pin getNet] getName]
        $pin disconnect
    }
}

# New nets have no parasitics until they are routed (EST-0027), while every
# other net keeps its extracted ones. The resizer's own slew repair buffers
# by the Steiner length of a net, far below the routed length around the
# macro rows, and with no wire on its new nets it drove SRAM inputs 400 um
# away with the smallest buffers (run eco-2). Slew and load are therefore
# repaired here by rule, and the resizer repairs timing only.
global_route -start_incremental

proc violators {kind} {
    sta::redirect_string_begin
    report_check_types -$kind -violators
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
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
    if {[[[$iterm getInst] getMaster] isBlock] && $iterm ni $far_pins} {
        lappend far_pins $iterm
    }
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
}

# Cells: the driver of a net over its slew or load limit is sized up, in
# steps of two, for up to three rounds
set sized 0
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
utl::info FLW 955 "$pin_buffers buffers at SRAM inputs, $sized drivers sized up"

repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
report_state "repaired"
report_check_types -max_slew -max_capacitance -violators

# A diode whose net the repair removed is removed as well; the antenna check
# after routing adds what is missing.
set removed 0
foreach {pin name} $diodes {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        odb::dbInst_destroy [$pin getInst]
        incr removed
    } else {
        $pin connect $net
    }
}
utl::info FLW 953 "[expr {[llength $diodes] / 2}] antenna diodes set aside for the repair, $removed of them removed with their nets"

# Only new and resized cells are legalized: every other cell is locked, so
# that no routed neighbour moves.
set changed_cells 0
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr changed_cells
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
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

set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rule again
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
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
