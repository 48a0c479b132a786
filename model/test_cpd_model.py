# ----------------------------------------------------------------------------
# test_cpd_model.py
# Self-checks of the reference model
# ----------------------------------------------------------------------------

import cmath
import math
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

import cpd_model as model
import make_cases

TABLE = model.standard_twiddles()


def natural_order(memory):
    result = [None] * model.POINTS
    for n, sample in enumerate(memory):
        result[model.BITREV[n]] = sample
    return np.array([real + 1j * imag for real, imag in result])


def random_vector(seed, amplitude):
    generator = np.random.default_rng(seed)
    values = generator.integers(-amplitude, amplitude, (model.POINTS, 2))
    return [(int(real), int(imag)) for real, imag in values]


def as_complex(samples):
    return np.array([real + 1j * imag for real, imag in samples])


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def test_atan_table():
    expected = [round(math.atan(2.0 ** -i) * 2 ** 18 / (2 * math.pi)) for i in range(14)]
    assert list(model.ATAN) == expected


def test_twiddle_table():
    assert TABLE[0] == 0x00007FFF
    assert model.unpack(TABLE[128]) == (23170, 23170)
    assert model.twiddle_pair(TABLE, 256) == (0, 32767)
    assert model.twiddle_pair(TABLE, 384) == (-23170, 23170)
    for k in range(model.HALF):
        cosine, sine = model.twiddle_pair(TABLE, k)
        angle = 2 * math.pi * k / model.POINTS
        assert abs(cosine - 32767 * math.cos(angle)) <= 0.5
        assert abs(sine - 32767 * math.sin(angle)) <= 0.5


def test_bit_reversal():
    assert model.bitrev10(1) == 512
    assert model.bitrev10(3) == 768
    assert sorted(model.BITREV) == list(range(model.POINTS))


# ----------------------------------------------------------------------------
# Reference generator
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("code", range(8))
def test_products_match_complex_arithmetic(code):
    generator = np.random.default_rng(code)
    for real_a, imag_a, real_b, imag_b in generator.integers(-23000, 23000, (200, 4)):
        a = complex(real_a, imag_a) / 32768
        b = complex(real_b, imag_b) / 32768
        ideal = [a * b, a * b.conjugate(), a * a, b * b, a * a * b.conjugate(),
                 b * b * a.conjugate(), a * a * b, b * b * a][code] * 32768
        real, imag = model.mixing_product(code, (int(real_a), int(imag_a)), (int(real_b), int(imag_b)))
        assert abs(real - ideal.real) <= 1.5
        assert abs(imag - ideal.imag) <= 1.5


def test_conjugate_saturates():
    assert model.conj((5, -32768)) == (5, 32767)
    assert model.cmul_round((-32768, 0), (-32768, 0)) == (32767, 0)


def test_rotation_matches_float():
    sample = (21000, -9000)
    worst = 0.0
    for phase in range(0, 1 << 32, 4294967 * 3):
        x, y = model.cordic_rotate(sample, phase)
        assert abs(x) < 1 << 20
        assert abs(y) < 1 << 20
        real, imag = model.apply_gain(x, y, model.UNITY_GAIN)
        ideal = complex(*sample) * cmath.exp(2j * math.pi * phase / 2 ** 32)
        worst = max(worst, abs(real - ideal.real), abs(imag - ideal.imag))
    assert worst <= 6


def test_rotation_extremes_fit_21_bits():
    for sample in ((-32768, -32768), (32767, -32768), (-32768, 32767)):
        for phase in range(0, 1 << 32, 1 << 22):
            x, y = model.cordic_rotate(model.mixing_product(0, sample, (32767, 0)), phase)
            assert -(1 << 20) <= x < 1 << 20
            assert -(1 << 20) <= y < 1 << 20


def test_phase_advances_after_rotation():
    generator = model.ReferenceGenerator()
    settings = model.RunSettings(product=0, frequency=1 << 30)
    a_word = model.pack((16384, 0))
    b_word = model.pack((32767, 0))
    outputs = [model.unpack(generator.step(a_word, b_word, settings)) for _ in range(4)]
    assert outputs[0][0] > 16000 and abs(outputs[0][1]) < 8
    assert outputs[1][1] > 16000 and abs(outputs[1][0]) < 8
    assert outputs[2][0] < -16000 and abs(outputs[2][1]) < 8
    assert outputs[3][1] < -16000 and abs(outputs[3][0]) < 8


# ----------------------------------------------------------------------------
# Transforms
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("seed", [1, 2, 3])
def test_forward_transform_matches_numpy(seed):
    samples = random_vector(seed, 16000)
    saturation = model.Saturation()
    result = natural_order(model.transform(samples, TABLE, 0x3FF, False, saturation))
    expected = np.fft.fft(as_complex(samples)) / model.POINTS
    assert saturation.errors == 0
    assert np.max(np.abs(result.real - expected.real)) <= 4
    assert np.max(np.abs(result.imag - expected.imag)) <= 4


@pytest.mark.parametrize("seed", [4, 5, 6])
def test_inverse_transform_matches_numpy(seed):
    samples = random_vector(seed, 16000)
    saturation = model.Saturation()
    result = natural_order(model.transform(samples, TABLE, 0x3FF, True, saturation))
    expected = np.fft.ifft(as_complex(samples))
    assert saturation.errors == 0
    assert np.max(np.abs(result.real - expected.real)) <= 4
    assert np.max(np.abs(result.imag - expected.imag)) <= 4


