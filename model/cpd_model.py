# ----------------------------------------------------------------------------
# cpd_model.py
# Bit-exact reference model of the locator
# ----------------------------------------------------------------------------

import math
from dataclasses import dataclass

POINTS = 1024
HALF = 512
PASSES = 10
DELAY_LINE_DEPTH = 4096
OFFSET_LIMIT = 3072
TWIDDLE_ENTRIES = 256

FFT_SATURATION = 1 << 5
MAC_SATURATION = 1 << 6
READOUT_SATURATION = 1 << 7

IDLE = 0
PENDING = 1
RUNNING = 2

ATAN = (32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5)

UNITY_GAIN = 19898


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def sat16(value):
    return max(-32768, min(32767, value))


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack(word):
    return signed16(word), signed16(word >> 16)


def pack(sample):
    real, imag = sample
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


def bitrev10(index):
    result = 0
    for bit in range(PASSES):
        result = (result << 1) | ((index >> bit) & 1)
    return result


BITREV = tuple(bitrev10(n) for n in range(POINTS))


def rounding_half(shift):
    return 1 << (shift - 1) if shift > 0 else 0


class Saturation:
    def __init__(self):
        self.errors = 0

    def limit16(self, value, flag):
        if value > 32767:
            self.errors |= flag
            return 32767
        if value < -32768:
            self.errors |= flag
            return -32768
        return value

    def limit32(self, value, flag):
        if value > (1 << 31) - 1:
            self.errors |= flag
            return (1 << 31) - 1
        if value < -(1 << 31):
            self.errors |= flag
            return -(1 << 31)
        return value


# ----------------------------------------------------------------------------
# Run settings
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class RunSettings:
    offset: int = 0
    product: int = 0
    frequency: int = 0
    gain: int = UNITY_GAIN
    run_length: int = 0
    forward_scale: int = 0x3FF
    inverse_scale: int = 0x3FF
    mac_shift: int = 0
    out_shift: int = 0

    @property
    def fft_scale_word(self):
        return (self.inverse_scale << 16) | self.forward_scale

    @property
    def shifts_word(self):
        return (self.out_shift << 8) | self.mac_shift

    def reference_key(self):
        return (self.product, self.frequency, self.gain)


# ----------------------------------------------------------------------------
# Reference generator
# ----------------------------------------------------------------------------

def conj(sample):
    return sample[0], sat16(-sample[1])


def cmul_round(x, y):
    product_real = x[0] * y[0] - x[1] * y[1]
    product_imag = x[0] * y[1] + x[1] * y[0]
    return sat16((product_real + (1 << 14)) >> 15), sat16((product_imag + (1 << 14)) >> 15)


def mixing_product(code, a, b):
    if code == 0:
        return cmul_round(a, b)
    if code == 1:
        return cmul_round(a, conj(b))
    if code == 2:
        return cmul_round(a, a)
    if code == 3:
        return cmul_round(b, b)
    if code == 4:
        return cmul_round(cmul_round(a, a), conj(b))
    if code == 5:
        return cmul_round(cmul_round(b, b), conj(a))
    if code == 6:
        return cmul_round(cmul_round(a, a), b)
    if code == 7:
        return cmul_round(cmul_round(b, b), a)
    raise ValueError(f"product code {code} out of range")


def cordic_rotate(sample, phase):
    angle = (phase >> 16) & 0xFFFF
    quadrant = angle >> 14
    real, imag = sample

    # quarter turns, exact
    if quadrant == 0:
        x, y = real, imag
    elif quadrant == 1:
        x, y = -imag, real
    elif quadrant == 2:
        x, y = -real, -imag
    else:
        x, y = imag, -real

    # residual angle in units of 2*pi/2^18
    x *= 4
    y *= 4
    z = (angle & 0x3FFF) * 4
    for i, step in enumerate(ATAN):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
    return x, y


def apply_gain(x, y, gain):
    return sat16((x * gain + (1 << 16)) >> 17), sat16((y * gain + (1 << 16)) >> 17)


class ReferenceGenerator:
    def __init__(self):
        self.phase = 0

    def step(self, a_word, b_word, settings):
        product = mixing_product(settings.product, unpack(a_word), unpack(b_word))
        x, y = cordic_rotate(product, self.phase)
        self.phase = (self.phase + settings.frequency) & 0xFFFFFFFF
        return pack(apply_gain(x, y, settings.gain))


