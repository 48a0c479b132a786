#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# butterfly_check_selftest.sh
# Butterfly check against a rounding constant fault
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

fail() {
    echo "FAIL butterfly_check_selftest: $*"
    exit 1
}

work=${SELFTEST_WORK:-$root/build/butterfly_check_selftest}
fault=$root/tests/faults/butterfly_bias.patch

[ -f "$fault" ] || fail "$fault does not exist"
[ -f scripts/butterfly_check.sh ] || fail "scripts/butterfly_check.sh does not exist"
command -v patch >/dev/null || fail "patch is not installed"

rm -rf "$work"
mkdir -p "$work/fault" || fail "cannot make $work"
started=$SECONDS

# ============================================================================
# Faulty RTL
# ============================================================================

cp -r rtl "$work/fault/rtl"
patch --batch --forward --silent -p1 -d "$work/fault" <"$fault" || fail "$fault does not apply to rtl/"
cmp -s rtl/cpd_butterfly.sv "$work/fault/rtl/cpd_butterfly.sv" && fail "$fault changed nothing"
grep -q "PRODUCT_BIAS = 36'd89391105;" "$work/fault/rtl/cpd_butterfly.sv" \
    || fail "the faulty copy does not hold PRODUCT_BIAS 89,391,105"
echo "edit: PRODUCT_BIAS 89,391,104 made 89,391,105 in $work/fault/rtl"

# ============================================================================
# Check on the faulty copy
# ============================================================================

BUTTERFLY_RTL="$work/fault/rtl" BUTTERFLY_WORK="$work/check" \
    bash scripts/butterfly_check.sh >"$work/check.log" 2>&1
status=$?

# ============================================================================
# Result
# ============================================================================

# The check must fail on mismatches, after a clean build, a clean model
# comparison and full counts, so that no other failure passes for a refusal.
grep -q '^built ' "$work/check.log" || fail "the check did not build on the faulty copy, see $work/check.log"
grep -q '^reference against model: .* 0 differ$' "$work/check.log" \
    || fail "the model comparison did not pass, see $work/check.log"
grep -q '^a job compared a different number' "$work/check.log" \
    && fail "the check compared short counts, see $work/check.log"
summary=$(grep '^butterfly results: ' "$work/check.log")
[ -n "$summary" ] || fail "the check printed no summary (status $status), see $work/check.log"
mismatches=$(sed -n 's/^butterfly results: [0-9]* compared, \([0-9]*\) mismatches, .*/\1/p' <<<"$summary")
[ -n "$mismatches" ] || fail "unreadable summary: $summary"
if [ $status -eq 0 ] || [ "$mismatches" -eq 0 ] || ! grep -q '^FAIL butterfly_check: ' "$work/check.log"; then
    fail "the check passed the faulty copy (status $status): $summary"
fi

grep '^section [123]: ' "$work/check.log"
grep -m 3 '^mismatch, ' "$work/check.log"
echo "refused   PRODUCT_BIAS off by one: $mismatches mismatches"
echo "butterfly_check_selftest: $((SECONDS - started)) s, files in $work"
echo "PASS butterfly_check_selftest"
