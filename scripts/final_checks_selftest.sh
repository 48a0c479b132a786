#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# final_checks_selftest.sh
# Bad inputs that every final check must refuse
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

fail() {
    echo "FAIL final_checks_selftest: $*"
    exit 1
}

# ============================================================================
# Inputs
# ============================================================================

# The bad inputs are made from the final database and chain map, or from
# those given.
# The database of the last repair round after routing (eco5 back to eco),
# else the routed one
results=$root/build/flow/results/ihp-sg13g2/cpd_locator/base
for variant in eco eco2 eco3 eco4 eco5; do
    if [ -f "$root/build/flow/results/ihp-sg13g2/cpd_locator/$variant/6_final.odb" ]; then
        results=$root/build/flow/results/ihp-sg13g2/cpd_locator/$variant
    fi
done
results=${FINAL_RESULTS:-$results}
reports=$root/build/flow/reports/ihp-sg13g2/cpd_locator/base
database=${FINAL_DB:-$results/6_final.odb}
chains=${FINAL_CHAINS:-$reports/scan_chains.txt}
work=${SELFTEST_WORK:-$root/build/final_checks_selftest}

[ -f "$database" ] || fail "database $database does not exist"
[ -f "$chains" ] || fail "chain map $chains does not exist"
command -v openroad >/dev/null || fail "openroad is not installed"

rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
started=$SECONDS

# ============================================================================
# Database edits
# ============================================================================

# Each edit reads the database afresh and writes one bad copy.
cat >"$work/edit.tcl" <<'EOF'
read_db $::env(EDIT_IN)
set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set kind   $::env(EDIT_KIND)

# Chain map as chain -> list of {bit clock instance}
proc read_map {path} {
    set map [open $path]
    set listed {}
    foreach line [lrange [split [read $map] \n] 1 end] {
        if {[regexp {^\s*(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> chain bit clock name]} {
            dict lappend listed $chain [list $bit $clock $name]
        }
    }
    close $map
    return $listed
}

# First chain whose flops all run on one clock
proc plain_chain {listed} {
    dict for {chain entries} $listed {
        if {[llength [lsort -unique [lmap entry $entries {lindex $entry 1}]]] == 1} {
            return $chain
        }
    }
    error "every chain changes clock"
}

proc tie_low {pin name} {
    set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tielo] ${name}_tie]
    set net [odb::dbNet_create $::block ${name}_low]
    [$tie findITerm L_LO] connect $net
    $pin disconnect
    $pin connect $net
}

proc tie_high {pin name} {
    set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tiehi] ${name}_tie]
    set net [odb::dbNet_create $::block ${name}_high]
    [$tie findITerm L_HI] connect $net
    $pin disconnect
    $pin connect $net
}