def reference_sequence(a_words, b_words, settings):
    generator = ReferenceGenerator()
    return [generator.step(a, b, settings) for a, b in zip(a_words, b_words)]


# ----------------------------------------------------------------------------
# Twiddle table and transform
# ----------------------------------------------------------------------------

def standard_twiddles():
    table = []
    for e in range(TWIDDLE_ENTRIES):
        cosine = round(32767 * math.cos(2 * math.pi * e / POINTS))
        sine = round(32767 * math.sin(2 * math.pi * e / POINTS))
        table.append(((sine & 0xFFFF) << 16) | (cosine & 0xFFFF))
    return table


def twiddle_pair(table, k):
    cosine, sine = unpack(table[k % TWIDDLE_ENTRIES])
    if k < TWIDDLE_ENTRIES:
        return cosine, sine
    return -sine, cosine


def transform(samples, table, scale_mask, inverse, saturation):
    x = list(samples)
    twiddles = [twiddle_pair(table, k) for k in range(HALF)]
    limit = saturation.limit16
    for p in range(PASSES):
        span = HALF >> p
        s = (scale_mask >> p) & 1
        for j in range(HALF):
            m = j & (span - 1)
            i0 = (j >> (9 - p)) * 2 * span + m
            i1 = i0 + span
            cosine, sine = twiddles[m << p]
            a_real, a_imag = x[i0]
            b_real, b_imag = x[i1]

            sum_real = a_real + b_real
            sum_imag = a_imag + b_imag
            diff_real = a_real - b_real
            diff_imag = a_imag - b_imag
            if inverse:
                product_real = diff_real * cosine - diff_imag * sine
                product_imag = diff_imag * cosine + diff_real * sine
            else:
                product_real = diff_real * cosine + diff_imag * sine
                product_imag = diff_imag * cosine - diff_real * sine

            round_product = 1 << (14 + s)
            x[i0] = (limit((sum_real + s) >> s, FFT_SATURATION),
                     limit((sum_imag + s) >> s, FFT_SATURATION))
            x[i1] = (limit((product_real + round_product) >> (15 + s), FFT_SATURATION),
                     limit((product_imag + round_product) >> (15 + s), FFT_SATURATION))
    return x


def conjugate_spectrum(spectrum, saturation):
    return [(real, saturation.limit16(-imag, FFT_SATURATION)) for real, imag in spectrum]


# ----------------------------------------------------------------------------
# Phase B and readout
# ----------------------------------------------------------------------------

def multiply_accumulate(accumulator, upstream, reference, mac_shift, first, saturation):
    half = rounding_half(mac_shift)
    limit = saturation.limit32
    for k in range(POINTS):
        u_real, u_imag = upstream[BITREV[k]]
        r_real, r_imag = reference[BITREV[k]]
        q_real = limit((u_real * r_real - u_imag * r_imag + half) >> mac_shift, MAC_SATURATION)
        q_imag = limit((u_real * r_imag + u_imag * r_real + half) >> mac_shift, MAC_SATURATION)
        if first:
            accumulator[k] = (q_real, q_imag)
        else:
            old_real, old_imag = accumulator[k]
            accumulator[k] = (limit(old_real + q_real, MAC_SATURATION),
                              limit(old_imag + q_imag, MAC_SATURATION))


# A full-scale average plus the rounding half needs 33 bits before the shift,
# so a 32-bit sum would wrap instead of saturating.
def scale_out(value, out_shift, saturation):
    return saturation.limit16((value + rounding_half(out_shift)) >> out_shift, READOUT_SATURATION)


def readout(accumulator, table, settings, saturation):
    scaled = [(scale_out(real, settings.out_shift, saturation),
               scale_out(imag, settings.out_shift, saturation)) for real, imag in accumulator]
    result = transform(scaled, table, settings.inverse_scale, True, saturation)
    return [pack(result[BITREV[lag]]) for lag in range(HALF)]


# ----------------------------------------------------------------------------
# Sample store, scheduler and engine phases
# ----------------------------------------------------------------------------

