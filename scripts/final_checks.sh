#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# final_checks.sh
# Project checks on the final layout and netlist
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

# ============================================================================
# Inputs
# ============================================================================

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
parasitics=${FINAL_PARASITICS:-$root/build/signoff/cpd_locator/parasitics}
constraints=${FINAL_CONSTRAINTS:-$root/constraints}
work=${FINAL_WORK:-$root/build/final_checks}
only=${FINAL_ONLY:-}
threads=${FINAL_THREADS:-3}

# The hand-off netlist is simulated where the flow wrote one, else the
# netlist of the final database.
if [ -n "${FINAL_NETLIST:-}" ]; then
    netlist=$FINAL_NETLIST
elif [ -f "$results/6_final.v" ]; then
    netlist=$results/6_final.v
else
    netlist=$database
fi

rm -rf "$work"
mkdir -p "$work" || exit 1
export SIMULATION_WORK=$work

# ============================================================================
# Verdicts
# ============================================================================

# Rows of the pending list whose key has no colon belong to the project's
# own scripts. A listed check is still run, and its miss counts as open.
# FINAL_PENDING names other lists, or none when it is empty.
open_items=" "
for place in ${FINAL_PENDING-"$root/signoff/pending" "$root/tb/pending"}; do
    if [ -f "$place" ]; then
        while read -r key _; do
            case $key in
                final.*:*) ;;
                final.*) open_items+="${key#final.} " ;;
            esac
        done <"$place"
    fi
done

passed=0
failed=0
opened=0
skipped=0

report() {
    local verdict=$1 name=$2 text=$3
    case "$verdict:$open_items" in
        PASS:*" $name "*)
            verdict=FAIL
            text="$text; passes, so its pending row must go"
            ;;
        FAIL:*" $name "*)
            verdict=OPEN
            text="$text; listed as pending"
            ;;
    esac
    case $verdict in
        PASS) passed=$((passed + 1)) ;;
        FAIL) failed=$((failed + 1)) ;;
        OPEN) opened=$((opened + 1)) ;;
        SKIP) skipped=$((skipped + 1)) ;;
    esac
    printf '%-4s  %-14s  %s\n' "$verdict" "$name" "$text"
}

selected() {
    [ -z "$only" ] && return 0
    case " $only " in
        *" $1 "*) return 0 ;;
    esac
    report SKIP "$1" "not selected by FINAL_ONLY"
    return 1
}

# Lines of a failed simulation that name what failed
detail() {
    case $1 in
        scan_shift)
            awk '/^scan_shift: chain / && ($6 != "measured" || $5 != $7 ",") {sub(/^scan_shift: /, ""); print}' "$2"
            ;;
        bist)
            grep -E 'failing macros|differ|unknown' "$2" | grep -v '^FAIL' | sed 's/^netlist_bist: //'
            ;;
        reset_x)
            grep -E '^reset_x: [a-z_]+ +unknown in' "$2" | sed -E 's/^reset_x: //; s/ +/ /g'
            ;;
    esac | head -n 3 | paste -sd ';' - | sed 's/;/; /g'
}

# Verdict line of a simulation script, with the netlist path left out
simulation() {
    local name=$1 log=$2
    shift 2
    if [ ! -f "$netlist" ]; then
        report FAIL "$name" "no final netlist or database ($netlist)"
        return
    fi
    "$@" >"$log" 2>&1
    local status=$?

    # The bench's own verdict, else the script's
    local verdict
    verdict=$(grep -E '^(PASS|FAIL) [a-z_]+: ' "$log" | grep -v '_sim: ' | tail -n 1)
    [ -n "$verdict" ] || verdict=$(grep -E '^(PASS|FAIL) [a-z_]+_sim: ' "$log" | tail -n 1)
    verdict=$(sed -E 's/^(PASS|FAIL) [a-z_]+: //' <<<"$verdict")
    if [ $status -eq 0 ] && grep -q '^PASS [a-z_]*_sim: ' "$log"; then
        report PASS "$name" "$verdict"
    else
        local found
        found=$(detail "$name" "$log")
        report FAIL "$name" "${verdict:-status $status and no verdict}${found:+ ($found)}, see $log"
    fi
}

# Mode names and SDC files of the sign-off configuration
modes=$(python3 - "$root/signoff/cpd_locator_common.toml" "$constraints" <<'EOF'
import sys, tomllib
configuration = tomllib.load(open(sys.argv[1], "rb"))
for mode in configuration.get("mode", []):
    files = [name.replace("constraints/", sys.argv[2] + "/", 1) for name in mode["sdc"]]
    print(mode["name"], " ".join(files))
EOF
)

