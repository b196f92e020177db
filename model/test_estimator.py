import sys
import traceback

import numpy as np

import cde_model as model
import snr


OFFSETS = np.round(np.arange(-0.25, 0.2501, 0.05), 2) + 0.0   # symbols, positive is a delayed signal
BLOCKS = 300
SEED = 21
BIAS_LIMIT = 0.005                                      # symbols, mean at zero offset


def delayed_blocks(delay, block_count=BLOCKS, seed=SEED, length_km=50, rms=None):
    count = block_count * snr.BLOCK_ADVANCE + snr.BLOCK_OVERLAP
    signal, _ = snr.received_signal(count, length_km, 16, seed, delay)
    samples, _ = snr.quantize_input(signal, rms)
    return snr.make_blocks(samples, block_count)


def main_words():
    return model.coefficient_words(snr.equalizer_response(50))


def reordered_blocks(blocks, words):
    return model.select_in_band(model.fft320(8 * model.as_samples(blocks)), words)


def to_complex(samples):
    return samples[..., 0] + 1j * samples[..., 1]


# PAIRS AND CONSTANTS

def test_pairs_in_roll_off():
    first, second = model.estimator_pairs()
    slot_index = model.fft320_slot_index()
    bin_of_index = {int(m): int(k) for k, m in zip(model.fft320_bin_order(), slot_index) if m >= 0}
    first_bins = np.array([bin_of_index[int(m)] for m in first])
    second_bins = np.array([bin_of_index[int(m)] for m in second])
    assert list(first_bins) == list(range(91, 123))
    assert list(second_bins - first_bins) == [107] * 32
    frequency = np.concatenate([first_bins, second_bins - model.FFT_SIZE]) * snr.BIN_SPACING
    amplitude = snr.rrc_amplitude(frequency)
    assert np.all((amplitude > 0) & (amplitude < 1))
    assert np.all(first_bins - (second_bins - model.FFT_SIZE) == 213)


def test_rotation_constant():
    assert model.estimator_rotation() == (512, 887)
    cosine, sine = model.estimator_rotation()
    assert abs(np.degrees(np.arctan2(sine, cosine)) - 60) < 0.01


# ARITHMETIC

def test_rounding_of_bins():
    reordered = np.zeros((256, 2), dtype=np.int64)
    first, second = model.estimator_pairs()
    reordered[first[0]] = (2047, -2048)
    reordered[second[0]] = (16, 0)
    total = model.timing_sum(reordered)
    assert tuple(total) == (127, 128)
    reordered[first[0]] = (-24, 23)
    reordered[second[0]] = (2040, -8)
    total = model.timing_sum(reordered)
    assert tuple(total) == (-127, -127)


def test_pairs_carry_the_roll_off_power():
    """The pairs left out at the band edges carry less than 3% of the product weight."""
    bins = np.arange(86, 128)
    weight = (snr.rrc_amplitude(bins * snr.BIN_SPACING) * snr.rrc_amplitude((bins - 213) * snr.BIN_SPACING)) ** 2
    first, _ = model.estimator_pairs()
    used = np.isin(bins, first)
    assert np.sum(weight[~used]) < 0.03 * np.sum(weight)


def test_widths_hold_full_scale():
    generator = np.random.default_rng(5)
    corners = np.array([-2048, 2047])
    worst_sum = 0
    worst_field = 0
    for _ in range(400):
        reordered = generator.choice(corners, size=(256, 2))
        first, second = model.estimator_pairs()
        # every pair at the same corners gives the largest sums
        reordered[first] = reordered[first[0]]
        reordered[second] = reordered[second[0]]
        total = model.timing_sum(reordered)
        error, level = model.timing_estimate(reordered)
        worst_sum = max(worst_sum, int(np.max(np.abs(total))))
        worst_field = max(worst_field, abs(int(error)), abs(int(level)))
        model.side_beats(error, level)
    assert worst_sum == 32 * 2 * 128 * 128
    assert worst_sum < 1 << (model.ESTIMATOR_SUM_WIDTH - 1)
    assert worst_field < 1 << (model.SIDE_WIDTH - 1)


