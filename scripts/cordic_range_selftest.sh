#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# cordic_range_selftest.sh
# CORDIC range assertion against an out-of-range fault
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

fail() {
    echo "FAIL cordic_range_selftest: $*"
    exit 1
}

work=${SELFTEST_WORK:-$root/build/cordic_range_selftest}
fault=$root/tests/faults/cordic_range.patch
sram_core=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

[ -f "$fault" ] || fail "$fault does not exist"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$sram_core" ] || fail "$sram_core is missing"
for tool in patch verilator python3; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done

rm -rf "$work"
mkdir -p "$work/fault" || fail "cannot make $work"
started=$SECONDS

# ============================================================================
# Faulty RTL
# ============================================================================

cp -r rtl "$work/fault/rtl"
patch --batch --forward --silent -p1 -d "$work/fault" <"$fault" || fail "$fault does not apply to rtl/"
cmp -s rtl/cpd_reference_gen.sv "$work/fault/rtl/cpd_reference_gen.sv" && fail "$fault changed nothing"
grep -q 'assert ((vector_re\[20\] == vector_re\[19\])' "$work/fault/rtl/cpd_reference_gen.sv" \
    || fail "the range assertion is missing from rtl/cpd_reference_gen.sv"

cat >"$work/cells.sv" <<'CELLS'
module sg13g2_slgcp_1 (output logic GCLK, input logic CLK, input logic GATE, input logic SCE);
    logic enable_latch;
    always_latch if (!CLK) enable_latch = GATE | SCE;
    assign GCLK = CLK & enable_latch;
endmodule
CELLS

# ============================================================================
# Bench build and workload run
# ============================================================================

mapfile -t sources < <(python3 -c '
import json, pathlib, sys
for name in json.load(open("design.json"))["files"]:
    print(pathlib.Path(sys.argv[1]) / pathlib.Path(name).name)
' "$work/fault/rtl") || fail "cannot read the file list of design.json"
[ ${#sources[@]} -gt 0 ] || fail "design.json lists no files"

verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
    --Mdir "$work/obj" --top-module cpd_locator_tb -o bench -j 4 \
    "$work/cells.sv" "$sram_core" "${sources[@]}" tb/*.sv >"$work/build.log" 2>&1 \
    || fail "the bench does not build, see $work/build.log"

timeout 300 "$work/obj/bench" +test=workload +period_ns=7.5 >"$work/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the workload run timed out, see $work/run.log"

# ============================================================================
# Result
# ============================================================================

line=$(grep -m 1 'Assertion failed in cpd_locator_tb.dut.u_reference_gen' "$work/run.log")
if [ $status -eq 0 ] || [ -z "$line" ] || ! grep -qF "cpd_reference_gen.sv:$(grep -n 'assert ((vector_re\[20\]' "$work/fault/rtl/cpd_reference_gen.sv" | cut -d: -f1):" <<<"$line"; then
    fail "the out-of-range fault was not refused by the range assertion (status $status): ${line:-no assertion line}"
fi
echo "refused   final product scaled by 16: $line"
echo "cordic_range_selftest: $((SECONDS - started)) s, files in $work"
echo "PASS cordic_range_selftest"
