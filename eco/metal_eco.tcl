# =============================================================================
# metal_eco.tcl
# Release 1.2 metal-only change on the spare cells
# =============================================================================

# The start is the final database of release 1.1's last repair round
# (ECO_SOURCE). No cell is added, removed, moved or resized: the change is
# made by connections alone, and only the nets whose pins change are routed.
set from $::env(ECO_SOURCE)
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$from/6_final.odb ../$from/6_1_fill.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

set block   [ord::get_db_block]
set eco_dir $::env(ECO_RESULTS)
file mkdir $eco_dir

# -----------------------------------------------------------------------------
# Lookup with checks
# -----------------------------------------------------------------------------

# Every instance and pin that the change names must be what the plan in the
# specification read from route-16, or the script stops.
proc instance {name master} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 1101 "ECO: no instance $name"
    }
    if {[[$inst getMaster] getName] ne $master} {
        utl::error FLW 1102 "ECO: $name is [[$inst getMaster] getName], not $master"
    }
    return $inst
}

proc pin {inst name} {
    set term [$inst findITerm $name]
    if {$term eq "NULL"} {
        utl::error FLW 1103 "ECO: [$inst getName] has no pin $name"
    }
    return $term
}

proc net_of {inst name} {
    set net [[pin $inst $name] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 1104 "ECO: [$inst getName]/$name has no net"
    }
    return $net
}

# A spare cell must still be free: every input on a tie net and no output
# net. It loses dont_touch for the change, and gets it back at the end.
set ::used_spares {}
proc spare {name master} {
    set inst [instance $name $master]
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$term getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$net ne "NULL"} {
                utl::error FLW 1105 "ECO: spare $name drives [$net getName]"
            }
        } elseif {$net eq "NULL" || ![string match spare_*_tie_*_low [$net getName]]} {
            utl::error FLW 1106 "ECO: spare $name/[$mterm getName] is not tied"
        }
    }
    $inst setDoNotTouch 0
    lappend ::used_spares $inst
    return $inst
}

set ::touched_nets {}
set ::held_nets    {}
proc touch {net} {
    if {$net ni $::touched_nets} {
        if {[$net isDoNotTouch]} {
            lappend ::held_nets $net
            $net setDoNotTouch 0
        }
        lappend ::touched_nets $net
    }
}

# Moves a pin to another net; both nets are routed again
proc move_pin {term net} {
    set old [$term getNet]
    if {$old ne "NULL"} {
        touch $old
        $term disconnect
    }
    touch $net
    $term connect $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    touch $net
    return $net
}

# A gate of spare cells: inputs as pin-net pairs, output to a new net
proc spare_gate {name master inputs output} {
    set inst [spare $name $master]
    foreach {pin_name net} $inputs {
        move_pin [pin $inst $pin_name] $net
    }
    set out [new_net $output]
    [pin $inst [lindex [output_pins $inst] 0]] connect $out
    return $out
}

proc output_pins {inst} {
    set names {}
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getIoType] eq "OUTPUT" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
            lappend names [[$term getMTerm] getName]
        }
    }
    return $names
}

set initial_nets [llength [$block getNets]]

# The global router follows every connection made from here on, so that it
# routes exactly the nets that change.
global_route -start_incremental

# -----------------------------------------------------------------------------
# Tie nets
# -----------------------------------------------------------------------------

# A pin that must read 0 joins a spare tie net of the nearest cluster once
# the used spares have left it, so that no tie drives more than 8 loads.
proc tie_net {cluster} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ${cluster}_tie_* [$inst getName]]} {
            continue
        }
        set net [[pin $inst L_LO] getNet]
        if {[llength [$net getITerms]] - 1 < 8} {
            return $net
        }
    }
    utl::error FLW 1107 "ECO: no tie net of $cluster has room"
}

# =============================================================================
# STATUS bit 8, errors_pending
# =============================================================================

