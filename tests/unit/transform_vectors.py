#!/usr/bin/env python3

import math
import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import cde_model  # noqa: E402

KINDS = ("engine", "random", "full_scale", "tone", "engine", "full_scale", "constant", "tone", "small", "random")


def frame(points, kind, generator):
    if kind == "full_scale":
        values = [(generator.choice((-2048, 2047)), generator.choice((-2048, 2047))) for _ in range(points)]
    elif kind == "tone":
        # A full-scale tone saturates the -j and +j swaps as well.
        step = 2 * math.pi * generator.randrange(points) / points
        phase = generator.random() * 2 * math.pi
        values = [(round(2047 * math.cos(step * n + phase)), round(2047 * math.sin(step * n + phase)))
                  for n in range(points)]
    elif kind == "constant":
        values = [(2047, -2048)] * points
    elif kind == "small":
        values = [(generator.randint(-64, 64), generator.randint(-64, 64)) for _ in range(points)]
    elif kind == "engine":
        values = [(8 * generator.randint(-128, 127), 8 * generator.randint(-128, 127)) for _ in range(points)]
    else:
        values = [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(points)]
    return np.array(values, dtype=np.int64)


def write(path, samples):
    words = ["%06x" % cde_model.pack_sample(sample, 12) for sample in samples]
    path.write_text("\n".join(words) + "\n")


def write_products(folder, term_width, shift, generator):
    """Random products, with the extremes of data and terms among them."""
    limit = 1 << (term_width - 1)
    edges = (-limit, limit - 1, 0, 1, -1)
    inputs = []
    outputs = []
    for number in range(4096):
        if number % 8 == 0:
            sample = (generator.choice((-2048, 2047)), generator.choice((-2048, 2047)))
            terms = [generator.choice(edges) for _ in range(3)]
        else:
            sample = (generator.randint(-2048, 2047), generator.randint(-2048, 2047))
            terms = [generator.randint(-limit, limit - 1) for _ in range(3)]
        product = cde_model.complex_multiply(np.array(sample, dtype=np.int64), np.array(terms, dtype=np.int64), shift)
        word = cde_model.pack_sample(sample, 12)
        for term in terms:
            word = (word << 21) | (term & ((1 << 21) - 1))
        inputs.append("%022x" % word)
        outputs.append("%06x" % cde_model.pack_sample(product, 12))
    (folder / ("cmul3_%d_in.hex" % term_width)).write_text("\n".join(inputs) + "\n")
    (folder / ("cmul3_%d_out.hex" % term_width)).write_text("\n".join(outputs) + "\n")


def write_twiddles(folder, generator):
    """Every exponent of the W8 and W16 stages, on the extremes and on random data."""
    edges = (-2048, -2047, -1, 0, 1, 2047)
    for delay in (4, 8):
        for inverse in (False, True):
            terms = cde_model.w256_twiddle_terms(delay) if inverse else cde_model.w64_twiddle_terms(delay)
            inputs = []
            outputs = []
            for index in range(delay):
                samples = [(a, b) for a in edges for b in edges]
                samples += [(generator.randint(-2048, 2047), generator.randint(-2048, 2047))
                            for _ in range(256 - len(samples))]
                for sample in samples:
                    product = cde_model.complex_multiply(np.array(sample, dtype=np.int64), terms[index], 10)
                    inputs.append("%07x" % ((index << 24) | cde_model.pack_sample(sample, 12)))
                    outputs.append("%06x" % cde_model.pack_sample(product, 12))
            name = "twiddle%d_%s" % (2 * delay, "inverse" if inverse else "forward")
            (folder / (name + "_in.hex")).write_text("\n".join(inputs) + "\n")
            (folder / (name + "_out.hex")).write_text("\n".join(outputs) + "\n")


def main():
    folder = pathlib.Path(sys.argv[1])
    frames = int(sys.argv[2])
    generator = random.Random(int(sys.argv[3]))
    folder.mkdir(parents=True, exist_ok=True)
    for name, points, transform in (("fft320", 320, cde_model.fft320), ("ifft256", 256, cde_model.ifft256)):
        inputs = [frame(points, KINDS[number % len(KINDS)], generator) for number in range(frames)]
        outputs = [transform(samples) for samples in inputs]
        write(folder / (name + "_in.hex"), np.concatenate(inputs))
        write(folder / (name + "_out.hex"), np.concatenate(outputs))
    write_products(folder, 12, 10, generator)
    write_products(folder, 21, 16, generator)
    write_twiddles(folder, generator)


if __name__ == "__main__":
    main()
