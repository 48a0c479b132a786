#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_x_sim.sh
# Four-state reset simulation in Icarus
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "FAIL reset_x_sim: $*"
    exit 1
}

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
# Design
# ============================================================================

target=${1:-$root/rtl}
name=$(basename "$target")
work=${SIMULATION_WORK:-$root/build}/reset_x/${name%.*}
mkdir -p "$work" || fail "cannot make $work"

if [ -d "$target" ]; then
    kind=rtl
    sources=("$target"/*.sv)
    [ -f "${sources[0]}" ] || fail "$target holds no .sv file"
elif [ -f "$target" ] && [ "${target%.odb}" != "$target" ]; then
    command -v openroad >/dev/null || fail "openroad is not installed"
    kind=netlist
    sources=("$work/${name%.odb}.v")
    NETLIST_DB=$target NETLIST_OUT=${sources[0]} \
        openroad -exit -no_init -no_splash "$root/scripts/write_netlist.tcl" >"$work/write_netlist.log" 2>&1
    [ -s "${sources[0]}" ] || fail "openroad wrote no netlist from $target, see $work/write_netlist.log"
elif [ -f "$target" ]; then
    kind=netlist
    sources=("$target")
else
    fail "$target is neither an RTL folder, a netlist nor a database"
fi

# SRAM models named by the design, each with the core model it instantiates
models=()
for macro in $(grep -ohE '\bRM_IHPSG13_[A-Za-z0-9_]+' "${sources[@]}" | sort -u); do
    [ -f "$srams/$macro.v" ] || fail "no kit model for $macro"
    models+=("$srams/$macro.v")
done
for core in $(grep -ohE '\bSRAM_[12]P_behavioral[a-z_]*' "${models[@]:-/dev/null}" | sort -u); do
    file=$(grep -lE "^module +$core\b" "$srams"/*.v | head -n 1)
    [ -n "$file" ] || fail "no kit model defines $core"
    models+=("$file")
done

# ============================================================================
# Compile and run
# ============================================================================

tests=$root/tests
[ -f "$tests/reset_x_tb.sv" ] || fail "$tests/reset_x_tb.sv does not exist"

# FUNCTIONAL selects the SRAM models' behaviour without timing checks.
echo "reset_x_sim: $kind $target, ${#models[@]} SRAM model files"
if ! iverilog -g2012 -gno-specify -DFUNCTIONAL -s reset_x_tb -o "$work/sim.vvp" \
        "$tests/reset_x_tb.sv" "${sources[@]}" "${models[@]}" \
        "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" >"$work/compile.log" 2>&1; then
    tail -n 20 "$work/compile.log"
    clash=$(grep -m 1 -oE "'[^']+' has already been declared in this scope" "$work/compile.log" | cut -d"'" -f2)
    [ -z "$clash" ] || fail "a net and an instance share the name $clash, which Verilog does not allow"
    fail "compile failed, see $work/compile.log"
fi

# An Icarus that leaves the timing checks' delayed signals undriven gives
# every kit flop an unknown clock and data.
if grep -q 'delayed signal .* will not be driven' "$work/compile.log"; then
    fail "$(iverilog -V 2>&1 | head -n 1) leaves the cell models' delayed signals undriven"
fi

timeout "${RESET_X_TIMEOUT:-1800}" vvp -n "$work/sim.vvp" >"$work/sim.log" 2>&1
status=$?
grep -E '^(  unknown|reset_x|PASS|FAIL)' "$work/sim.log"

# ============================================================================
# Verdict
# ============================================================================

[ $status -ne 124 ] || fail "simulation timed out, see $work/sim.log"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $work/sim.log"
grep -q '^FAIL reset_x' "$work/sim.log" && fail "$kind $target"
grep -q '^PASS reset_x' "$work/sim.log" || fail "no verdict in $work/sim.log"
echo "PASS reset_x_sim: $kind $target"