# The OR of the ten error flags joins STATUS's select into the second
# partial OR of read_value[8] (_148470_), ahead of the reply multiplexer
# (_148472_). Flags 0 and 1 sit nearer spare_R4_gap_1, the rest nearer
# spare_band_C_3, whose four NANDs the OR takes, so that the STATUS select
# joins it in spare_R4_gap_1. spare_band_C_3_mux2_1 is left free, because a
# Metal2 wire of u_cr1.bist_fail covers its output pin. A mux2 whose select
# and input 1 share a net is an OR2.
set flags {}
for {set bit 0} {$bit < 10} {incr bit} {
    set flop [instance "u_register_file.errors\\\[$bit\\\]\$_DFF_PN0_" sg13g2_sdfrbpq_1]
    lappend flags [net_of $flop Q]
}
set status_select [net_of [instance place16033 sg13g2_buf_1] X]
set partial       [net_of [instance _148470_ sg13g2_nand3b_1] Y]
set reply_or      [instance _148472_ sg13g2_o21ai_1]
if {[[pin $reply_or A2] getNet] ne $partial} {
    utl::error FLW 1108 "ECO: _148472_/A2 is not on the partial OR of read_value\[8\]"
}

set c3 spare_band_C_3
set r4 spare_R4_gap_1
set none_01  [spare_gate ${r4}_nor2_1 sg13g2_nor2_2 [list A [lindex $flags 0] B [lindex $flags 1]] rev2_errors_01_n]
set none_23  [spare_gate ${c3}_nor2_1 sg13g2_nor2_2 [list A [lindex $flags 2] B [lindex $flags 3]] rev2_errors_23_n]
set none_45  [spare_gate ${c3}_nor2_2 sg13g2_nor2_2 [list A [lindex $flags 4] B [lindex $flags 5]] rev2_errors_45_n]
set none_67  [spare_gate ${c3}_nor2_3 sg13g2_nor2_2 [list A [lindex $flags 6] B [lindex $flags 7]] rev2_errors_67_n]
set none_89  [spare_gate ${c3}_nor2_4 sg13g2_nor2_2 [list A [lindex $flags 8] B [lindex $flags 9]] rev2_errors_89_n]
set any_0_3  [spare_gate ${c3}_nand2_1 sg13g2_nand2_2 [list A $none_01 B $none_23] rev2_errors_0_3]
set any_4_7  [spare_gate ${c3}_nand2_2 sg13g2_nand2_2 [list A $none_45 B $none_67] rev2_errors_4_7]
set none_0_3 [spare_gate ${c3}_inv_1 sg13g2_inv_2 [list A $any_0_3] rev2_errors_0_3_n]
set none_4_7 [spare_gate ${c3}_inv_3 sg13g2_inv_2 [list A $any_4_7] rev2_errors_4_7_n]
set any_0_7  [spare_gate ${c3}_nand2_3 sg13g2_nand2_2 [list A $none_0_3 B $none_4_7] rev2_errors_0_7]
set none_0_7 [spare_gate ${c3}_inv_4 sg13g2_inv_2 [list A $any_0_7] rev2_errors_0_7_n]
set pending  [spare_gate ${c3}_nand2_4 sg13g2_nand2_2 [list A $none_0_7 B $none_89] rev2_errors_pending]
set term_n   [spare_gate ${r4}_nand2_1 sg13g2_nand2_2 [list A $status_select B $pending] rev2_status_8_n]
set term     [spare_gate ${c3}_inv_2 sg13g2_inv_2 [list A $term_n] rev2_status_8]
set merged   [spare_gate ${c3}_mux2_2 sg13g2_mux2_1 [list A0 $partial A1 $term S $term] rev2_read_8_partial]
move_pin [pin $reply_or A2] $merged

# =============================================================================
# ID low byte 0x02
# =============================================================================

# Bit 0: the ID select (net16061) leaves the a21oi of read_value[0], whose
# B1 then reads 0 from a tie.
set id_select [net_of [instance place16062 sg13g2_buf_1] X]
set bit0_gate [instance _148799_ sg13g2_a21oi_1]
if {[[pin $bit0_gate B1] getNet] ne $id_select} {
    utl::error FLW 1109 "ECO: _148799_/B1 is not on the ID select"
}

# Bit 1: the ID select is ORed into read_value[1]'s OR (_148783_) ahead of
# its reply gate (_148785_).
set bit1_or   [net_of [instance _148783_ sg13g2_nand4_1] Y]
set bit1_gate [instance _148785_ sg13g2_nand2_1]
if {[[pin $bit1_gate A] getNet] ne $bit1_or} {
    utl::error FLW 1110 "ECO: _148785_/A is not on read_value\[1\]'s OR"
}
set id_bit1 [spare_gate ${r4}_mux2_2 sg13g2_mux2_1 [list A0 $bit1_or A1 $id_select S $id_select] rev2_read_1_id]
move_pin [pin $bit1_gate A] $id_bit1

