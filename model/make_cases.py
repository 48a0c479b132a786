#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_cases.py
# Testbench vectors and expected profiles from the model
# ----------------------------------------------------------------------------

import argparse
import math
import sys
from dataclasses import dataclass
from pathlib import Path

import cpd_model as model

SCRIPT = "model/make_cases.py"
DEFAULT_CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

BLOCK = model.HALF
# START mid-block, well inside instants 64 to 448 of the block
START_POSITION = 256
CYCLES_PER_INSTANT = 375 / 16
READOUT_CYCLES = 12100


# raised rather than asserted, so that python -O cannot skip a check
def require(condition, message):
    if not condition:
        raise SystemExit(f"make_cases: {message}")


# ----------------------------------------------------------------------------
# Deterministic noise
# ----------------------------------------------------------------------------

# splitmix64 keeps the vectors identical on every Python version
class Noise:
    MASK = (1 << 64) - 1

    def __init__(self, seed):
        self.state = seed & self.MASK

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & self.MASK
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & self.MASK
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & self.MASK
        return z ^ (z >> 31)

    def uniform(self, low, high):
        return low + self.next() % (high - low + 1)


def downstream(noise, count, amplitude):
    return [model.pack((noise.uniform(-amplitude, amplitude), noise.uniform(-amplitude, amplitude)))
            for _ in range(count)]


def upstream(reference, delay_at, numerator, shift, noise, noise_amplitude):
    words = []
    for s in range(len(reference)):
        delay = delay_at(s)
        real = noise.uniform(-noise_amplitude, noise_amplitude)
        imag = noise.uniform(-noise_amplitude, noise_amplitude)
        if s >= delay:
            echo_real, echo_imag = model.unpack(reference[s - delay])
            real += (echo_real * numerator) >> shift
            imag += (echo_imag * numerator) >> shift
        words.append(model.pack((model.sat16(real), model.sat16(imag))))
    return words


# ----------------------------------------------------------------------------
# Case definitions
# ----------------------------------------------------------------------------

@dataclass
class Case:
    name: str
    settings: model.RunSettings
    start_blocks: tuple
    a_words: list
    b_words: list
    u_words: list
    peak_lags: tuple
    expected_errors: int
    fast_block: int = 0
    corner_bins: tuple = ()

    @property
    def instants(self):
        return len(self.u_words)


def earliest_start_block(offset):
    return max(1, math.ceil(offset / BLOCK))


# A skipped block and the phase-C-only period after it add two blocks.
def instants_for(start_blocks, run_length, skipped=0):
    return BLOCK * (start_blocks[-1] + run_length + 2 + 2 * skipped)


def single_echo_case(name, seed, settings, lag, amplitude, numerator, shift, noise_amplitude,
                     expected_errors=0, peak_checked=True, fast_block=0):
    start_block = earliest_start_block(settings.offset)
    count = instants_for((start_block,), settings.run_length, 1 if fast_block else 0)
    noise = Noise(seed)
    a_words = downstream(noise, count, amplitude)
    b_words = downstream(noise, count, amplitude)
    reference = model.reference_sequence(a_words, b_words, settings)
    delay = settings.offset + lag
    u_words = upstream(reference, lambda s: delay, numerator, shift, noise, noise_amplitude)
    return Case(name, settings, (start_block,), a_words, b_words, u_words,
                (lag if peak_checked else None,), expected_errors, fast_block)


def workload():
    settings = model.RunSettings(offset=40, product=1, frequency=0x0A3D70A4, run_length=2,
                                 mac_shift=4, out_shift=0)
    return single_echo_case("workload", 0x5EED0001, settings, lag=17, amplitude=20000,
                            numerator=3, shift=2, noise_amplitude=300)


def echo():
    settings = model.RunSettings(offset=0, product=0, frequency=0, run_length=0,
                                 mac_shift=3, out_shift=0)
    return single_echo_case("echo", 0x5EED0002, settings, lag=200, amplitude=20000,
                            numerator=1, shift=1, noise_amplitude=300)


