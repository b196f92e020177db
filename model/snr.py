import argparse
import sys
import math

import numpy as np

import cde_model as model


# LINK SETTINGS

SYMBOL_RATE = 72e9
INPUT_RATE = 1.5 * SYMBOL_RATE
ROLL_OFF = 0.2
DISPERSION = 17e-6                     # 17 ps/nm/km in s/m^2
WAVELENGTH = 1550e-9
LIGHT_SPEED = 299792458.0
BIN_SPACING = INPUT_RATE / model.FFT_SIZE

INPUT_RMS = 32.0                        # per component, 12 dB below the 8-bit clip level
COEF_GAIN = 1.5
BLOCK_ADVANCE = 240
BLOCK_OVERLAP = model.FFT_SIZE - BLOCK_ADVANCE


# SPECTRAL SHAPES

def rrc_amplitude(frequency):
    magnitude = np.abs(np.asarray(frequency, dtype=np.float64)) / SYMBOL_RATE
    low = (1 - ROLL_OFF) / 2
    high = (1 + ROLL_OFF) / 2
    ramp = 0.5 * (1 + np.cos(np.pi / ROLL_OFF * (np.clip(magnitude, low, high) - low)))
    return np.where(magnitude <= low, 1.0, np.where(magnitude >= high, 0.0, np.sqrt(ramp)))


def dispersion_phase(frequency, length_km):
    """Phase of the fibre response exp(-j phase) for a length of standard fibre."""
    accumulated = DISPERSION * length_km * 1e3
    return np.pi * accumulated * WAVELENGTH ** 2 / LIGHT_SPEED * np.asarray(frequency) ** 2


def ifft_bin_frequency():
    index = np.arange(model.IFFT_SIZE)
    return np.where(index < 128, index, index - model.IFFT_SIZE) * BIN_SPACING


def equalizer_response(length_km, gain=COEF_GAIN):
    frequency = ifft_bin_frequency()
    return gain * rrc_amplitude(frequency) * np.exp(1j * dispersion_phase(frequency, length_km))


# TEST SIGNAL

def symbols(count, order, generator):
    levels = int(math.isqrt(order))
    amplitude = 2 * generator.integers(0, levels, size=(count, 2)) - (levels - 1)
    return (amplitude[:, 0] + 1j * amplitude[:, 1]) / math.sqrt(2 * (levels * levels - 1) / 3)


