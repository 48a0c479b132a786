#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# build_views.sh
# Hand-off views of the signed-off routed block
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
source views/sessions.sh

# ============================================================================
# Inputs
# ============================================================================

variant=${VIEWS_VARIANT:-eco5}
run=${VIEWS_SIGNOFF_RUN:-cpd_locator}
out=${VIEWS_DIR:-$root/build/views}
jobs=${VIEWS_JOBS:-2}
results=$root/build/flow/results/ihp-sg13g2/cpd_locator/$variant
database=$results/6_final.odb
layout=$results/6_final.gds
signoff_run=$root/build/signoff/$run

modes="func shift capture bist"
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
model_corners="slow_1p08V_125C fast_1p32V_m40C"
free=TopMetal2

for tool in openroad sta python3; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$database" ] || fail "database $database does not exist"
[ -f "$layout" ] || fail "GDS $layout does not exist"
[ -f "$signoff_run/report.json" ] || fail "sign-off run $run has no report in $signoff_run"

VIEWS_MACROS=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))') \
    || fail "no macros in design.json"
export VIEWS_MACROS

work=$out/work
logs=$out/logs
summary=$out/views.txt
started=$SECONDS
rm -rf "$out"
mkdir -p "$work/models" "$logs" || fail "cannot make $out"
: >"$summary"

# ============================================================================
# Parasitics and GDS
# ============================================================================

# The SPEF is taken from the sign-off run, which must have judged exactly
# this database.
digest=$(sha256sum "$database" | cut -d' ' -f1)
verdict=$(python3 - "$signoff_run/report.json" "$digest" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
inputs = report.get("inputs", {})
print(report.get("verdict", "none"))
sys.exit(0 if any(path.endswith(".odb") and value == sys.argv[2] for path, value in inputs.items()) else 1)
EOF
) || fail "sign-off run $run did not judge $database"
for corner in $corners; do
    cp "$signoff_run/parasitics/$corner.spef" "$out/cpd_locator_$corner.spef" \
        || fail "sign-off run $run has no SPEF at $corner"
done

# The read-back compares the slack of every SDC with this report.
cp "$signoff_run/report.json" "$work/signoff_report.json" || fail "cannot copy the report of sign-off run $run"

cp "$layout" "$out/cpd_locator.gds" || fail "cannot copy $layout"

# ============================================================================
# Abstract and netlists
# ============================================================================

session write_layout env VIEWS_DB="$database" VIEWS_OUT="$out" VIEWS_WORK="$work" \
    openroad -no_splash -threads 2 -exit views/write_layout.tcl
judge write_layout || fail "layout views"
python3 views/abstract_lef.py "$work/abstract_raw.lef" "$work/layers.txt" "$out/cpd_locator.lef" \
    --free $free || fail "abstract"

# ============================================================================
# Constraints
# ============================================================================

# Every mode gets one SDC per corner, because sign-off picks the reference
# pins of the port budgets at each corner on its own and an SDC can't give
# an input delay per corner. The slow-corner file read at fast is about
# 20 ps off sign-off's hold.
names=""
for mode in $modes; do
    for corner in $corners; do
        launch write_sdc_${mode}_$corner env VIEWS_DB="$database" VIEWS_MODE=$mode \
            VIEWS_SDC="$root/constraints/$mode.sdc" VIEWS_CORNER=$corner \
            VIEWS_SPEF="$out/cpd_locator_$corner.spef" VIEWS_OUT="$work/${mode}_${corner}_raw.sdc" \
            openroad -no_splash -threads 1 -exit views/write_sdc.tcl
        names+=" write_sdc_${mode}_$corner"
    done
done
judge $names || fail "constraints"

