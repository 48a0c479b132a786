#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift_sim.sh
# Shift through every scan chain of a netlist
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "FAIL scan_shift_sim: $*"
    exit 1
}

usage() {
    echo "usage: $0 [-c scan_chains.txt] [netlist.v | database.odb]"
    exit 2
}

# The database of the last repair round after routing (eco5 back to eco),
# else the routed one
results=$root/build/flow/results/ihp-sg13g2/cpd_locator/base
for variant in eco eco2 eco3 eco4 eco5; do
    if [ -f "$root/build/flow/results/ihp-sg13g2/cpd_locator/$variant/6_final.odb" ]; then
        results=$root/build/flow/results/ihp-sg13g2/cpd_locator/$variant
    fi
done
reports=$root/build/flow/reports/ihp-sg13g2/cpd_locator/base
map=$reports/scan_chains.txt
while getopts "c:h" option; do
    case $option in
        c) map=$OPTARG ;;
        *) usage ;;
    esac
done
shift $((OPTIND - 1))
[ $# -le 1 ] || usage

# ============================================================================
# Tools and kit models
# ============================================================================

for tool in iverilog vvp timeout awk; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for model in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
    [ -f "$model" ] || fail "$model is missing"
done

# ============================================================================
# Netlist
# ============================================================================

# Chains exist from global placement on. Until the flow writes its final
# netlist, the newest placed database is read.
if [ $# -eq 1 ]; then
    target=$1
elif [ -f "$results/6_final.v" ]; then
    target=$results/6_final.v
elif [ -f "$results/6_final.odb" ]; then
    target=$results/6_final.odb
else
    target=$(ls -t "$results"/5_*.v "$results"/4_*.v "$results"/3_*.v 2>/dev/null | head -n 1)
    [ -n "$target" ] || target=$(ls -t "$results"/5_*.odb "$results"/4_*.odb "$results"/3_*.odb 2>/dev/null | head -n 1)
    [ -n "$target" ] || fail "no placed netlist or database in $results"
fi
[ -f "$target" ] || fail "netlist $target does not exist"
[ -f "$map" ] || fail "chain map $map does not exist"

name=$(basename "$target")
work=${SIMULATION_WORK:-$root/build}/scan_shift/${name%.*}
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

case $target in
    *.v)
        netlist=$target
        ;;
    *.odb)
        command -v openroad >/dev/null || fail "openroad is not installed"
        netlist=$work/${name%.odb}.v
        NETLIST_DB=$target NETLIST_OUT=$netlist \
            openroad -exit -no_init -no_splash "$root/scripts/write_netlist.tcl" >"$work/write_netlist.log" 2>&1
        [ -s "$netlist" ] || fail "openroad wrote no netlist from $target, see $work/write_netlist.log"
        ;;
    *)
        fail "$target is neither a .v netlist nor an .odb database"
        ;;
esac
grep -q '^ *module  *cpd_locator\b' "$netlist" || fail "$netlist has no module cpd_locator"

# ============================================================================
# Chain map
# ============================================================================

# Every line after the header names one scan flop by chain, bit and clock.
# Bits count from 0 along each chain, and lockup latches are not listed, so
# a chain's length is its number of lines.
awk '
    NR == 1 {
        if ($0 !~ /^chain +bit +clock +instance *$/) {
            print "line 1 is not the header: " $0
            bad = 1
            exit
        }
        next
    }
    NF != 4 || $1 !~ /^[0-7]$/ || $2 !~ /^[0-9]+$/ || $3 !~ /^[A-Za-z_][A-Za-z0-9_]*$/ {
        print "line " NR " not understood: " $0
        bad = 1
        exit
    }
    $2 != count[$1] + 0 {
        print "line " NR " has bit " $2 " of chain " $1 ", expected bit " count[$1] + 0
        bad = 1
        exit
    }
    {
        if (count[$1] > 0 && $3 != clock[$1]) {
            changes[$1]++
        }
        count[$1]++
        clock[$1] = $3
        name = $4
        gsub(/\\/, "", name)
        print "flop", name
    }
    END {
        if (bad) {
            exit 1
        }
        for (chain = 0; chain < 8; chain++) {
            if (count[chain] == 0) {
                print "chain " chain " is missing"
                exit 1
            }
            print "chain", chain, count[chain], changes[chain] + 0
        }
    }