def third_order():
    settings = model.RunSettings(offset=300, product=4, frequency=0x01234567, gain=30000,
                                 run_length=1, forward_scale=0x1FF, mac_shift=5, out_shift=1)
    return single_echo_case("third_order", 0x5EED0003, settings, lag=75, amplitude=20000,
                            numerator=5, shift=3, noise_amplitude=300)


# Design review F7: PRODUCT 2 squares A, and A = (-32768, -32768) gives an
# imaginary sum of 2^31, one past the 32-bit range, which the 33-bit sums
# keep. Every fourth A sample takes that value; the shifts keep the run free
# of saturation.
def product_corner():
    settings = model.RunSettings(offset=24, product=2, frequency=0x0F0F0F0F, run_length=0,
                                 mac_shift=7, out_shift=1)
    start_block = earliest_start_block(settings.offset)
    count = instants_for((start_block,), settings.run_length)
    noise = Noise(0x5EED0009)
    a_words = downstream(noise, count, 20000)
    for s in range(0, count, 4):
        a_words[s] = model.pack((-32768, -32768))
    b_words = downstream(noise, count, 20000)
    reference = model.reference_sequence(a_words, b_words, settings)
    lag = 45
    delay = settings.offset + lag
    u_words = upstream(reference, lambda s: delay, 1, 2, noise, 300)
    return Case("product_corner", settings, (start_block,), a_words, b_words, u_words,
                (lag,), 0)


def offset_max():
    settings = model.RunSettings(offset=3072, run_length=0, inverse_scale=0x3FE,
                                 mac_shift=3, out_shift=0)
    return single_echo_case("offset_max", 0x5EED0004, settings, lag=100, amplitude=20000,
                            numerator=1, shift=1, noise_amplitude=300)


def two_runs():
    settings = model.RunSettings(offset=100, product=1, frequency=0xF0000000, run_length=1,
                                 mac_shift=3, out_shift=1)
    first_start = earliest_start_block(settings.offset)
    first_last = first_start + settings.run_length + 1

    # a full block of margin after the first profile before the second START
    second_start = first_last + 3
    start_blocks = (first_start, second_start)
    count = instants_for(start_blocks, settings.run_length)

    # the echo moves between runs, so an added average would show both lags
    first_lag = 17
    second_lag = 60
    switch = BLOCK * (first_last + 1)
    noise = Noise(0x5EED0005)
    a_words = downstream(noise, count, 20000)
    b_words = downstream(noise, count, 20000)
    reference = model.reference_sequence(a_words, b_words, settings)

    def delay_at(s):
        return settings.offset + (first_lag if s < switch else second_lag)

    u_words = upstream(reference, delay_at, 3, 2, noise, 300)
    return Case("two_runs", settings, start_blocks, a_words, b_words, u_words,
                (first_lag, second_lag), 0)


def saturation():
    settings = model.RunSettings(offset=16, product=2, frequency=0x12345678, run_length=1,
                                 forward_scale=0, inverse_scale=0, mac_shift=0, out_shift=0)
    saturated = model.FFT_SATURATION | model.MAC_SATURATION | model.READOUT_SATURATION
    return single_echo_case("saturation", 0x5EED0006, settings, lag=30, amplitude=6000,
                            numerator=3, shift=2, noise_amplitude=300,
                            expected_errors=saturated, peak_checked=False)


# The instants of block 3 come 20 cycles apart, so it is complete after 10,240
# cycles, while block 2 is still in phase C. Block 3 is skipped, block 4 runs
# phase C only, and blocks 2 and 5 are accumulated.
def overrun():
    settings = model.RunSettings(offset=64, run_length=1, mac_shift=3)
    return single_echo_case("overrun", 0x5EED0007, settings, lag=90, amplitude=20000,
                            numerator=1, shift=1, noise_amplitude=300, fast_block=3)