proc passes_through {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc stores {inst} {
    regexp {^(sg13g2_(s?df|dl[lh])|RM_)} [[$inst getMaster] getName]
}

switch $kind {
    scan_stuck {
        # Scan input of the middle flop of a chain tied low
        set listed [read_map $::env(EDIT_CHAINS)]
        set chain  [plain_chain $listed]
        set entries [dict get $listed $chain]
        set name   [lindex $entries [expr {[llength $entries] / 2}] 2]
        tie_low [[$block findInst $name] findITerm SCD] selftest_scan
        puts "edit: SCD of $name (chain $chain) tied low"
    }
    read_stuck {
        # Read data bit 5 of DL0 stuck low at its capture flop
        set macro [$block findInst u_dl0.u_sram]
        set net   [[$macro findITerm {A_DOUT[5]}] getNet]
        set count 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                tie_low $iterm selftest_read_[incr count]
                puts "edit: [[$iterm getInst] getName] reads a constant 0 instead of A_DOUT\[5\] of DL0"
            }
        }
    }
    output_undriven {
        # Port buffer of prof_tvalid left without input
        set driver [[[$block findBTerm prof_tvalid] getNet] getFirstOutput]
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
            }
        }
        puts "edit: [[$driver getInst] getName], which drives prof_tvalid, has no input"
    }
    narrow_die {
        # Die cut to a square
        set box [odb::Rect]
        $box init [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dy]}] [$die yMax]
        $block setDieArea $box
        puts "edit: die made [expr {[$die dy] / $dbu}] um square"
    }
    no_hold {
        # Each gate input that holds a macro enable off in shift is tied to
        # the level it has with scan_en low, which leaves the logic of a
        # wrapper without the hold. The scan_en nets are the port's and
        # those behind its buffers and inverters, with their polarity.
        set level [dict create]
        set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
        while {[llength $queue] > 0} {
            lassign [lindex $queue 0] net value
            set queue [lrange $queue 1 end]
            if {[dict exists $level [$net getName]]} {
                continue
            }
            dict set level [$net getName] $value
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![passes_through $inst]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        set flip [string match sg13g2_inv* [[$inst getMaster] getName]]
                        lappend queue [list [$output getNet] [expr {$value ^ $flip}]]
                    }
                }
            }
        }

        # Cones of the enable pins, back to storage or six gates deep
        set tied 0
        set macros 0
        set visited [dict create]
        foreach inst [$block getInsts] {
            if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
                continue
            }
            incr macros
            set stack {}
            foreach pin {A_MEN A_WEN A_REN A_BIST_MEN A_BIST_WEN A_BIST_REN A_BIST_EN} {
                set net [[$inst findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    lappend stack [list $net 0]
                }
            }
            while {[llength $stack] > 0} {
                lassign [lindex $stack end] net depth
                set stack [lrange $stack 0 end-1]
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    continue
                }
                set gate [$driver getInst]
                if {[stores $gate] || [dict exists $visited [$gate getName]]} {
                    continue
                }
                dict set visited [$gate getName] 1
                foreach input [$gate getITerms] {
                    set source [$input getNet]
                    if {![$input isInputSignal] || $source eq "NULL"} {
                        continue
                    }
                    if {[dict exists $level [$source getName]] && ![passes_through $gate]} {
                        if {[dict get $level [$source getName]]} {
                            tie_high $input selftest_hold_[incr tied]
                        } else {
                            tie_low $input selftest_hold_[incr tied]
                        }
                    } elseif {$depth < 6} {
                        lappend stack [list $source [expr {$depth + 1}]]
                    }
                }
            }
        }
        if {$tied == 0} {
            error "no gate input from scan_en in the cones of the enables of $macros macros"
        }
        puts "edit: $tied gate inputs from scan_en tied to their functional level at the enables of $macros macros"
    }
    macro_late {
        # DL0's clock branch buffer swapped for a delay cell, so that its
        # clock pins arrive after the registers; a new connection would
        # leave the SPEF partly unannotated, which the check refuses first
        set buffer [$block findInst u_dl0_u_sram_clock_buffer]
        if {$buffer eq "NULL"} {
            error "no clock branch buffer for DL0"
        }
        $buffer swapMaster [$db findMaster sg13g2_dlygate4sd3_1]
        puts "edit: DL0's clock branch buffer swapped for sg13g2_dlygate4sd3_1"
    }
    no_macros {
        # The two accumulator macros removed
        foreach name {u_acc0.u_sram u_acc1.u_sram} {
            odb::dbInst_destroy [$block findInst $name]
        }
        puts "edit: ACC0 and ACC1 removed"
    }
    pin_east {
        # us_tvalid moved to the east edge at the same height
        set bterm [$block findBTerm us_tvalid]
        foreach pin [$bterm getBPins] {
            set box    [lindex [$pin getBoxes] 0]
            set layer  [$box getTechLayer]
            set width  [$box getDX]
            set lower  [$box yMin]
            set upper  [$box yMax]
            odb::dbBPin_destroy $pin
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $lower [$die xMax] $upper
        $pin setPlacementStatus PLACED
        puts "edit: us_tvalid moved to the east edge"
    }
    hold_over {
        # Delay cells named and marked as hold repair's, up to 11% of the
        # cell area
        set master [$db findMaster sg13g2_dlygate4sd3_1]
        set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        set cell_area 0.0
        set hold_area 0.0
        foreach inst [$block getInsts] {
            set type [[$inst getMaster] getType]
            if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
                continue
            }
            set each [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / ($dbu * $dbu)}]
            set cell_area [expr {$cell_area + $each}]
            if {[string match hold* [$inst getName]] && [$inst getSourceType] eq "TIMING"} {
                set hold_area [expr {$hold_area + $each}]
            }
        }
        set count [expr {max(1, int(ceil((0.11 * $cell_area - $hold_area) / (0.89 * $area))))}]
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master hold_selftest_$k]
            $inst setSourceType TIMING
        }
        puts "edit: $count hold cells added"
    }
    chain_short {
        # A run of flops in the middle of one chain bypassed, with a map
        # that follows, so that only the length spread is wrong
        set listed  [read_map $::env(EDIT_CHAINS)]
        set chain   [plain_chain $listed]
        set entries [dict get $listed $chain]
        set length  [llength $entries]
        set count   [expr {int(ceil(0.04 * $length)) + 1}]
        set first   [expr {$length / 2}]
        set head    [[$block findInst [lindex $entries $first 2]] findITerm SCD]
        set next    [[$block findInst [lindex $entries [expr {$first + $count}] 2]] findITerm SCD]
        set net     [$head getNet]
        $head disconnect
        $next disconnect
        $next connect $net

        set map [open $::env(EDIT_MAP_OUT) w]
        puts $map [format "%-6s %-6s %-10s %s" chain bit clock instance]
        dict for {number members} $listed {
            if {$number == $chain} {
                set members [lreplace $members $first [expr {$first + $count - 1}]]
            }
            set bit 0
            foreach entry $members {
                puts $map [format "%-6d %-6d %-10s %s" $number $bit [lindex $entry 1] [lindex $entry 2]]
                incr bit
            }
        }
        close $map
        puts "edit: chain $chain bypasses $count of its $length flops"
    }
    default {
        error "unknown edit $kind"
    }
}