# =============================================================================
# IDCODE version 2
# =============================================================================

# Capture-DR with IDCODE current (_063243_) loads dr_shift[28] through the
# a21oi _145514_ and leaves dr_shift[29] at 0 through _145501_. That term
# now clears bit 28 and sets bit 29. Both act after the register's whole
# next-state logic, so that capture keeps its priority over shift in every
# state, as in the RTL. Tying _145514_ B1 low instead let a state with
# Capture-DR and Shift-DR both set shift bit 28 (equivalence, run rev2-1).
set capture_idcode [net_of [instance _145511_ sg13g2_nor2_1] Y]
set bit28_flop     [instance "u_tap.dr_shift\\\[28\\\]\$_DFFE_PN0P_" sg13g2_sdfrbpq_1]
set bit28_next     [net_of [instance _145515_ sg13g2_o21ai_1] Y]
set bit29_gate     [instance _145501_ sg13g2_o21ai_1]
set bit29_hold     [net_of [instance _145500_ sg13g2_nand2_1] Y]
if {[[pin $bit28_flop D] getNet] ne $bit28_next || [[pin $bit29_gate B1] getNet] ne $bit29_hold} {
    utl::error FLW 1111 "ECO: the IDCODE capture of dr_shift\[28\] and \[29\] is not as planned"
}

# Bit 28: the next state, forced low in that capture
set bit28_next_n [spare_gate ${r4}_inv_1 sg13g2_inv_2 [list A $bit28_next] rev2_idcode_28_n]
set bit28_term   [spare_gate ${r4}_nor2_2 sg13g2_nor2_2 [list A $bit28_next_n B $capture_idcode] rev2_idcode_28]
move_pin [pin $bit28_flop D] $bit28_term

# Bit 29: B1 reads the shift and hold term only outside that capture. The
# mux2's input 1 stays on its tie.
set bit29_term [spare_gate ${r4}_mux2_1 sg13g2_mux2_1 [list A0 $bit29_hold S $capture_idcode] rev2_idcode_29]
move_pin [pin $bit29_gate B1] $bit29_term

# Ties last, once the used spares have freed their inputs. The capture term
# also leaves _145514_, whose output the new AND clears in that state
# anyway, so that _063243_ keeps eight loads.
move_pin [pin $bit0_gate B1] [tie_net $r4]
move_pin [pin [instance _145514_ sg13g2_a21oi_1] B1] [tie_net $r4]

# A tie net whose loads have all left takes one input of a free spare of its
# cluster from the tie net with the most loads, so that every tie keeps a
# load. A tie net with no load would stop the router (DRT-0222), and a tie
# with no connection reads as a removed cell in the netlist.
proc free_input {cluster empty} {
    set best {}
    set most 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ${cluster}_tie_* [$inst getName]]} {
            continue
        }
        set net [[pin $inst L_LO] getNet]
        if {$net eq "NULL" || $net eq $empty} {
            continue
        }
        set loads {}
        foreach term [$net getITerms] {
            if {[$term isInputSignal] && [$term getInst] ni $::used_spares} {
                lappend loads $term
            }
        }
        if {[llength $loads] > $most} {
            set most [llength $loads]
            set best [lindex $loads end]
        }
    }
    if {$most < 2} {
        utl::error FLW 1115 "ECO: no tie net of $cluster can spare an input"
    }
    return $best
}

foreach net $::touched_nets {
    if {[llength [$net getITerms]] == 1 && [string match spare_*_tie_*_low [$net getName]]} {
        regexp {^(spare_.*)_tie_\d+_low$} [$net getName] -> cluster
        set term [free_input $cluster $net]
        set inst [$term getInst]
        $inst setDoNotTouch 0
        move_pin $term $net
        $inst setDoNotTouch 1
        utl::info FLW 1116 "ECO: tie net [$net getName] keeps [$inst getName]/[[$term getMTerm] getName]"
    }
}

foreach inst $::used_spares {
    $inst setDoNotTouch 1
}
foreach net $::held_nets {
    $net setDoNotTouch 1
}
utl::info FLW 1112 [format "ECO: %d spare cells used, %d nets created, %d nets with new pins" \
    [llength $::used_spares] [expr {[llength [$block getNets]] - $initial_nets}] \
    [expr {[llength $::touched_nets] - [llength [$block getNets]] + $initial_nets}]]
