import dataclasses

import numpy as np


# STAGE SCALING

@dataclasses.dataclass(frozen=True)
class Numerics:
    width: int = 12
    fraction_bits: int = 10                       # twiddle and radix-5 constants, Q1.10
    radix5_shift: int = 12
    fft_shifts: tuple = (1, 1, 1, 1, 0, 0)
    ifft_shifts: tuple = (1, 1, 1, 0, 0, 0, 0, 0)
    coef_shift: int = 16
    output_width: int = 10
    output_shift: int = 1


HARDWARE = Numerics()

FFT_SIZE = 320
IFFT_SIZE = 256
KEEP_FIRST = 32
KEEP_COUNT = 192
COEF_TERM_WIDTH = 21


# STATISTICS

class StageStatistics:
    def __init__(self):
        self.stages = {}

    def record(self, name, rounded, width):
        limit_low = -(1 << (width - 1))
        limit_high = (1 << (width - 1)) - 1
        entry = self.stages.setdefault(name, {"count": 0, "max_abs": 0, "saturated": 0, "width": width})
        values = np.asarray(rounded)
        entry["count"] += values.size
        if values.size:
            entry["max_abs"] = max(entry["max_abs"], int(np.max(np.abs(values))))
        entry["saturated"] += int(np.count_nonzero((values < limit_low) | (values > limit_high)))


# BASIC OPERATORS

def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, width):
    return np.clip(value, -(1 << (width - 1)), (1 << (width - 1)) - 1)


def stage_output(value, shift, width, name=None, statistics=None):
    rounded = round_shift(np.asarray(value, dtype=np.int64), shift)
    if statistics is not None and name is not None:
        statistics.record(name, rounded, width)
    return saturate(rounded, width)


def quantize(x, fraction_bits=10):
    return np.floor(np.asarray(x, dtype=np.float64) * (1 << fraction_bits) + 0.5).astype(np.int64)


def bitrev(value, bits):
    value = np.asarray(value, dtype=np.int64)
    result = np.zeros_like(value)
    for bit in range(bits):
        result |= ((value >> bit) & 1) << (bits - 1 - bit)
    return result


def complex_pack(real, imag):
    return np.stack([np.asarray(real, dtype=np.int64), np.asarray(imag, dtype=np.int64)], axis=-1)


def as_samples(values):
    array = np.asarray(values)
    if np.iscomplexobj(array):
        return complex_pack(array.real.astype(np.int64), array.imag.astype(np.int64))
    return array.astype(np.int64)


# THREE-MULTIPLIER PRODUCT

def twiddle_terms(angle, inverse=False, fraction_bits=10):
    cosine = quantize(np.cos(angle), fraction_bits)
    sine = quantize(np.sin(angle) if inverse else -np.sin(angle), fraction_bits)
    return np.stack([cosine, sine - cosine, cosine + sine], axis=-1)


def complex_multiply(samples, terms, shift, width=12, name=None, statistics=None):
    terms = np.asarray(terms, dtype=np.int64)
    real = samples[..., 0]
    imag = samples[..., 1]
    k1 = terms[..., 0] * (real + imag)
    k2 = real * terms[..., 1]
    k3 = imag * terms[..., 2]
    return stage_output(complex_pack(k1 - k3, k1 + k2), shift, width, name, statistics)


def multiply_minus_j(samples, width=12, name=None, statistics=None):
    return stage_output(complex_pack(samples[..., 1], -samples[..., 0]), 0, width, name, statistics)


def multiply_plus_j(samples, width=12, name=None, statistics=None):
    return stage_output(complex_pack(-samples[..., 1], samples[..., 0]), 0, width, name, statistics)


# RADIX-5 STAGE

def radix5_constants(fraction_bits=10):
    return (int(quantize(np.cos(2 * np.pi / 5), fraction_bits)),
            int(quantize(np.cos(4 * np.pi / 5), fraction_bits)),
            int(quantize(np.sin(2 * np.pi / 5), fraction_bits)),
            int(quantize(np.sin(4 * np.pi / 5), fraction_bits)))