def received_signal(sample_count, length_km, order=16, seed=1, delay=0.0):
    """Periodic RRC signal after the fibre, at 1.5 samples per symbol, not yet quantized.

    A delay in symbols shifts the whole signal later against the sample grid.
    """
    half_count = (sample_count + 2) // 3
    symbol_count = 2 * half_count
    total = 3 * half_count
    generator = np.random.default_rng(seed)
    data = symbols(symbol_count, order, generator)

    index = np.arange(total)
    signed = np.where(index < total // 2, index, index - total)
    frequency = signed * INPUT_RATE / total
    spectrum = np.fft.fft(data)[signed % symbol_count]
    spectrum = spectrum * rrc_amplitude(frequency) * np.exp(-1j * dispersion_phase(frequency, length_km))
    if delay:
        spectrum = spectrum * np.exp(-2j * np.pi * frequency * delay / SYMBOL_RATE)
    signal = np.fft.ifft(spectrum)
    return signal[:sample_count], data


def quantize_input(signal, rms=None):
    rms = INPUT_RMS if rms is None else rms
    scale = rms / np.sqrt(np.mean(np.abs(signal) ** 2) / 2)
    scaled = signal * scale
    real = np.floor(scaled.real + 0.5)
    imag = np.floor(scaled.imag + 0.5)
    clipped = int(np.count_nonzero((real < -128) | (real > 127)) + np.count_nonzero((imag < -128) | (imag > 127)))
    samples = model.complex_pack(np.clip(real, -128, 127).astype(np.int64), np.clip(imag, -128, 127).astype(np.int64))
    return samples, clipped


def make_blocks(samples, block_count):
    return np.stack([samples[b * BLOCK_ADVANCE:b * BLOCK_ADVANCE + model.FFT_SIZE] for b in range(block_count)])


# FLOATING-POINT OVERLAP-SAVE

def float_block(blocks, response, numerics=model.HARDWARE):
    """Same structure and scaling as the hardware, without rounding or saturation."""
    fft_shift = numerics.radix5_shift - numerics.fraction_bits + sum(numerics.fft_shifts)
    ifft_shift = sum(numerics.ifft_shifts) + numerics.output_shift
    samples = 8 * (blocks[..., 0] + 1j * blocks[..., 1])
    spectrum = np.fft.fft(samples, axis=-1) / 2 ** fft_shift
    slot_index = model.fft320_slot_index()
    slots = np.nonzero(slot_index >= 0)[0]
    bins = model.fft320_bin_order()[slots]
    selected = np.zeros(samples.shape[:-1] + (model.IFFT_SIZE,), dtype=complex)
    selected[..., slot_index[slots]] = spectrum[..., bins] * response[slot_index[slots]]
    output = np.fft.ifft(selected, axis=-1) * model.IFFT_SIZE / 2 ** ifft_shift
    return output[..., model.KEEP_FIRST:model.KEEP_FIRST + model.KEEP_COUNT]


def run_model(blocks, words, numerics=model.HARDWARE, chunk=100):
    statistics = model.StageStatistics()
    outputs = []
    for start in range(0, len(blocks), chunk):
        outputs.append(model.engine_block(blocks[start:start + chunk], words, numerics, statistics))
    return np.concatenate(outputs), statistics


def snr_db(reference, measured):
    error = measured - reference
    return 10 * np.log10(np.sum(np.abs(reference) ** 2) / np.sum(np.abs(error) ** 2))


# SYMBOL RECOVERY

def evm(stream, data):
    """EVM on the symbols that fall on an output sample (every fifth symbol at 1.2 samples per symbol)."""
    positions = []
    reference = []
    for symbol in range(0, len(data), 5):
        position = 6 * symbol // 5 - model.KEEP_FIRST
        if 0 <= position < len(stream):
            positions.append(position)
            reference.append(data[symbol])
    received = stream[np.array(positions)]
    reference = np.array(reference)
    gain = np.sum(received * np.conj(reference)) / np.sum(np.abs(reference) ** 2)
    error = received / gain - reference
    return math.sqrt(np.mean(np.abs(error) ** 2) / np.mean(np.abs(reference) ** 2)), len(reference)


def evaluate(block_count, length_km, coef_km, order, seed, numerics=model.HARDWARE, gain=COEF_GAIN):
    signal, data = received_signal(block_count * BLOCK_ADVANCE + BLOCK_OVERLAP, length_km, order, seed)
    samples, clipped = quantize_input(signal)
    blocks = make_blocks(samples, block_count)
    response = equalizer_response(coef_km, gain)
    words = model.coefficient_words(response)
    hardware, statistics = run_model(blocks, words, numerics)
    reference = float_block(blocks, response, numerics)
    hardware_complex = (hardware[..., 0] + 1j * hardware[..., 1]).reshape(-1)
    reference = reference.reshape(-1)
    evm_float, symbol_count = evm(reference, data)
    return {
        "snr_db": snr_db(reference, hardware_complex),
        "evm_float": evm_float,
        "evm_model": evm(hardware_complex, data)[0],
        "evm_symbols": symbol_count,
        "output_rms": math.sqrt(np.mean(np.abs(reference) ** 2) / 2),
        "output_peak": float(max(np.max(np.abs(reference.real)), np.max(np.abs(reference.imag)))),
        "input_clipped": clipped,
        "statistics": statistics,
    }


def print_statistics(statistics):
    print("%-16s %10s %8s %10s" % ("stage", "values", "max_abs", "saturated"))
    for name, entry in statistics.stages.items():
        print("%-16s %10d %8d %10d" % (name, entry["count"], entry["max_abs"], entry["saturated"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--blocks", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--min-snr", type=float, default=33.0)
    arguments = parser.parse_args()

    worst = math.inf

    cases = [(50, 50, 16), (50, 50, 4), (30, 30, 16)]
    for length_km, coef_km, order in cases:
        result = evaluate(arguments.blocks, length_km, coef_km, order, arguments.seed)
        print("fibre %d km, coefficients %d km, %dQAM: SNR %.2f dB, EVM float %.2f %% model %.2f %% (%d symbols), "
              "output rms %.1f peak %.0f, input clipped %d"
              % (length_km, coef_km, order, result["snr_db"], 100 * result["evm_float"], 100 * result["evm_model"],
                 result["evm_symbols"], result["output_rms"], result["output_peak"], result["input_clipped"]))
        if (length_km, coef_km, order) == cases[0]:
            print_statistics(result["statistics"])
        worst = min(worst, result["snr_db"])

    # the bound holds for every case, so a weaker rounding anywhere fails here
    if worst < arguments.min_snr:
        print("FAIL: SNR %.2f dB below %.1f dB" % (worst, arguments.min_snr))
        sys.exit(1)
    print("SNR bound met: %.2f dB >= %.1f dB" % (worst, arguments.min_snr))


if __name__ == "__main__":
    main()