foreach net $::touched_nets {
    set pins {}
    foreach term [$net getITerms] {
        lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    utl::info FLW 1113 "ECO net [$net getName]: $pins"
}

# =============================================================================
# Routing of the touched nets
# =============================================================================

foreach net $::touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
write_db $eco_dir/8_eco_grt.odb

# =============================================================================
# Neighbouring nets held as special wiring
# =============================================================================

# The detailed router rips up and reroutes nets beside the ones it must
# route, whatever their FIXED status or dont_touch. It never changes the
# wiring of a special net, and it reads only the special wires of such a net,
# not its regular wire. Every other routed signal net is therefore made
# special for the route, with a copy of its shapes as special wires, and is
# made regular again afterwards with its own wire untouched.
proc hold_net {net} {
    set wire  [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]

    # Segments and vias
    $::hold_paths begin $wire
    while {[$::hold_paths getNextPath $::hold_path]} {
        while {[$::hold_paths getNextShape $::hold_shape]} {
            set shape [odb::dbWirePathShape_shape_get $::hold_shape]
            if {[$shape isVia]} {
                set point [odb::dbWirePathShape_point_get $::hold_shape]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via [$point getX] [$point getY] COREWIRE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
            }
        }
    }

    # The path iterator skips the patches (RECT), so they are read from the
    # wire's encoding: four offsets from the last point.
    $::hold_decoder begin $wire
    while {[set code [$::hold_decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$code == $::odb::dbWireDecoder_POINT || $code == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$::hold_decoder getPoint] x y
        } elseif {$code == $::odb::dbWireDecoder_RECT} {
            set id [$::hold_decoder getJunctionId]
            odb::dbSBox_create $swire [$::hold_decoder getLayer] \
                [expr {$x + [$wire getData $id]}] [expr {$y + [$wire getData [expr {$id + 1}]]}] \
                [expr {$x + [$wire getData [expr {$id + 2}]]}] [expr {$y + [$wire getData [expr {$id + 3}]]}] \
                COREWIRE
        }
    }

    # Guides of a special net stop the router (DRT-0218), so they are kept
    # aside for the route.
    set guides {}
    foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    set ::held_guides($net) $guides
    $net clearGuides

    # The router destroys every wire it finds that is not FIXED, special net
    # or not, and it fails on a stale access point of a special net's pin
    # (DRT-0300). The wire is detached for the route and the pins lose their
    # preferred access points, which the next pin access computes again.
    foreach term [$net getITerms] {
        $term clearPrefAccessPoints
    }
    set ::held_wires($net) $wire
    $wire detach
    $net setSpecial
}

proc release_net {net} {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $::held_wires($net) attach $net
    foreach guide [lreverse $::held_guides($net)] {
        lassign $guide layer via_layer box congested jumper to_term
        set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $copy setIsJumper $jumper
        $copy setIsConnectedToTerm $to_term
    }
}

set hold_paths   [odb::new_dbWirePathItr]
set hold_path    [odb::new_dbWirePath]
set hold_shape   [odb::new_dbWirePathShape]
set hold_decoder [odb::new_dbWireDecoder]
set hold_start   [clock milliseconds]
set hold_list    {}
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}
        || $net in $::touched_nets} {
        continue
    }
    hold_net $net
    lappend hold_list $net
}
utl::info FLW 1117 [format "ECO: %d nets held as special wiring in %.1f s" \
    [llength $hold_list] [expr {([clock milliseconds] - $hold_start) / 1000.0}]]

detailed_route -output_drc $::env(REPORTS_DIR)/8_rev2_drc.rpt -verbose 1 -droute_end_iter 24

set release_start [clock milliseconds]
foreach net $hold_list {
    release_net $net
}
utl::info FLW 1118 [format "ECO: %d held nets made regular again in %.1f s" \
    [llength $hold_list] [expr {([clock milliseconds] - $release_start) / 1000.0}]]

check_antennas -report_file $::env(REPORTS_DIR)/8_rev2_antennas.log
write_db $eco_dir/8_eco_route.odb
if {![design_is_routed -verbose]} {
    utl::error FLW 1114 "ECO: unrouted nets are left"
}

orfs_write_db  $eco_dir/6_1_fill.odb
orfs_write_sdc $eco_dir/6_1_fill.sdc