# The models are written without the input drivers, because a model counts
# the driver of the clock port into every arc.
for mode in $modes; do
    for corner in $corners; do
        sdc=$out/cpd_locator_${mode}_$corner.sdc
        {
            echo "# ----------------------------------------------------------------------------"
            echo "# cpd_locator_${mode}_$corner.sdc"
            echo "# Stand-alone constraints of mode $mode at $corner"
            echo "# ----------------------------------------------------------------------------"
            echo "# Written by views/write_sdc.tcl from constraints/$mode.sdc, which gives the"
            echo "# reason for every exception, on database $variant with sha256"
            echo "# $digest."
            echo "# Port budgets count from the clock arrival at the reference pin, the"
            echo "# register nearest the mean arrival at $corner. Time this file at"
            echo "# $corner only, because every corner has its own reference pins."
            echo
            echo "set_units -time ns -capacitance pF"
            cat "$work/${mode}_${corner}_raw.sdc"
        } >"$sdc"
        drivers=$(grep -c '^set_driving_cell' "$sdc")
        [ "$drivers" -gt 0 ] || fail "$sdc sets no input driver"
        grep -v '^set_driving_cell' "$sdc" >"$work/${mode}_${corner}_model.sdc"
        if grep -Eq 'set_driving_cell|^ *source ' "$work/${mode}_${corner}_model.sdc" || grep -Eq '^ *source ' "$sdc"; then
            fail "$sdc sources a file, or its model copy still sets a driver"
        fi
    done
done

# ============================================================================
# Timing models
# ============================================================================

names=""
for mode in $modes; do
    for corner in $model_corners; do
        launch write_model_${mode}_$corner env VIEWS_NETLIST="$out/cpd_locator.v" \
            VIEWS_MODE=$mode VIEWS_CORNER=$corner VIEWS_SDC="$work/${mode}_${corner}_model.sdc" \
            VIEWS_SPEF="$out/cpd_locator_$corner.spef" \
            VIEWS_OUT="$work/models/cpd_locator_${mode}_$corner.lib" \
            sta -no_splash -threads 1 -exit views/write_model.tcl
        names+=" write_model_${mode}_$corner"
    done
done
judge $names || fail "timing models"

# A test mode gets its own models only where its ports time differently from
# func at some corner. Case analysis moves a few slews, so differences under
# one picosecond are taken as none.
for mode in $modes; do
    same=1
    if [ $mode != func ]; then
        for corner in $model_corners; do
            comparison=$(python3 views/compare_models.py --tolerance 0.001 \
                "$work/models/cpd_locator_func_$corner.lib" "$work/models/cpd_locator_${mode}_$corner.lib") \
                || same=0
            echo "model $mode $corner against func: ${comparison#views: }" >>"$summary"
        done
    fi
    if [ $mode = func ] || [ $same = 0 ]; then
        for corner in $model_corners; do
            cp "$work/models/cpd_locator_${mode}_$corner.lib" "$out/" || fail "cannot copy the $mode model"
        done
        echo "model $mode: written at $model_corners" >>"$summary"
    else
        echo "model $mode: ports time as in func, so the func models serve" >>"$summary"
    fi
done

# ============================================================================
# Read-back
# ============================================================================

status=0
bash views/read_back.sh "$out" >"$logs/read_back.txt" 2>&1 || status=1
grep -v '^PASS' "$logs/read_back.txt" >>"$summary"
(cd "$out" && ls -l cpd_locator* | awk '{ printf "file %-40s %12d bytes\n", $NF, $5 }') >>"$summary"
echo "source $database ($variant, sha256 $digest), SPEF of sign-off run $run (verdict $verdict)" >>"$summary"
echo "time $((SECONDS - started)) s" >>"$summary"
cat "$summary"
[ $status = 0 ] || fail "a view failed its read-back"

# ============================================================================
# Pin match with the pin map
# ============================================================================

# The abstract must keep the outline, pins and supply taps of the pin map,
# so that it drops into the chip floorplan unchanged. The self-test shows the
# check refusing a moved pin and a moved tap of this same abstract.
python3 scripts/pin_match.py "$out/cpd_locator.lef" >"$logs/pin_match.txt" 2>&1 || status=1
tail -n 1 "$logs/pin_match.txt" | tee -a "$summary"
SELFTEST_WORK="$work/pin_match_selftest" bash scripts/pin_match_selftest.sh "$out/cpd_locator.lef" \
    >"$logs/pin_match_selftest.txt" 2>&1 || status=1
tail -n 1 "$logs/pin_match_selftest.txt" | tee -a "$summary"
[ $status = 0 ] || fail "the abstract does not match the pin map, see $logs/pin_match.txt"
echo "PASS views: $out"