write_db $::env(EDIT_OUT)
EOF

edit() {
    local kind=$1
    shift
    env EDIT_KIND="$kind" EDIT_IN="$database" EDIT_OUT="$work/$kind.odb" EDIT_CHAINS="$chains" "$@" \
        openroad -exit -no_init -no_splash "$work/edit.tcl" >"$work/$kind.log" 2>&1
    [ -s "$work/$kind.odb" ] || fail "edit $kind wrote no database, see $work/$kind.log"
    grep '^edit: ' "$work/$kind.log"
}

for kind in scan_stuck no_hold read_stuck output_undriven narrow_die no_macros pin_east hold_over macro_late; do
    edit $kind
done
edit chain_short EDIT_MAP_OUT="$work/chain_short.txt"

# ============================================================================
# Other bad inputs
# ============================================================================

# Chain map with the last ten flops of chain 2 left out
awk '$1 == 2 { kept[++count] = $0; next } { print } END { for (i = 1; i <= count - 10; i++) print kept[i] }' \
    "$chains" >"$work/chain_cut.txt"
echo "edit: chain map without the last 10 flops of chain 2"

# Parasitics with the resistor networks of the first 200 nets left out, as a
# SPEF of another layout of the design leaves them unconnected
parasitics=${FINAL_PARASITICS:-$root/build/signoff/cpd_locator/parasitics}
mkdir -p "$work/parasitics_cut"
for spef in "$parasitics"/*.spef; do
    [ -f "$spef" ] || fail "no SPEF in $parasitics"
    awk '/^\*D_NET/ { count++ } /^\*RES/ { cut = count <= 200; print; next } /^\*END/ { cut = 0 } !cut' \
        "$spef" >"$work/parasitics_cut/$(basename "$spef")"
done
echo "edit: parasitics without the resistor networks of 200 nets"

# Constraints whose functional mode limits clock-path slew to 0.2 ns
cp -r "$root/constraints" "$work/constraints_limited"
printf '\n# Clock-path slew\nset_max_transition 0.2 -clock_path [all_clocks]\n' >>"$work/constraints_limited/func.sdc"
echo "edit: functional constraints with a clock-path slew limit of 0.2 ns"

# ============================================================================
# Demonstrations
# ============================================================================

# The unedited inputs first, so that each bad input is seen against the
# verdict of the same check without the fault
echo
env FINAL_DB="$database" FINAL_NETLIST="$database" FINAL_CHAINS="$chains" FINAL_PENDING= \
    FINAL_WORK="$work/run_0_control" scripts/final_checks.sh >"$work/control.log" 2>&1
grep -E '^(PASS|FAIL|OPEN|N/A|INFO) ' "$work/control.log"

refused=0
accepted=0
unclear=0
shown=0

# Runs the final checks on one bad input and expects its check to fail
demonstrate() {
    local title=$1 step=$2 check=$3
    shift 3
    local output status line control
    shown=$((shown + 1))
    output=$(env FINAL_DB="$database" FINAL_NETLIST="$database" FINAL_CHAINS="$chains" FINAL_PENDING= \
        FINAL_WORK="$work/run_${shown}_$check" FINAL_ONLY="$step" "$@" scripts/final_checks.sh 2>&1)
    status=$?
    line=$(grep -E "^[A-Z/]+ +$check " <<<"$output" | head -n 1)
    control=$(grep -E "^[A-Z/]+ +$check " "$work/control.log" | head -n 1)
    if [ $status -ne 0 ] && [ "${line%% *}" = FAIL ] && [ "${control%% *}" = FAIL ]; then
        unclear=$((unclear + 1))
        echo "refused   $title, but the unedited input fails this check too"
    elif [ $status -ne 0 ] && [ "${line%% *}" = FAIL ]; then
        refused=$((refused + 1))
        echo "refused   $title"
    else
        accepted=$((accepted + 1))
        echo "ACCEPTED  $title (status $status)"
    fi
    echo "          ${line:-no line for $check}"
}

echo
demonstrate "chain map with chain 2 cut" scan_shift scan_shift \
    FINAL_CHAINS="$work/chain_cut.txt"
demonstrate "netlist with a scan input stuck low" scan_shift scan_shift \
    FINAL_NETLIST="$work/scan_stuck.odb"
demonstrate "netlist with the macro enables not held off in shift" scan_shift scan_shift \
    FINAL_NETLIST="$work/no_hold.odb"
demonstrate "netlist without ACC0 and ACC1" scan_shift scan_shift \
    FINAL_NETLIST="$work/no_macros.odb"
demonstrate "netlist with a DL0 read bit stuck low" bist bist \
    FINAL_NETLIST="$work/read_stuck.odb"
demonstrate "netlist with prof_tvalid undriven" reset_x reset_x \
    FINAL_NETLIST="$work/output_undriven.odb"
demonstrate "database with a square die" layout outline \
    FINAL_DB="$work/narrow_die.odb"
demonstrate "database without ACC0 and ACC1" layout utilization \
    FINAL_DB="$work/no_macros.odb"
demonstrate "database with us_tvalid on the east edge" layout pin_sides \
    FINAL_DB="$work/pin_east.odb"
demonstrate "database with hold cells over 10% of cell area" clock_tree hold_buffers \
    FINAL_DB="$work/hold_over.odb"
demonstrate "database with DL0's clock pins behind a delay cell" clock_tree clock_core_clk \
    FINAL_DB="$work/macro_late.odb"
demonstrate "chain map with chain 2 cut, against the database" clock_tree chains \
    FINAL_CHAINS="$work/chain_cut.txt"
demonstrate "database with one chain 4% short, and its map" clock_tree chains \
    FINAL_DB="$work/chain_short.odb" FINAL_CHAINS="$work/chain_short.txt"
demonstrate "parasitics with 200 nets cut apart" clock_tree clocks \
    FINAL_PARASITICS="$work/parasitics_cut"
demonstrate "constraints with a 0.2 ns clock-path slew limit" clock_slew clock_slew \
    FINAL_CONSTRAINTS="$work/constraints_limited"
demonstrate "missing database" layout database \
    FINAL_DB="$work/missing.odb"
demonstrate "missing netlist" bist bist \
    FINAL_NETLIST="$work/missing.v"

# ============================================================================
# Result
# ============================================================================

echo
echo "final_checks_selftest: $refused bad inputs refused, $unclear refused where the unedited input fails too, $accepted accepted, $((SECONDS - started)) s, files in $work"
[ $accepted -eq 0 ] || fail "$accepted bad inputs accepted"
echo "PASS final_checks_selftest"