# SPEF that sign-off extracted for a corner, else one that an earlier run
# extracted here from the routing. Without either, a routed database is
# extracted and a placed one estimated, and the log says which.
spef_for() {
    local found
    found=$(ls "$parasitics/$1"*.spef 2>/dev/null | head -n 1)
    [ -n "$found" ] || [ ! -f "$work/extracted.spef" ] || found=$work/extracted.spef
    echo "$found"
}

# Clock-tree figures of one mode and corner, into a log
clock_tree() {
    local corner=$1 sdc=$2 log=$3
    shift 3
    env CLOCK_TREE_DB="$database" CLOCK_TREE_SDC="$sdc" CLOCK_TREE_CORNER="$corner" \
        CLOCK_TREE_SPEF="$(spef_for "$corner")" CLOCK_TREE_SPEF_OUT="$work/extracted.spef" "$@" \
        openroad -threads "$threads" -exit -no_init -no_splash scripts/check_clock_tree.tcl >"$log" 2>&1
}

# Lines of a clock-tree log, as verdict, scope, name and text separated by |
figures() {
    awk '/^(info|pass|FAIL)  / {
        verdict = substr($0, 1, 4)
        scope   = substr($0, 7, 10)
        name    = substr($0, 19, 22)
        text    = substr($0, 43)
        gsub(/ +$/, "", verdict)
        gsub(/ +$/, "", scope)
        gsub(/ +$/, "", name)
        print verdict "|" scope "|" name "|" text
    }' "$1"
}

started=$SECONDS
echo "final_checks: database $database"
echo "final_checks: netlist $netlist"
echo "final_checks: chain map $chains"

# ============================================================================
# Simulations on the final netlist
# ============================================================================

if selected scan_shift; then
    simulation scan_shift "$work/scan_shift.log" scripts/scan_shift_sim.sh -c "$chains" "$netlist"
fi

if selected bist; then
    simulation bist "$work/bist.log" scripts/netlist_bist_sim.sh "$netlist"
fi

if selected reset_x; then
    simulation reset_x "$work/reset_x.log" scripts/reset_x_sim.sh "$netlist"
fi

# ============================================================================
# Outline, utilization and pin sides
# ============================================================================

if selected layout; then
    log=$work/layout.log
    FINAL_DB=$database openroad -threads "$threads" -exit -no_init -no_splash scripts/check_final.tcl >"$log" 2>&1
    status=$?
    lines=$(grep -E '^(PASS|FAIL)  ' "$log")
    while read -r verdict name text; do
        [ -n "$verdict" ] && report "$verdict" "$name" "$text"
    done <<<"$lines"
    if [ $status -ne 0 ] && ! grep -q '^FAIL  ' "$log"; then
        report FAIL layout "check_final.tcl ended with status $status, see $log"
    elif [ -z "$lines" ]; then
        report FAIL layout "check_final.tcl gave no verdict, see $log"
    fi
fi

# ============================================================================
# Clock trees, hold buffers and chains
# ============================================================================

