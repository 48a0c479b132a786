#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# pin_match_selftest.sh
# Moved pins that the pin match must refuse
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

fail() {
    echo "FAIL pin_match_selftest: $*"
    exit 1
}

[ $# -eq 1 ] || fail "usage: $0 LEF"
lef=$1
map=$root/doc/pin_map.rst
work=${SELFTEST_WORK:-$root/build/pin_match_selftest}

[ -f "$lef" ] || fail "$lef does not exist"
[ -f "$map" ] || fail "$map does not exist"

rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# ============================================================================
# Bad inputs
# ============================================================================

# Moves the first rectangle of one pin by one track in x, which is along
# the edge for the north and south pins used here
move() {
    local pin=$1 out=$2
    awk -v pin="$pin" -v step=0.48 '
        $1 == "PIN" { inside = ($2 == pin) }
        $1 == "END" && $2 == pin { inside = 0 }
        inside && !done && $1 == "RECT" {
            printf "        RECT  %.3f %s %.3f %s ;\n", $2 + step, $3, $4 + step, $5
            done = 1
            next
        }
        { print }' "$lef" >"$out"
    [ "$(diff "$lef" "$out" | grep -c '^>')" -eq 1 ] || fail "no rectangle of $pin moved in $out"
    echo "edit: first rectangle of $pin moved by 0.48 um in $out"
}

move tck "$work/signal_moved.lef"
move VSS "$work/tap_moved.lef"

sed 's/^\(MACRO\|END\) cpd_locator$/\1 cpd_renamed/' "$lef" >"$work/renamed.lef"
cmp -s "$lef" "$work/renamed.lef" && fail "$lef has no MACRO cpd_locator line to rename"
echo "edit: macro renamed in $work/renamed.lef"

sed 's/^``tdo``\( *\)out /``tdo``\1output /' "$map" >"$work/bad_row.rst"
cmp -s "$map" "$work/bad_row.rst" && fail "$map has no row for tdo"
echo "edit: direction of tdo spelled out in $work/bad_row.rst"

# ============================================================================
# Demonstrations
# ============================================================================

failures=0

# Runs the check and compares its verdict with the expected one. A refusal
# must also print a line that matches the given pattern.
expect() {
    local verdict=$1 pattern=$2 title=$3
    shift 3
    local output status summary
    output=$(python3 scripts/pin_match.py "$@" 2>&1)
    status=$?
    summary=$(grep '^pin_match: \(PASS\|FAIL\)' <<<"$output" | tail -n 1)
    echo "$output" >"$work/$(tr ' ' '_' <<<"$title").log"
    if [ "$verdict" = pass ] && [ $status -eq 0 ] && [[ $summary == "pin_match: PASS"* ]]; then
        echo "passed    $title"
    elif [ "$verdict" = fail ] && [ $status -ne 0 ] && [[ $summary == "pin_match: FAIL"* ]] \
        && grep -q -- "$pattern" <<<"$output"; then
        echo "refused   $title"
        grep -- "$pattern" <<<"$output" | head -n 2 | sed 's/^/          /'
    else
        failures=$((failures + 1))
        echo "WRONG     $title (status $status, expected $verdict)"
        echo "          ${summary:-no summary line}"
    fi
}

echo
expect pass "" "unedited LEF" "$lef"
expect fail "^pin tck .*position .*(+0.480 um)" "signal pin moved" "$work/signal_moved.lef"
expect fail "^supply tap VSS .*position .*(+0.480 um)" "supply tap moved" "$work/tap_moved.lef"
expect fail "holds 0 MACRO cpd_locator" "macro renamed" "$work/renamed.lef"
expect fail "cannot read the LEF" "missing LEF" "$work/missing.lef"
expect fail "not parsed" "unparsed map row" "$lef" --map "$work/bad_row.rst"

echo
if [ $failures -ne 0 ]; then
    fail "$failures of 6 cases not as expected, logs in $work"
fi
echo "PASS pin_match_selftest: 6 cases as expected, logs in $work"