def test_side_beats_packing():
    assert model.side_beats(-1, 5) == (0xFFFFFF, 5)
    assert model.side_beats(-(1 << 23), (1 << 23) - 1) == (0x800000, 0x7FFFFF)
    try:
        model.side_beats(1 << 23, 0)
    except ValueError:
        return
    raise AssertionError("out of range value accepted")


def test_estimate_matches_float():
    blocks = delayed_blocks(0.1, 40)
    words = main_words()
    reordered = reordered_blocks(blocks, words)
    first, second = model.estimator_pairs()
    values = to_complex(reordered)
    exact = np.sum(values[:, second] * np.conj(values[:, first]), axis=-1) * np.exp(1j * np.pi / 3) / 64
    error, level = model.timing_estimate(reordered)
    difference = (level + 1j * error) - exact
    assert np.sqrt(np.mean(np.abs(difference) ** 2)) < 0.05 * np.sqrt(np.mean(np.abs(exact) ** 2))


def test_block_stack_matches_single_blocks():
    blocks = delayed_blocks(0.0, 3)
    words = main_words()
    error, level = model.engine_timing(blocks, words)
    for index in range(3):
        single = model.engine_timing(blocks[index], words)
        assert (int(single[0]), int(single[1])) == (int(error[index]), int(level[index]))


# TIMING BEHAVIOUR

def test_sum_phase_before_rotation():
    """Pairs 213 bins apart carry about -60 degrees at zero offset, which the rotation removes."""
    blocks = delayed_blocks(0.0)
    reordered = reordered_blocks(blocks, main_words())
    raw = np.mean(to_complex(model.timing_sum(reordered)))
    rotated = np.mean(to_complex(model.rotate_sum(model.timing_sum(reordered))))
    print("    sum phase at zero offset: %.2f degrees before rotation, %.2f after"
          % (np.degrees(np.angle(raw)), np.degrees(np.angle(rotated))))
    assert abs(np.degrees(np.angle(raw)) + 60) < 2
    assert abs(np.degrees(np.angle(rotated))) < 2


def s_curve():
    words = main_words()
    rows = []
    for offset in OFFSETS:
        error, level = model.engine_timing(delayed_blocks(float(offset)), words)
        rows.append((float(offset), float(np.mean(error)), float(np.std(error)), float(np.mean(level))))
    return rows


def test_s_curve():
    rows = s_curve()
    offsets = np.array([row[0] for row in rows])
    means = np.array([row[1] for row in rows])
    near = np.abs(offsets) <= 0.1001
    slope = np.polyfit(offsets[near], means[near], 1)[0]
    zero = rows[int(np.argmin(np.abs(offsets)))]
    bias = zero[1] / slope
    spread = zero[2] / slope

    print("    %8s %12s %10s %12s %10s" % ("offset", "mean error", "std", "mean level", "symbols"))
    for offset, mean, deviation, level in rows:
        print("    %+8.2f %12.1f %10.1f %12.1f %+10.4f" % (offset, mean, deviation, level, mean / slope))
    print("    slope %.0f per symbol, bias at zero offset %+.4f symbol, one block's spread %.4f symbol, %d blocks"
          % (slope, bias, spread, BLOCKS))

    assert slope > 0
    assert np.all(np.diff(means) > 0)
    assert np.all(means[offsets < 0] < 0) and np.all(means[offsets > 0] > 0)
    assert abs(bias) < BIAS_LIMIT


def test_stress_fits_side():
    generator = np.random.default_rng(9)
    blocks = generator.integers(-128, 128, size=(20, 320, 2))
    words = model.coefficient_words(7.9 * np.exp(2j * np.pi * generator.random(256)))
    error, level = model.engine_timing(blocks, words)
    for pair in zip(error, level):
        model.side_beats(*pair)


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