# The main mode at the slow corner gives the tree figures, each clock
# judged on skew and insertion and core_clk also on the lead of its SRAM
# clock pins.
tree_targets=(
    CLOCK_TREE_MAX_SKEW_NS=0.40
    CLOCK_TREE_MAX_INSERTION_NS=2.70
    CLOCK_TREE_MACRO_CLOCK=core_clk
    CLOCK_TREE_MACRO_LEAD_NS=0.65
    CLOCK_TREE_MACRO_LEAD_TOLERANCE_NS=0.10
)
main_mode=$(head -n 1 <<<"$modes")
if selected clock_tree; then
    log=$work/clock_tree_${main_mode%% *}_slow.log
    clock_tree slow "${main_mode#* }" "$log" CLOCK_TREE_CHAINS="$chains" "${tree_targets[@]}"
    source_line=$(grep -m 1 '^check_clock_tree: .*parasitics' "$log" | sed 's/.*parasitics /parasitics /')
    figures "$log" >"$work/clock_tree.txt"

    clocks=$(awk -F'|' '$3 == "skew" {print $2}' "$work/clock_tree.txt")
    [ -n "$clocks" ] || report FAIL clocks "no clock figures, $(grep -m 1 '^FAIL' "$log" | sed -E 's/ +/ /g'), see $log"
    for clock in $clocks; do
        lines=$(awk -F'|' -v c="$clock" '$2 == c && $3 ~ /^(insertion|skew|macro lead)$/' "$work/clock_tree.txt")
        text=$(awk -F'|' '{sub(/^late arrival /, "", $4); printf "%s%s %s", (NR > 1 ? "; " : ""), $3, $4}' <<<"$lines")
        verdict=PASS
        grep -q '^FAIL|' <<<"$lines" && verdict=FAIL
        if [ "$clock" = core_clk ] && ! grep -q '|macro lead|' <<<"$lines"; then
            verdict=FAIL
            text="$text; no SRAM lead figure"
        fi
        report $verdict "clock_$clock" "$text (${main_mode%% *}, slow, $source_line)"
    done

    hold=$(awk -F'|' '$3 == "hold buffers" {print $1 "|" $4}' "$work/clock_tree.txt")
    if [ -n "$hold" ]; then
        report "$([ "${hold%%|*}" = pass ] && echo PASS || echo FAIL)" hold_buffers \
            "${hold#*|} (cells named hold<N> with source TIMING)"
    else
        report FAIL hold_buffers "no figure, $(grep -m 1 '^FAIL' "$log" | sed -E 's/ +/ /g'), see $log"
    fi

    spread=$(awk -F'|' '$3 == "chain lengths" {print $1 "|" $4}' "$work/clock_tree.txt")
    broken=$(awk -F'|' '$2 ~ /^chain / && $1 != "pass" {print $2 ": " $4}' "$work/clock_tree.txt" | paste -sd ';' -)
    if [ -z "$spread" ]; then
        report FAIL chains "no figure, $(grep -m 1 '^FAIL' "$log" | sed -E 's/ +/ /g'), see $log"
    elif [ "${spread%%|*}" = pass ] && [ -z "$broken" ]; then
        report PASS chains "lengths ${spread#*|}, each traced as mapped"
    else
        report FAIL chains "lengths ${spread#*|}${broken:+; $broken}"
    fi
fi

# ============================================================================
# Clock-path slew
# ============================================================================

# The slew at every pin of the trees is judged only where a mode's SDC sets
# a clock-path limit, and then at every corner of that mode.
if selected clock_slew; then
    limited=""
    unread=""
    over=""
    judged=0
    while read -r mode sdc; do
        [ -n "$mode" ] || continue
        corners=slow
        for corner in slow fast typ; do
            [[ " $corners " == *" $corner "* ]] || continue
            log=$work/clock_tree_${mode}_${corner}.log
            [ -f "$log" ] || clock_tree "$corner" "$sdc" "$log"
            lines=$(figures "$log" | awk -F'|' '$3 == "slew"')
            if [ -z "$lines" ]; then
                unread+=" $mode/$corner"
                continue
            fi
            if grep -q 'the SDC sets no clock-path limit' <<<"$lines"; then
                continue
            fi
            [ "$corner" = slow ] && corners="slow fast typ" && limited+=" $mode"
            judged=$((judged + 1))
            over+=$(awk -F'|' -v m="$mode" -v c="$corner" '$1 == "FAIL" {printf "; %s %s %s: %s", m, c, $2, $4}' <<<"$lines")
        done
    done <<<"$modes"

    mode_names=$(awk '{print $1}' <<<"$modes" | paste -sd ' ' -)
    if [ -z "$modes" ]; then
        report FAIL clock_slew "no mode read from signoff/cpd_locator_common.toml"
    elif [ -n "$unread" ]; then
        report FAIL clock_slew "no slew figure for$unread, see $work/clock_tree_*.log"
    elif [ -z "$limited" ]; then
        report N/A clock_slew "no SDC of the modes $mode_names sets set_max_transition -clock_path, so the tree has no limit of its own to meet"
    elif [ -n "$over" ]; then
        report FAIL clock_slew "limit set in${limited}, $judged mode and corner runs${over}"
    else
        report PASS clock_slew "limit set in${limited}, every clock-tree pin within it in $judged mode and corner runs"
    fi
fi

# ============================================================================
# Result
# ============================================================================

summary="$passed passed, $failed failed, $opened open"
[ -n "$only" ] && summary+=", $skipped not selected"
echo "final_checks: $summary, $((SECONDS - started)) s, logs in $work"
if [ $failed -ne 0 ]; then
    echo "final_checks: FAIL"
    exit 1
fi
if [ -n "$only" ]; then
    echo "final_checks: PARTIAL"
elif [ $opened -ne 0 ]; then
    echo "final_checks: OPEN"
else
    echo "final_checks: PASS"
fi
exit 0
