#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# gate_activity_selftest.sh
# Faults that the gate activity check must refuse
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

fail() {
    echo "FAIL gate_activity_selftest: $*"
    exit 1
}

work=${SELFTEST_WORK:-$root/build/gate_activity_selftest}
fault=$root/tests/faults/operand_gate_stuck.patch
gate=u_reference_gen.u_operand_gate

[ -f "$fault" ] || fail "$fault does not exist"
command -v patch >/dev/null || fail "patch is not installed"

rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
started=$SECONDS

# ============================================================================
# Bad inputs
# ============================================================================

# RTL with the operand gate always open
mkdir -p "$work/fault"
cp -r rtl "$work/fault/rtl"
patch --batch --forward --silent -p1 -d "$work/fault" <"$fault" || fail "$fault does not apply to rtl/"
cmp -s rtl/cpd_reference_gen.sv "$work/fault/rtl/cpd_reference_gen.sv" && fail "$fault changed nothing"
echo "edit: $gate enabled in every cycle, in $work/fault/rtl"

# Specification without the column of release 1.3
sed 's/clocked in 1\.3 (%)/clocked in 1.x (%)/' doc/specification.rst >"$work/no_table.rst"
cmp -s doc/specification.rst "$work/no_table.rst" && fail "the specification has no column 'clocked in 1.3 (%)'"
echo "edit: specification whose table lacks the column 'clocked in 1.3 (%)'"

# Specification with one unreadable share
sed '/``u_operand_gate``/s/ \([0-9]*\)\.\([0-9]\)\( *``u_operand_gate\)/ \1,\2\3/' doc/specification.rst \
    >"$work/bad_share.rst"
cmp -s doc/specification.rst "$work/bad_share.rst" && fail "the specification has no row for u_operand_gate"
echo "edit: specification with a comma in the share of u_operand_gate"

# ============================================================================
# Demonstrations
# ============================================================================

# The unedited RTL and the fault run side by side on two threads each
python3 scripts/gate_activity_check.py --jobs 2 --work "$work/control" >"$work/control.log" 2>&1 &
control_pid=$!
python3 scripts/gate_activity_check.py --jobs 2 --work "$work/fault_check" --rtl "$work/fault/rtl" \
    >"$work/fault.log" 2>&1 &
fault_pid=$!
python3 scripts/gate_activity_check.py --work "$work/no_table" --specification "$work/no_table.rst" \
    >"$work/no_table.log" 2>&1
no_table_status=$?
python3 scripts/gate_activity_check.py --work "$work/bad_share" --specification "$work/bad_share.rst" \
    >"$work/bad_share.log" 2>&1
bad_share_status=$?
wait $control_pid
control_status=$?
wait $fault_pid
fault_status=$?

echo
tail -n 1 "$work/control.log"
control_line=$(grep -E "^[A-Z]+ +$gate " "$work/control.log")
fault_line=$(grep -E "^[A-Z]+ +$gate " "$work/fault.log")

refused=0
accepted=0

judge() {
    local title=$1 status=$2 log=$3 pattern=$4
    if [ "$status" -ne 0 ] && grep -qE "$pattern" "$log"; then
        refused=$((refused + 1))
        echo "refused   $title"
    else
        accepted=$((accepted + 1))
        echo "ACCEPTED  $title (status $status)"
    fi
    echo "          $(tail -n 1 "$log")"
}

echo
[ "${control_line%% *}" = PASS ] || fail "the unedited RTL does not pass at $gate (${control_line:-no line}, status $control_status)"
judge "RTL with $gate always open" $fault_status "$work/fault.log" "^FAIL +$gate "
echo "          $fault_line"
grep -E '^FAIL +u_' "$work/fault.log" | grep -vF "$fault_line" | sed 's/^/          /'
judge "specification without the column of release 1.3" $no_table_status "$work/no_table.log" "has no table with a column"
judge "specification with an unreadable share" $bad_share_status "$work/bad_share.log" "cannot read the share"

# ============================================================================
# Result
# ============================================================================

echo
echo "gate_activity_selftest: $refused bad inputs refused, $accepted accepted, $((SECONDS - started)) s, files in $work"
[ $accepted -eq 0 ] || fail "$accepted bad inputs accepted"
echo "PASS gate_activity_selftest"