# A reference alternating between 12 and 0 has R = (3, 0) at bins 0 and 512,
# and an upstream alternating between -21846 (I and Q) and 0 has
# U = -10923 (1 + j) there. Both averages are then -32769 in I and Q, which at
# OUT_SHIFT 0 is the one value that saturates without a rounding increment.
def readout_corner():
    settings = model.RunSettings(offset=0, run_length=0)
    count = instants_for((1,), settings.run_length)
    even = [s % 2 == 0 for s in range(count)]
    a_words = [model.pack((12, 0)) if flag else 0 for flag in even]
    b_words = [model.pack((32767, 0))] * count
    u_words = [model.pack((-21846, -21846)) if flag else 0 for flag in even]
    corner = (-32769, -32769)
    return Case("readout_corner", settings, (1,), a_words, b_words, u_words, (None,),
                model.READOUT_SATURATION, corner_bins=((0, corner), (512, corner)))


CASES = {
    "workload": workload,
    "echo": echo,
    "third_order": third_order,
    "offset_max": offset_max,
    "two_runs": two_runs,
    "saturation": saturation,
    "overrun": overrun,
    "readout_corner": readout_corner,
    "product_corner": product_corner,
}


# ----------------------------------------------------------------------------
# Model run
# ----------------------------------------------------------------------------

# A START before instant 0 makes the case's reference settings the working ones
# from the first instant, as a START and STOP issued by the testbench before it
# drives any instant would.
def simulate(case, table):
    locator = model.Locator(overruns=(case.fast_block,) if case.fast_block else ())
    locator.load_twiddles(table)
    if case.settings.reference_key() != model.RunSettings().reference_key():
        require(locator.start(case.settings), f"{case.name}: first START refused")
        locator.stop()

    start_instants = {BLOCK * block + START_POSITION for block in case.start_blocks}
    for s in range(case.instants):
        if s in start_instants:
            require(locator.start(case.settings), f"{case.name}: START refused at instant {s}")
        locator.instant(case.a_words[s], case.b_words[s], case.u_words[s])

    require(locator.run_begins == list(case.start_blocks),
            f"{case.name}: runs began after blocks {locator.run_begins}, not {case.start_blocks}")
    require(len(locator.profiles) == len(case.start_blocks) and locator.state == model.IDLE,
            f"{case.name}: {len(locator.profiles)} profiles, run state {locator.state}")
    return locator


# blocks of a run, without a skipped block and the period after it
def accumulated_blocks(case, run):
    blocks = []
    block = case.start_blocks[run] + 1
    while len(blocks) < case.settings.run_length + 1:
        if block == case.fast_block:
            block += 2
        blocks.append(block)
        block += 1
    return blocks


def fresh_profile(case, table, run):
    settings = case.settings
    saturation = model.Saturation()
    reference = model.reference_sequence(case.a_words, case.b_words, settings)
    accumulator = [None] * model.POINTS
    for index, block in enumerate(accumulated_blocks(case, run)):
        window = [model.unpack(word) for word in case.u_words[BLOCK * (block - 1):BLOCK * (block + 1)]]
        upstream_spectrum = model.transform(window, table, settings.forward_scale, False, saturation)
        start = BLOCK * (block - 1) - settings.offset
        samples = [model.unpack(word) for word in reference[start:start + BLOCK]] + [(0, 0)] * BLOCK
        reference_spectrum = model.conjugate_spectrum(
            model.transform(samples, table, settings.forward_scale, False, saturation), saturation)
        model.multiply_accumulate(accumulator, upstream_spectrum, reference_spectrum,
                                  settings.mac_shift, index == 0, saturation)
    return model.readout(accumulator, table, settings, saturation)


def peak(profile):
    best_lag = 0
    best_power = -1
    for lag, word in enumerate(profile):
        real, imag = model.unpack(word)
        power = real * real + imag * imag
        if power > best_power:
            best_lag = lag
            best_power = power
    return best_lag, math.isqrt(best_power)


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def hex_file(name, words):
    lines = [f"// generated by {SCRIPT} (case {name}); do not edit"]
    lines += [f"{word & 0xFFFFFFFF:08x}" for word in words]
    return "\n".join(lines) + "\n"