class Locator:
    # The period starts of the blocks in overruns find the engine still busy.
    # That depends on cycle timing, which the model does not keep.
    def __init__(self, overruns=()):
        self.working = RunSettings()
        self.generator = ReferenceGenerator()
        self.twiddles = None
        self.saturation = Saturation()

        # unwritten words stay None, so a read before a write fails loudly
        self.upstream_buffer = [[None, None] for _ in range(HALF)]
        self.delay_line = [None] * DELAY_LINE_DEPTH
        self.stored = 0

        self.epoch = 0
        self.reference_count = 0
        self.upstream_blocks = 0
        self.state = IDLE
        self.block_count = 0
        self.overruns = frozenset(overruns)
        self.reprime = False
        self.skipped_blocks = 0
        self.reference_spectrum = None
        self.accumulator = [None] * POINTS

        self.start_refused = False
        self.run_aborted = False
        self.run_begins = []
        self.profiles = []

    # host side
    def load_twiddles(self, table):
        if self.state != IDLE:
            raise RuntimeError("twiddle access refused outside idle")
        self.twiddles = list(table)

    def start(self, settings):
        accepted = (self.state == IDLE
                    and self.twiddles is not None
                    and settings.offset <= OFFSET_LIMIT)
        if not accepted:
            self.start_refused = True
            return False

        if settings.reference_key() != self.working.reference_key():
            self.epoch ^= 1
            self.reference_count = 0
        self.working = settings
        self.block_count = 0
        self.reprime = False
        self.state = PENDING
        return True

    def stop(self):
        if self.state in (PENDING, RUNNING):
            self.state = IDLE
            self.run_aborted = True

    # one accepted instant
    def instant(self, a_word, b_word, u_word):
        epoch = self.epoch
        reference = self.generator.step(a_word, b_word, self.working)

        s = self.stored
        self.upstream_buffer[s % HALF][(s // HALF) % 2] = u_word
        self.delay_line[s % DELAY_LINE_DEPTH] = reference
        if epoch == self.epoch:
            self.reference_count = min(self.reference_count + 1, 4095)
        self.stored = s + 1

        if s % HALF == HALF - 1:
            self.upstream_blocks = min(self.upstream_blocks + 1, 2)
            self.period_start(s // HALF)

    def period_start(self, block):
        if self.state == PENDING:
            ready = (self.reference_count >= self.working.offset + HALF
                     and self.upstream_blocks >= 2)
            if ready:
                self.state = RUNNING
                self.run_begins.append(block)
                self.reference_spectrum = self.phase_c(block)
            return

        if self.state != RUNNING:
            return

        # A skipped block leaves CR without the spectrum for the next window,
        # so the period after it runs phase C only.
        if block in self.overruns:
            self.skipped_blocks += 1
            self.reprime = True
            return
        if self.reprime:
            self.reprime = False
            self.reference_spectrum = self.phase_c(block)
            return

        upstream = self.phase_a(block)
        multiply_accumulate(self.accumulator, upstream, self.reference_spectrum,
                            self.working.mac_shift, self.block_count == 0, self.saturation)
        self.block_count += 1

        if self.block_count == self.working.run_length + 1:
            self.profiles.append(readout(self.accumulator, self.twiddles, self.working,
                                         self.saturation))
            self.state = IDLE
        else:
            self.reference_spectrum = self.phase_c(block)

    # window of block b: block b-1 in the first half, block b in the second
    def phase_a(self, block):
        older = (block - 1) % 2
        newer = block % 2
        samples = [unpack(self.upstream_buffer[n][older]) for n in range(HALF)]
        samples += [unpack(self.upstream_buffer[n][newer]) for n in range(HALF)]
        return transform(samples, self.twiddles, self.working.forward_scale, False,
                         self.saturation)

    # reference for the window of block b+1, zero padded
    def phase_c(self, block):
        first = HALF * block - self.working.offset
        samples = [unpack(self.delay_line[(first + n) % DELAY_LINE_DEPTH]) for n in range(HALF)]
        samples += [(0, 0)] * HALF
        spectrum = transform(samples, self.twiddles, self.working.forward_scale, False,
                             self.saturation)
        return conjugate_spectrum(spectrum, self.saturation)
