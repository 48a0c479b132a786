#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# butterfly_check.sh
# Butterfly arithmetic against a bit-exact reference
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

fail() {
    echo "FAIL butterfly_check: $*"
    exit 1
}

rtl=${BUTTERFLY_RTL:-$root/rtl}
work=${BUTTERFLY_WORK:-$root/build/butterfly_check}
harness=$root/tests/butterfly_check.cpp

[ -f "$rtl/cpd_butterfly.sv" ] || fail "$rtl/cpd_butterfly.sv does not exist"
[ -f "$harness" ] || fail "$harness does not exist"
[ -f model/cpd_model.py ] || fail "model/cpd_model.py does not exist"
for tool in verilator make g++ python3 timeout; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done

rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
started=$SECONDS
echo "rtl       $rtl"
echo "work      $work"

# ============================================================================
# Build
# ============================================================================

verilator --cc --exe --build -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -CFLAGS -O2 -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
    --Mdir "$work/obj" --top-module cpd_butterfly -o butterfly_check \
    "$rtl/cpd_butterfly.sv" "$harness" >"$work/build.log" 2>&1 \
    || fail "the harness does not build, see $work/build.log"
[ -x "$work/obj/butterfly_check" ] || fail "the build left no $work/obj/butterfly_check"
echo "built     $((SECONDS - started)) s"

# ============================================================================
# Reference against the Python model
# ============================================================================

# Whole transforms of the model, with standard and random twiddle tables,
# every scale mask kind and both directions, each optionally conjugated
python3 - "$work/transforms.txt" >"$work/model.log" 2>&1 <<'MODEL' || fail "the model cases were not written, see $work/model.log"
import random
import sys

sys.path.insert(0, "model")
import cpd_model as model

random.seed(20)
corners = (0x8000, 0x7FFF, 0x8001, 0x0000, 0xFFFF, 0x0001)
cases = 48


def half(amplitude):
    if random.random() < 0.05:
        return random.choice(corners)
    return random.randint(-amplitude, amplitude) & 0xFFFF


def word(amplitude):
    return (half(amplitude) << 16) | half(amplitude)


with open(sys.argv[1], "w") as out:
    out.write(f"transforms {cases}\n")
    for index in range(cases):
        inverse = index & 1
        conjugate = (index >> 1) & 1
        mask = (0x3FF, 0x000, random.getrandbits(10))[index % 3]
        if (index >> 2) & 1:
            table = [word(32767) for _ in range(model.TWIDDLE_ENTRIES)]
        else:
            table = model.standard_twiddles()
        amplitude = random.choice((32767, 8000, 300))
        samples = [word(amplitude) for _ in range(model.POINTS)]

        saturation = model.Saturation()
        result = model.transform([model.unpack(w) for w in samples], table, mask, bool(inverse), saturation)
        if conjugate:
            result = model.conjugate_spectrum(result, saturation)

        out.write(f"transform {inverse} {mask} {conjugate} {int(saturation.errors != 0)}\n")
        for words in (table, samples, [model.pack(v) for v in result]):
            out.write(" ".join(f"{w:08x}" for w in words) + "\n")
MODEL

"$work/obj/butterfly_check" --transforms "$work/transforms.txt" | tee "$work/model_check.log"
status=${PIPESTATUS[0]}
[ $status -eq 0 ] || fail "the reference differs from model/cpd_model.py (status $status)"
grep -q '^reference against model: 48 transforms' "$work/model_check.log" \
    || fail "the model comparison did not report 48 transforms"

# ============================================================================
# Module against the reference
# ============================================================================

echo
timeout 600 "$work/obj/butterfly_check" --threads 4 | tee "$work/run.log"
status=${PIPESTATUS[0]}
[ $status -eq 124 ] && fail "the run timed out, see $work/run.log"

summary=$(grep '^butterfly results: ' "$work/run.log")
[ -n "$summary" ] || fail "the run printed no summary (status $status), see $work/run.log"
for section in 1 2 3; do
    grep -q "^section $section: " "$work/run.log" || fail "section $section is missing from $work/run.log"
done

# ============================================================================
# Result
# ============================================================================

echo
echo "butterfly_check: $((SECONDS - started)) s, files in $work"
[ $status -eq 0 ] || fail "$summary (status $status)"
echo "PASS butterfly_check"