def settings_words(case, errors, skipped):
    settings = case.settings
    second_start = case.start_blocks[1] if len(case.start_blocks) > 1 else 0
    words = [
        settings.offset,
        settings.product,
        settings.frequency,
        settings.gain,
        settings.run_length,
        settings.fft_scale_word,
        settings.shifts_word,
        case.start_blocks[0],
        case.instants,
        len(case.start_blocks),
        second_start,
        errors,
        case.fast_block,
        skipped,
    ]
    return words + [0] * (16 - len(words))


def build(name, table):
    case = CASES[name]()
    locator = simulate(case, table)
    errors = locator.saturation.errors
    require(errors == case.expected_errors,
            f"{name}: saturation flags {errors:#04x}, expected {case.expected_errors:#04x}")

    for run, profile in enumerate(locator.profiles):
        require(profile == fresh_profile(case, table, run),
                f"{name}: profile of run {run + 1} differs from a fresh accumulation")
    require(locator.skipped_blocks == (1 if case.fast_block else 0),
            f"{name}: {locator.skipped_blocks} blocks skipped")
    for bin_index, value in case.corner_bins:
        require(locator.accumulator[bin_index] == value,
                f"{name}: bin {bin_index} averages {locator.accumulator[bin_index]}, not {value}")

    peaks = [peak(profile) for profile in locator.profiles]
    for run, (lag, magnitude) in enumerate(peaks):
        expected = case.peak_lags[run]
        require(expected is None or lag == expected,
                f"{name}: run {run + 1} peaks at lag {lag}, expected {expected}")

    files = {
        "settings.hex": hex_file(name, settings_words(case, errors, locator.skipped_blocks)),
        "twiddle.hex": hex_file(name, table),
        "a.hex": hex_file(name, case.a_words),
        "b.hex": hex_file(name, case.b_words),
        "u.hex": hex_file(name, case.u_words),
        "profile.hex": hex_file(name, locator.profiles[0]),
    }
    if len(locator.profiles) > 1:
        files["profile2.hex"] = hex_file(name, locator.profiles[1])

    cycles = case.instants * CYCLES_PER_INSTANT + READOUT_CYCLES
    summary = (f"{name:14s} instants {case.instants:5d}  cycles ~{cycles / 1000:5.0f}k  "
               f"runs after block {','.join(str(b) for b in case.start_blocks):5s}  "
               + "  ".join(f"peak lag {lag:3d} magnitude {magnitude:5d}" for lag, magnitude in peaks)
               + f"  saturation {errors:#04x}")
    return files, summary


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write or check the testbench cases.")
    parser.add_argument("names", nargs="*", metavar="CASE",
                        help=f"cases to build (default: all of {', '.join(CASES)})")
    parser.add_argument("--cases", type=Path, default=DEFAULT_CASES,
                        help="case folder (default: tests/cases)")
    parser.add_argument("--check", action="store_true",
                        help="compare the case files with fresh output and write nothing")
    arguments = parser.parse_args()

    unknown = [name for name in arguments.names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    names = arguments.names or list(CASES)
    table = model.standard_twiddles()
    differences = []
    for name in names:
        files, summary = build(name, table)
        print(summary)
        folder = arguments.cases / name

        if arguments.check:
            present = {path.name for path in folder.glob("*")} if folder.is_dir() else set()
            for extra in sorted(present - set(files)):
                differences.append(f"{name}/{extra}: not generated")
            for file_name, text in files.items():
                path = folder / file_name
                if not path.is_file():
                    differences.append(f"{name}/{file_name}: missing")
                elif path.read_text() != text:
                    differences.append(f"{name}/{file_name}: differs")
            continue

        folder.mkdir(parents=True, exist_ok=True)
        for file_name, text in files.items():
            (folder / file_name).write_text(text)

    if arguments.check and not arguments.names and arguments.cases.is_dir():
        for folder in sorted(arguments.cases.iterdir()):
            if folder.name not in CASES:
                differences.append(f"{folder.name}: not a generated case")

    for line in differences:
        print(f"CHECK FAIL {line}")
    if arguments.check:
        print("CHECK FAIL" if differences else "CHECK PASS")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