' "$map" >"$work/map.txt" || fail "chain map $map: $(tail -n 1 "$work/map.txt")"

# Scan flops and lockup latches of the netlist, unescaped. Spare flops
# (spare_*) are on no chain.
awk '
    $1 ~ /^sg13g2_sdf/ && $2 !~ /^\\?spare_/ {
        name = $2
        sub(/^\\/, "", name)
        print "flop", name
    }
    $1 ~ /^sg13g2_dll/ && $2 ~ /^scan_lockup_[0-9]+_[0-9]+$/ {
        split($2, part, "_")
        print "lockup", part[3]
    }
' "$netlist" >"$work/netlist.txt"

# The map must list exactly the scan flops of this netlist, and each change
# of clock along a chain must have its lockup latch.
sort "$work/netlist.txt" | grep '^flop ' >"$work/netlist_flops.txt"
grep '^flop ' "$work/map.txt" | sort >"$work/map_flops.txt"
unmapped=$(comm -23 "$work/netlist_flops.txt" "$work/map_flops.txt" | wc -l)
missing=$(comm -13 "$work/netlist_flops.txt" "$work/map_flops.txt" | wc -l)
doubled=$(uniq -d "$work/map_flops.txt" | wc -l)
[ "$unmapped" -eq 0 ] && [ "$missing" -eq 0 ] && [ "$doubled" -eq 0 ] \
    || fail "map and netlist disagree: $unmapped scan flops not in the map, $missing map entries not in the netlist, $doubled listed twice"

plusargs=()
while read -r _ chain length changes; do
    latches=$(grep -c "^lockup $chain\$" "$work/netlist.txt")
    [ "$latches" -eq "$changes" ] \
        || fail "chain $chain changes clock $changes times in the map, the netlist has $latches lockup latches for it"
    echo "scan_shift_sim: chain $chain, $length flops, $latches lockup latches"
    plusargs+=("+length$chain=$length")
done < <(grep '^chain ' "$work/map.txt")

# ============================================================================
# Macro enables
# ============================================================================

# The bench watches the enable pins of every SRAM macro by hierarchical
# name. A netlist with fewer macros than the design's 14 fails, because the
# pins of a missing macro cannot be watched.
pins="A_MEN A_WEN A_REN A_BIST_MEN A_BIST_WEN A_BIST_REN A_BIST_EN"
awk '$1 ~ /^RM_IHPSG13_/ {print $2}' "$netlist" | sort -u >"$work/macros.txt"
macros=$(wc -l <"$work/macros.txt")
[ "$macros" -ge 14 ] || fail "$netlist has $macros SRAM macros, the design has 14"

awk -v pins="$pins" '
    BEGIN {
        count = split(pins, pin, " ")
    }
    {
        name = $1
        plain = name
        sub(/^\\/, "", plain)
        reference = (name ~ /^\\/) ? "dut." name " " : "dut." name
        for (p = 1; p <= count; p++) {
            assigns = assigns sprintf("    assign enables[%d] = %s.%s;\n", (NR - 1) * count + p - 1, reference, pin[p])
        }
        names = names sprintf("            %d: return \"%s\";\n", NR - 1, plain)
    }
    END {
        printf "// Generated by scan_shift_sim.sh from %s\n\n", FILENAME
        printf "    localparam int MACROS = %d;\n", NR
        printf "    localparam int PINS   = %d;\n\n", count
        printf "    wire [MACROS*PINS-1:0] enables;\n\n%s\n", assigns
        printf "    function automatic string macro_name(input int macro);\n        case (macro)\n%s", names
        printf "            default: return \"?\";\n        endcase\n    endfunction\n\n"
        printf "    function automatic string pin_name(input int pin);\n        case (pin)\n"
        for (p = 1; p <= count; p++) {
            printf "            %d: return \"%s\";\n", p - 1, pin[p]
        }
        printf "            default: return \"?\";\n        endcase\n    endfunction\n"
    }