def test_unscaled_pass_saturates():
    samples = [(30000, -30000)] * model.POINTS
    saturation = model.Saturation()
    result = model.transform(samples, TABLE, 0x3FE, False, saturation)
    assert saturation.errors == model.FFT_SATURATION
    assert result[0] == (32767, -32768)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def echo_run(offset, lag, run_length=0, product=0, frequency=0, start_at=0):
    settings = model.RunSettings(offset=offset, product=product, frequency=frequency,
                                 run_length=run_length, mac_shift=3)
    start_block = make_cases.earliest_start_block(offset)
    count = make_cases.instants_for((start_block,), run_length)
    noise = make_cases.Noise(offset * 1000 + lag)
    a_words = make_cases.downstream(noise, count, 20000)
    b_words = make_cases.downstream(noise, count, 20000)
    reference = model.reference_sequence(a_words, b_words, settings)
    u_words = make_cases.upstream(reference, lambda s: offset + lag, 1, 1, noise, 200)

    locator = model.Locator()
    locator.load_twiddles(TABLE)
    for s in range(count):
        if s == start_at:
            assert locator.start(settings)
        locator.instant(a_words[s], b_words[s], u_words[s])
    return locator


@pytest.mark.parametrize("offset, lag", [(0, 0), (40, 17), (700, 300), (3072, 511)])
def test_correlation_peaks_at_delay(offset, lag):
    locator = echo_run(offset, lag)
    assert locator.run_begins == [make_cases.earliest_start_block(offset)]
    assert make_cases.peak(locator.profiles[0])[0] == lag
    assert locator.saturation.errors == 0


def test_frequency_shift_keeps_peak():
    locator = echo_run(300, 75, run_length=1, product=4, frequency=0x01234567)
    assert make_cases.peak(locator.profiles[0])[0] == 75


def test_run_waits_for_reference_samples():
    locator = echo_run(3072, 100)
    assert locator.run_begins == [6]


def test_reference_change_restarts_count():
    locator = model.Locator()
    locator.load_twiddles(TABLE)
    zero = model.pack((0, 0))
    for _ in range(1500):
        locator.instant(zero, zero, zero)
    assert locator.reference_count == 1500

    assert locator.start(model.RunSettings(offset=100, product=2))
    assert locator.reference_count == 0
    for _ in range(548):
        locator.instant(zero, zero, zero)
    assert locator.stored == 2048
    assert locator.state == model.PENDING
    for _ in range(512):
        locator.instant(zero, zero, zero)
    assert locator.state == model.RUNNING
    assert locator.run_begins == [4]


def test_start_refused():
    locator = model.Locator()
    assert not locator.start(model.RunSettings())
    locator.load_twiddles(TABLE)
    assert not locator.start(model.RunSettings(offset=3073))
    assert locator.start_refused
    assert locator.start(model.RunSettings(offset=3072))
    assert not locator.start(model.RunSettings())
    locator.stop()
    assert locator.state == model.IDLE
    assert locator.run_aborted


@pytest.mark.parametrize("name", ["workload", "third_order", "saturation"])
def test_start_before_first_instant_gives_same_profile(name):
    case = make_cases.CASES[name]()
    locator = model.Locator()
    locator.load_twiddles(TABLE)
    assert locator.start(case.settings)
    for s in range(case.instants):
        locator.instant(case.a_words[s], case.b_words[s], case.u_words[s])
    assert locator.run_begins == list(case.start_blocks)
    assert locator.profiles == make_cases.simulate(case, TABLE).profiles


def test_second_run_writes_first_block():
    case = make_cases.two_runs()
    locator = make_cases.simulate(case, TABLE)
    fresh = make_cases.fresh_profile(case, TABLE, 1)
    assert locator.profiles[1] == fresh
    assert [make_cases.peak(profile)[0] for profile in locator.profiles] == [17, 60]


def test_skipped_block_is_not_accumulated():
    case = make_cases.overrun()
    locator = make_cases.simulate(case, TABLE)
    assert locator.skipped_blocks == 1
    assert make_cases.accumulated_blocks(case, 0) == [2, 5]
    assert locator.profiles[0] == make_cases.fresh_profile(case, TABLE, 0)
    assert make_cases.peak(locator.profiles[0])[0] == 90

    # without the overrun, blocks 2 and 3 make another average
    steady = model.Locator()
    steady.load_twiddles(TABLE)
    for s in range(case.instants):
        if s == make_cases.BLOCK + make_cases.START_POSITION:
            assert steady.start(case.settings)
        steady.instant(case.a_words[s], case.b_words[s], case.u_words[s])
    assert steady.profiles[0] != locator.profiles[0]


def test_readout_corner_saturates_without_round_up():
    saturation = model.Saturation()
    assert model.scale_out(-32769, 0, saturation) == -32768
    assert saturation.errors == model.READOUT_SATURATION
    locator = make_cases.simulate(make_cases.readout_corner(), TABLE)
    assert locator.accumulator[0] == (-32769, -32769)
    assert locator.accumulator[512] == (-32769, -32769)


def test_committed_cases_are_current():
    script = Path(__file__).resolve().parent / "make_cases.py"
    result = subprocess.run([sys.executable, str(script), "--check"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