def radix5_butterfly(a0, a1, a2, a3, a4, numerics=HARDWARE, statistics=None):
    c1, c2, s1, s2 = radix5_constants(numerics.fraction_bits)
    unit = 1 << numerics.fraction_bits
    a0, a1, a2, a3, a4 = (np.asarray(a, dtype=np.int64) for a in (a0, a1, a2, a3, a4))

    t1 = a1 + a4
    t2 = a2 + a3
    t3 = a1 - a4
    t4 = a2 - a3
    big_a = unit * a0 + c1 * t1 + c2 * t2
    big_b = s1 * t3 + s2 * t4
    big_c = unit * a0 + c2 * t1 + c1 * t2
    big_d = s2 * t3 - s1 * t4

    y0 = unit * (a0 + t1 + t2)
    y1 = complex_pack(big_a[..., 0] + big_b[..., 1], big_a[..., 1] - big_b[..., 0])
    y4 = complex_pack(big_a[..., 0] - big_b[..., 1], big_a[..., 1] + big_b[..., 0])
    y2 = complex_pack(big_c[..., 0] + big_d[..., 1], big_c[..., 1] - big_d[..., 0])
    y3 = complex_pack(big_c[..., 0] - big_d[..., 1], big_c[..., 1] + big_d[..., 0])

    outputs = np.stack([y0, y1, y2, y3, y4], axis=-3)
    return stage_output(outputs, numerics.radix5_shift, numerics.width, "radix5", statistics)


def radix5_stage(samples, numerics=HARDWARE, statistics=None):
    samples = as_samples(samples)
    groups = samples.reshape(samples.shape[:-2] + (5, 64, 2))
    inputs = [groups[..., n1, :, :] for n1 in range(5)]
    outputs = radix5_butterfly(*inputs, numerics=numerics, statistics=statistics)
    return outputs.reshape(samples.shape)


# TWIDDLE TABLES

