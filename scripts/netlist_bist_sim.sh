#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# netlist_bist_sim.sh
# Netlist memory BIST with status over TAP and ring
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "FAIL netlist_bist_sim: $*"
    exit 1
}

usage() {
    echo "usage: $0 [-m sram_model.v]... [netlist.v | database.odb]"
    echo "  -m  model that replaces the kit model of the same SRAM module"
    exit 2
}

overrides=()
while getopts "m:h" option; do
    case $option in
        m) overrides+=("$OPTARG") ;;
        *) usage ;;
    esac
done
shift $((OPTIND - 1))
[ $# -le 1 ] || usage
for override in "${overrides[@]}"; do
    [ -f "$override" ] || fail "model $override does not exist"
done

# ============================================================================
# Tools and kit models
# ============================================================================

for tool in iverilog vvp timeout; do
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

# The database of the last repair round after routing (eco5 back to eco),
# else the routed one
results=$root/build/flow/results/ihp-sg13g2/cpd_locator/base
for variant in eco eco2 eco3 eco4 eco5; do
    if [ -f "$root/build/flow/results/ihp-sg13g2/cpd_locator/$variant/6_final.odb" ]; then
        results=$root/build/flow/results/ihp-sg13g2/cpd_locator/$variant
    fi
done
if [ $# -eq 1 ]; then
    target=$1
elif [ -f "$results/6_final.v" ]; then
    target=$results/6_final.v
elif [ -f "$results/6_final.odb" ]; then
    target=$results/6_final.odb
else
    target=$(ls -t "$results"/5_*.v "$results"/4_*.v "$results"/3_*.v 2>/dev/null | head -n 1)
    [ -n "$target" ] || target=$results/1_2_yosys.v
fi
[ -f "$target" ] || fail "netlist $target does not exist"

name=$(basename "$target")
work=${SIMULATION_WORK:-$root/build}/netlist_bist/${name%.*}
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
# SRAM models
# ============================================================================

# Each macro named by the netlist gets its kit model, or the model given
# with -m for the same module, and then the core model that it instantiates.
models=()
for macro in $(grep -ohE '\bRM_IHPSG13_[A-Za-z0-9_]+' "$netlist" | sort -u); do
    file=$srams/$macro.v
    for override in "${overrides[@]}"; do
        if grep -qE "^ *module +$macro\b" "$override"; then
            file=$override
        fi
    done
    [ -f "$file" ] || fail "no model for $macro"
    models+=("$file")
done
[ ${#models[@]} -gt 0 ] || fail "$netlist instantiates no SRAM macro"

for override in "${overrides[@]}"; do
    printf '%s\n' "${models[@]}" | grep -qxF "$override" || fail "$override replaces no macro of the netlist"
    echo "netlist_bist_sim: $override replaces the kit model"
done

for core in $(grep -ohE '\bSRAM_[12]P_behavioral[a-z_]*' "${models[@]}" | sort -u); do
    file=$(grep -lE "^module +$core\b" "$srams"/*.v | head -n 1)
    [ -n "$file" ] || fail "no kit model defines $core"
    models+=("$file")
done

# ============================================================================
# Cell models
# ============================================================================

# The kit's flops and latches switch in zero time, so a flop at the end of a
# deeper clock branch already sees its neighbour's new Q and a bit is lost.
# A copy in the work folder gives every storage primitive 10 ps.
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
[ -f "$tests/netlist_bist_tb.sv" ] || fail "$tests/netlist_bist_tb.sv does not exist"

# FUNCTIONAL selects the SRAM models' behaviour without timing checks.
echo "netlist_bist_sim: netlist $target, ${#models[@]} SRAM model files"
if ! iverilog -g2012 -gno-specify -DFUNCTIONAL -s netlist_bist_tb -o "$work/sim.vvp" \
        "$tests/netlist_bist_tb.sv" "$netlist" "${models[@]}" \
        "$work/sg13g2_stdcell_delayed.v" "$cells/sg13g2_udp.v" >"$work/compile.log" 2>&1; then
    grep -v 'sorry: ifnone' "$work/compile.log" | head -n 20
    clash=$(grep -m 1 -oE "'[^']+' has already been declared in this scope" "$work/compile.log" | cut -d"'" -f2)
    [ -z "$clash" ] || fail "a net and an instance share the name $clash, which Verilog does not allow"
    fail "compile failed, see $work/compile.log"
fi

# An Icarus that leaves the timing checks' delayed signals undriven gives
# every kit flop an unknown clock and data.
if grep -q 'delayed signal .* will not be driven' "$work/compile.log"; then
    fail "$(iverilog -V 2>&1 | head -n 1) leaves the cell models' delayed signals undriven"
fi

begun=$SECONDS
timeout "${NETLIST_BIST_TIMEOUT:-900}" vvp -n "$work/sim.vvp" >"$work/sim.log" 2>&1
status=$?
grep -E '^(netlist_bist|PASS|FAIL)' "$work/sim.log"
echo "netlist_bist_sim: simulation took $((SECONDS - begun)) s"

# ============================================================================
# Verdict
# ============================================================================

[ $status -ne 124 ] || fail "simulation timed out, see $work/sim.log"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $work/sim.log"
grep -q '^FAIL netlist_bist' "$work/sim.log" && fail "netlist $target"
grep -q '^PASS netlist_bist' "$work/sim.log" || fail "no verdict in $work/sim.log"
echo "PASS netlist_bist_sim: netlist $target"
