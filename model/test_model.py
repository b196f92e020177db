import sys
import traceback

import numpy as np

import cde_model as model
import gen_cases
import snr


WIDE = model.Numerics(width=60, fraction_bits=24, radix5_shift=24,
                      fft_shifts=(0,) * 6, ifft_shifts=(0,) * 8)


def random_samples(shape, limit, seed):
    return np.random.default_rng(seed).integers(-limit, limit, size=shape + (2,))


def to_complex(samples):
    return samples[..., 0] + 1j * samples[..., 1]


# OPERATORS

def test_radix5_constants():
    assert model.radix5_constants() == (316, -828, 974, 602)


def test_round_shift_negative():
    values = np.array([-3, -2, -1, 0, 1, 2, 3])
    assert list(model.round_shift(values, 1)) == [-1, -1, 0, 0, 1, 1, 2]
    assert list(model.round_shift(values, 0)) == list(values)
    assert model.round_shift(-6, 2) == -1
    assert model.round_shift(-7, 2) == -2


def test_saturate():
    assert list(model.saturate(np.array([-5000, -2048, 2047, 2048]), 12)) == [-2048, -2048, 2047, 2047]


def test_quantize_rounds_half_up():
    assert model.quantize(-0.5 / 1024) == 0
    assert model.quantize(0.5 / 1024) == 1
    assert model.quantize(-1.5 / 1024) == -1


# TWIDDLES

def test_twiddle_zero_passes_sample():
    samples = random_samples((1000,), 2048, 1)
    samples[0] = (-2048, -2048)
    terms = model.twiddle_terms(0.0)
    assert list(terms) == [1024, -1024, 1024]
    assert np.array_equal(model.complex_multiply(samples, terms, 10), samples)


def test_twiddle_terms_fit_12_bits():
    tables = [model.w320_twiddle_terms()]
    tables += [model.w64_twiddle_terms(delay) for delay in (32, 16, 8, 4)]
    tables += [model.w256_twiddle_terms(delay) for delay in (128, 64, 32, 16, 8, 4)]
    for table in tables:
        assert np.all(table >= -2048) and np.all(table <= 2047)


def test_quarter_turn_matches_trivial_twiddle():
    samples = random_samples((1000,), 2048, 2)
    samples[:4] = [(-2048, -2048), (-2048, 5), (5, -2048), (2047, 2047)]
    minus_j = model.twiddle_terms(np.pi / 2)
    plus_j = model.twiddle_terms(np.pi / 2, inverse=True)
    assert np.array_equal(model.complex_multiply(samples, minus_j, 10), model.multiply_minus_j(samples))
    assert np.array_equal(model.complex_multiply(samples, plus_j, 10), model.multiply_plus_j(samples))
    assert tuple(model.multiply_minus_j(np.array([-2048, 5]))) == (5, 2047)
    assert tuple(model.multiply_plus_j(np.array([5, -2048]))) == (2047, 5)


# DATA ORDERS

def test_fft_order_is_permutation():
    assert sorted(model.fft320_bin_order()) == list(range(320))
    slot_index = model.fft320_slot_index()
    assert sorted(slot_index[slot_index >= 0]) == list(range(256))
    assert np.count_nonzero(slot_index < 0) == 64


def test_longest_in_band_run():
    assert model.longest_in_band_run(circular=False) == 7
    assert model.longest_in_band_run(circular=True) == 7


def test_radix5_impulse():
    samples = np.zeros((320, 2), dtype=np.int64)
    samples[0] = (1000, -1000)
    output = model.radix5_stage(samples)
    assert np.all(output[0::64] == (250, -250))
    assert np.count_nonzero(output) == 10


# TRANSFORMS AGAINST NUMPY

def test_fft320_wide_matches_numpy():
    samples = random_samples((4, 320), 1 << 16, 3)
    output = model.fft320(samples, WIDE)
    reference = np.fft.fft(to_complex(samples), axis=-1)[..., model.fft320_bin_order()]
    assert np.max(np.abs(to_complex(output) - reference)) < 64


def test_ifft256_wide_matches_numpy():
    samples = random_samples((4, 256), 1 << 16, 4)
    output = model.ifft256(samples, WIDE)
    reference = 256 * np.fft.ifft(to_complex(samples), axis=-1)[..., model.ifft256_sample_order()]
    assert np.max(np.abs(to_complex(output) - reference)) < 64


def test_fft320_hardware_scaling():
    samples = 8 * random_samples((20, 320), 128, 5)
    output = to_complex(model.fft320(samples))
    reference = np.fft.fft(to_complex(samples), axis=-1)[..., model.fft320_bin_order()] / 64
    assert snr.snr_db(reference, output) > 40


def test_ifft256_hardware_scaling():
    samples = random_samples((20, 256), 300, 6)
    output = to_complex(model.ifft256(samples))
    reference = 256 * np.fft.ifft(to_complex(samples), axis=-1)[..., model.ifft256_sample_order()] / 8
    assert snr.snr_db(reference, output) > 35


# COEFFICIENTS

def test_coefficient_word_fields():
    word = model.coefficient_word(-70000, 12345)
    terms = model.coefficient_terms([word, word | (1 << 63)])
    assert list(terms[0]) == [-70000, 12345 + 70000, -70000 + 12345]
    assert list(terms[1]) == list(terms[0])
    assert model.coefficient_word(65536, 0) == (65536 | ((-65536 & 0x1FFFFF) << 21) | (65536 << 42))


def test_coef_multiply_unity():
    samples = random_samples((500,), 2048, 7)
    terms = model.coefficient_terms([model.coefficient_word(65536, 0)])
    assert np.array_equal(model.coef_multiply(samples, terms[0]), samples)


# ENGINE

def test_engine_tone():
    amplitude = 40
    bin_number = 10
    time = np.arange(320)
    tone = amplitude * np.exp(2j * np.pi * bin_number * time / 320)
    block = model.complex_pack(np.round(tone.real), np.round(tone.imag))
    words = model.coefficient_words(np.ones(256))
    output = to_complex(model.engine_block(block, words))
    expected = 2.5 * amplitude * np.exp(2j * np.pi * bin_number * (np.arange(192) + 32) / 256)
    assert np.max(np.abs(output - expected)) < 2.5


def test_engine_matches_float_reference():
    result = snr.evaluate(60, 50, 50, 16, 11)
    assert result["snr_db"] > 30
    assert result["evm_float"] < 0.02
    assert all(entry["saturated"] == 0 for entry in result["statistics"].stages.values())


def test_block_stack_matches_single_blocks():
    blocks = random_samples((3, 320), 60, 8)
    words = model.coefficient_words(snr.equalizer_response(50))
    stacked = model.engine_block(blocks, words)
    for index in range(3):
        assert np.array_equal(stacked[index], model.engine_block(blocks[index], words))


def test_bus_packing():
    for sample in [(-128, 127), (0, -1), (5, -7)]:
        assert model.unpack_input_sample(model.pack_input_sample(sample)) == sample
    for sample in [(-512, 511), (0, -1), (300, -301)]:
        assert model.unpack_output_sample(model.pack_output_sample(sample)) == sample
    assert model.pack_sample((-2048, 2047), 12) == 0x8007FF
    assert model.unpack_sample(0x8007FF, 12) == (-2048, 2047)


def test_committed_cases_current():
    generated = gen_cases.generate()
    for name, text in generated.items():
        path = gen_cases.CASES_DIRECTORY / name
        assert path.read_text() == text, name


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print("PASS %s" % name)
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc()
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