def w320_twiddle_terms(fraction_bits=10):
    slot = np.arange(FFT_SIZE)
    exponent = (slot // 64) * (slot % 64)
    return twiddle_terms(2 * np.pi * exponent / FFT_SIZE, False, fraction_bits)


def w64_twiddle_terms(delay, fraction_bits=10):
    exponent = np.arange(delay) * (32 // delay)
    return twiddle_terms(2 * np.pi * exponent / 64, False, fraction_bits)


def w256_twiddle_terms(delay, fraction_bits=10):
    exponent = np.arange(delay) * (128 // delay)
    return twiddle_terms(2 * np.pi * exponent / IFFT_SIZE, True, fraction_bits)


def w320_twiddle(samples, numerics=HARDWARE, statistics=None):
    samples = as_samples(samples)
    terms = w320_twiddle_terms(numerics.fraction_bits)
    return complex_multiply(samples, terms, numerics.fraction_bits, numerics.width, "w320", statistics)


# RADIX-2 SDF STAGE

def radix2_stage(samples, delay, shift, twiddle=None, numerics=HARDWARE, name="radix2", statistics=None):
    """Sums take the first half of every 2*delay slots and differences the second half."""
    shape = samples.shape
    groups = samples.reshape(shape[:-2] + (-1, 2, delay, 2))
    first = groups[..., 0, :, :]
    second = groups[..., 1, :, :]
    total = stage_output(first + second, shift, numerics.width, name, statistics)
    difference = stage_output(first - second, shift, numerics.width, name, statistics)

    twiddle_name = name + "_twiddle"
    if isinstance(twiddle, np.ndarray):
        difference = complex_multiply(difference, twiddle, numerics.fraction_bits, numerics.width,
                                      twiddle_name, statistics)
    elif twiddle in ("minus_j", "plus_j"):
        rotate = multiply_minus_j if twiddle == "minus_j" else multiply_plus_j
        difference = difference.copy()
        difference[..., 1, :] = rotate(difference[..., 1, :], numerics.width, twiddle_name, statistics)

    return np.stack([total, difference], axis=-3).reshape(shape)


# FFT-320

FFT_DELAYS = (32, 16, 8, 4, 2, 1)
IFFT_DELAYS = (128, 64, 32, 16, 8, 4, 2, 1)


def fft64_stages(samples, numerics=HARDWARE, statistics=None):
    for stage, delay in enumerate(FFT_DELAYS, start=1):
        if delay >= 4:
            twiddle = w64_twiddle_terms(delay, numerics.fraction_bits)
        elif delay == 2:
            twiddle = "minus_j"
        else:
            twiddle = None
        samples = radix2_stage(samples, delay, numerics.fft_shifts[stage - 1], twiddle, numerics,
                               "fft%d" % stage, statistics)
    return samples


def fft320(samples, numerics=HARDWARE, statistics=None):
    """Takes 12-bit samples in time order and returns the outputs in hardware time order."""
    samples = radix5_stage(samples, numerics, statistics)
    samples = w320_twiddle(samples, numerics, statistics)
    return fft64_stages(samples, numerics, statistics)


def fft320_bin_order():
    slot = np.arange(FFT_SIZE)
    return slot // 64 + 5 * bitrev(slot % 64, 6)


def ifft_index(bin_number):
    bin_number = np.asarray(bin_number, dtype=np.int64)
    return np.where(bin_number < 128, bin_number, np.where(bin_number >= 192, bin_number - 64, -1))


def fft320_slot_index():
    """IFFT index m of every FFT output slot, -1 for the out-of-band slots."""
    return ifft_index(fft320_bin_order())


def longest_in_band_run(circular=True):
    in_band = fft320_slot_index() >= 0
    if circular:
        in_band = np.concatenate([in_band, in_band])
    longest = 0
    run = 0
    for flag in in_band:
        run = run + 1 if flag else 0
        longest = max(longest, run)
    return longest


# COEFFICIENTS

def coefficient_word(cosine, sine):
    mask = (1 << COEF_TERM_WIDTH) - 1
    terms = (int(cosine), int(sine) - int(cosine), int(cosine) + int(sine))
    for term in terms:
        if not -(1 << (COEF_TERM_WIDTH - 1)) <= term < (1 << (COEF_TERM_WIDTH - 1)):
            raise ValueError("coefficient term %d does not fit %d bits" % (term, COEF_TERM_WIDTH))
    return (terms[0] & mask) | ((terms[1] & mask) << 21) | ((terms[2] & mask) << 42)


def coefficient_words(values, fraction_bits=16):
    cosine = quantize(np.real(values), fraction_bits)
    sine = quantize(np.imag(values), fraction_bits)
    return [coefficient_word(c, s) for c, s in zip(cosine, sine)]


def coefficient_terms(words):
    terms = np.zeros((len(words), 3), dtype=np.int64)
    for index, word in enumerate(words):
        for position in range(3):
            field = (int(word) >> (21 * position)) & ((1 << COEF_TERM_WIDTH) - 1)
            if field >> (COEF_TERM_WIDTH - 1):
                field -= 1 << COEF_TERM_WIDTH
            terms[index, position] = field
    return terms


def coef_multiply(samples, terms, numerics=HARDWARE, statistics=None):
    return complex_multiply(as_samples(samples), terms, numerics.coef_shift, numerics.width, "coef", statistics)


def select_in_band(fft_output, words, numerics=HARDWARE, statistics=None):
    """Multiplies the in-band slots and returns the reorder contents in IFFT order m."""
    terms = coefficient_terms(words)
    slot_index = fft320_slot_index()
    slots = np.nonzero(slot_index >= 0)[0]
    products = coef_multiply(fft_output[..., slots, :], terms[slot_index[slots]], numerics, statistics)
    reordered = np.zeros(fft_output.shape[:-2] + (IFFT_SIZE, 2), dtype=np.int64)
    reordered[..., slot_index[slots], :] = products
    return reordered


# IFFT-256

def ifft256(samples, numerics=HARDWARE, statistics=None):
    """Takes the 256 inputs in natural order and returns them in hardware output step order."""
    samples = as_samples(samples)
    for stage, delay in enumerate(IFFT_DELAYS, start=1):
        if delay >= 4:
            twiddle = w256_twiddle_terms(delay, numerics.fraction_bits)
        elif delay == 2:
            twiddle = "plus_j"
        else:
            twiddle = None
        samples = radix2_stage(samples, delay, numerics.ifft_shifts[stage - 1], twiddle, numerics,
                               "ifft%d" % stage, statistics)
    return samples


def ifft256_sample_order():
    return bitrev(np.arange(IFFT_SIZE), 8)


# OUTPUT

def output_samples(ifft_output, numerics=HARDWARE, statistics=None):
    natural = np.empty_like(ifft_output)
    natural[..., ifft256_sample_order(), :] = ifft_output
    kept = natural[..., KEEP_FIRST:KEEP_FIRST + KEEP_COUNT, :]
    return stage_output(kept, numerics.output_shift, numerics.output_width, "output", statistics)


def engine_block(block, words, numerics=HARDWARE, statistics=None):
    """Takes 320 8-bit input samples (or a stack of blocks) and returns the 192 10-bit outputs."""
    samples = 8 * as_samples(block)
    spectrum = fft320(samples, numerics, statistics)
    reordered = select_in_band(spectrum, words, numerics, statistics)
    return output_samples(ifft256(reordered, numerics, statistics), numerics, statistics)


# BUS PACKING

def pack_sample(sample, width):
    mask = (1 << width) - 1
    return ((int(sample[0]) & mask) << width) | (int(sample[1]) & mask)


def unpack_sample(word, width):
    mask = (1 << width) - 1
    fields = ((int(word) >> width) & mask, int(word) & mask)
    return tuple(field - (1 << width) if field >> (width - 1) else field for field in fields)


def pack_input_sample(sample):
    return pack_sample(sample, 8)


def unpack_input_sample(word):
    return unpack_sample(word, 8)


def pack_output_sample(sample):
    return pack_sample(sample, 10)


def unpack_output_sample(word):
    return unpack_sample(word, 10)


# TIMING-ERROR ESTIMATOR
# Pairs of roll-off bins 213 FFT bins apart, taken from the reorder contents in IFFT order m. The first bin of a
# pair is FFT bin m (91 to 122) and the second FFT bin m + 107, which is IFFT index m + 43.

ESTIMATOR_FIRST = 91
ESTIMATOR_PAIRS = 32
ESTIMATOR_SPACING = 43
ESTIMATOR_BIN_WIDTH = 8
ESTIMATOR_BIN_SHIFT = 4
ESTIMATOR_SUM_WIDTH = 22
ESTIMATOR_ROTATION_DEGREES = 60.0
ESTIMATOR_SHIFT = 8
SIDE_WIDTH = 24


def estimator_pairs():
    """IFFT indices of the first and second bin of every pair."""
    first = ESTIMATOR_FIRST + np.arange(ESTIMATOR_PAIRS)
    return first, first + ESTIMATOR_SPACING


def estimator_rotation(fraction_bits=10):
    angle = np.radians(ESTIMATOR_ROTATION_DEGREES)
    return int(quantize(np.cos(angle), fraction_bits)), int(quantize(np.sin(angle), fraction_bits))


def timing_sum(reordered):
    """Sum over the pairs of the second bin times the conjugate of the first, both rounded to 8 bits."""
    reordered = as_samples(reordered)
    first_index, second_index = estimator_pairs()
    first = stage_output(reordered[..., first_index, :], ESTIMATOR_BIN_SHIFT, ESTIMATOR_BIN_WIDTH)
    second = stage_output(reordered[..., second_index, :], ESTIMATOR_BIN_SHIFT, ESTIMATOR_BIN_WIDTH)
    real = second[..., 0] * first[..., 0] + second[..., 1] * first[..., 1]
    imag = second[..., 1] * first[..., 0] - second[..., 0] * first[..., 1]
    return complex_pack(np.sum(real, axis=-1), np.sum(imag, axis=-1))


def rotate_sum(block_sum):
    """Block sum times the rotation constant, exact."""
    cosine, sine = estimator_rotation()
    block_sum = np.asarray(block_sum, dtype=np.int64)
    real = cosine * block_sum[..., 0] - sine * block_sum[..., 1]
    imag = sine * block_sum[..., 0] + cosine * block_sum[..., 1]
    return complex_pack(real, imag)


def timing_estimate(reordered):
    """Timing error and level of a block (or a stack), the imaginary and real part of the rotated sum."""
    rotated = rotate_sum(timing_sum(reordered))
    error = round_shift(rotated[..., 1], ESTIMATOR_SHIFT)
    level = round_shift(rotated[..., 0], ESTIMATOR_SHIFT)
    return error, level


def engine_timing(block, words, numerics=HARDWARE):
    """Takes 320 8-bit input samples (or a stack of blocks) and returns the timing error and level."""
    samples = 8 * as_samples(block)
    reordered = select_in_band(fft320(samples, numerics), words, numerics)
    return timing_estimate(reordered)


def side_beats(error, level):
    """out_side of the first two beats of an output block, as unsigned 24-bit words."""
    mask = (1 << SIDE_WIDTH) - 1
    for value in (int(error), int(level)):
        if not -(1 << (SIDE_WIDTH - 1)) <= value < (1 << (SIDE_WIDTH - 1)):
            raise ValueError("estimator value %d does not fit %d bits" % (value, SIDE_WIDTH))
    return int(error) & mask, int(level) & mask