' "$work/macros.txt" >"$work/macro_enables.svh" || fail "cannot write $work/macro_enables.svh"
echo "scan_shift_sim: $macros SRAM macros, enables $pins"

# ============================================================================
# Models
# ============================================================================

models=()
for macro in $(grep -ohE '\bRM_IHPSG13_[A-Za-z0-9_]+' "$netlist" | sort -u); do
    [ -f "$srams/$macro.v" ] || fail "no kit model for $macro"
    models+=("$srams/$macro.v")
done
for core in $(grep -ohE '\bSRAM_[12]P_behavioral[a-z_]*' "${models[@]:-/dev/null}" | sort -u); do
    file=$(grep -lE "^module +$core\b" "$srams"/*.v | head -n 1)
    [ -n "$file" ] || fail "no kit model defines $core"
    models+=("$file")
done

# The kit's flops and latches switch in zero time, so a flop at the end of a
# deeper clock branch already sees its neighbour's new Q and a bit is lost.
# A copy in the work folder gives every storage primitive 10 ps, which also
# keeps a lockup latch closed until the flop after it has sampled.
sequential=$(grep -cE '^\s*ihp_(dff|latch)[a-z0-9_]* \(' "$cells/sg13g2_stdcell.v")
sed -E 's/^(\s*ihp_(dff|latch)[a-z0-9_]*) \(/\1 #(0.01) (/' "$cells/sg13g2_stdcell.v" \
    >"$work/sg13g2_stdcell_delayed.v"
delayed=$(grep -cE '^\s*ihp_(dff|latch)[a-z0-9_]* #\(0\.01\) \(' "$work/sg13g2_stdcell_delayed.v")
[ "$sequential" -gt 0 ] && [ "$delayed" -eq "$sequential" ] \
    || fail "delayed $delayed of $sequential storage primitives in the kit cell models"

# ============================================================================
# Compile and run
# ============================================================================

tests=$root/tests
[ -f "$tests/scan_shift_tb.sv" ] || fail "$tests/scan_shift_tb.sv does not exist"

echo "scan_shift_sim: netlist $target, map $map"
if ! iverilog -g2012 -gno-specify -DFUNCTIONAL -I "$work" -s scan_shift_tb -o "$work/sim.vvp" \
        "$tests/scan_shift_tb.sv" "$netlist" "${models[@]}" \
        "$work/sg13g2_stdcell_delayed.v" "$cells/sg13g2_udp.v" >"$work/compile.log" 2>&1; then
    grep -v 'sorry: ifnone' "$work/compile.log" | head -n 20
    clash=$(grep -m 1 -oE "'[^']+' has already been declared in this scope" "$work/compile.log" | cut -d"'" -f2)
    [ -z "$clash" ] || fail "a net and an instance share the name $clash, which Verilog does not allow"
    fail "compile failed, see $work/compile.log"
fi
if grep -q 'delayed signal .* will not be driven' "$work/compile.log"; then
    fail "$(iverilog -V 2>&1 | head -n 1) leaves the cell models' delayed signals undriven"
fi

begun=$SECONDS
timeout "${SCAN_SHIFT_TIMEOUT:-900}" vvp -n "$work/sim.vvp" "${plusargs[@]}" >"$work/sim.log" 2>&1
status=$?
grep -E '^(scan_shift|PASS|FAIL)' "$work/sim.log"
echo "scan_shift_sim: simulation took $((SECONDS - begun)) s"

# ============================================================================
# Verdict
# ============================================================================

[ $status -ne 124 ] || fail "simulation timed out, see $work/sim.log"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $work/sim.log"
grep -q '^FAIL scan_shift' "$work/sim.log" && fail "netlist $target"
grep -q '^PASS scan_shift' "$work/sim.log" || fail "no verdict in $work/sim.log"
echo "PASS scan_shift_sim: netlist $target"
