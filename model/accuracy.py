#!/usr/bin/env python3
import argparse
import math
import random

import numpy

from gre_model import jacobi, matrices
from gre_model.jacobi import OFF_DIAGONAL, Matrix, decompose
from gre_model.rate import rate

LSB = 1 / 32768


def decomposition_figures(rng, count):
    worst = {"reconstruction": 0.0, "orthonormality": 0.0, "residual": 0, "lambda0": 0, "lambda1": 0}
    for _ in range(count):
        diag, off = matrices.from_complex(matrices.random_psd(rng, rank=rng.randint(1, 4)))
        result = decompose(Matrix.from_input(diag, off), 0)
        state = result.matrix
        target = numpy.array(matrices.to_complex(diag, off, LSB))
        vectors = numpy.array([[complex(*entry) for entry in row] for row in state.vectors]) / (1 << 18)
        rebuilt = vectors @ numpy.diag(numpy.array(state.diag) * LSB) @ vectors.conj().T
        gram = vectors.conj().T @ vectors
        exact = numpy.linalg.eigvalsh(target)[::-1] / LSB
        worst["reconstruction"] = max(worst["reconstruction"], numpy.abs(rebuilt - target).max() / LSB)
        worst["orthonormality"] = max(worst["orthonormality"], numpy.abs(gram - numpy.eye(4)).max())
        worst["residual"] = max(worst["residual"], max(abs(re) + abs(im) for re, im in state.off.values()))
        worst["lambda0"] = max(worst["lambda0"], abs(result.eigenvalues[0] - exact[0]))
        worst["lambda1"] = max(worst["lambda1"], abs(result.eigenvalues[1] - exact[1]))
    return worst


def diagonal_error(rng, count):
    worst = 0
    for _ in range(count):
        diag, off = matrices.from_complex(matrices.diagonal([rng.uniform(-1, 1) for _ in range(4)]))
        result = decompose(Matrix.from_input(diag, off), 1)
        pairs = zip(sorted(diag, reverse=True), sorted(result.matrix.diag, reverse=True))
        worst = max(worst, max(abs(before - after) for before, after in pairs))
    return worst


def rank_one_range(rng, count):
    """Second eigenvalue of quantized rank-one inputs, over traces from 0.04 to 3.9."""
    low = high = 0
    for _ in range(count):
        vector = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(4)]
        trace = rng.choice((3.9, 1.0, 0.2, 0.04))
        diag, off = matrices.from_complex(matrices.rank_one(vector, trace))
        second = decompose(Matrix.from_input(diag, off), 0).eigenvalues[1]
        low = min(low, second)
        high = max(high, second)
    return low, high


def rate_error():
    worst = 0.0
    for value in range(0, 1 << 24, 61):
        exact = min(256 * math.log2(1 + value / 65536), 2048)
        worst = max(worst, abs(rate(value) - exact))
    return worst


def butterfly_peak(rng, count):
    """Largest operand of the cross-block output correction, over full-scale Hermitian inputs."""
    peak = 0
    plain = jacobi.const_mul

    def watch(value, constant, shift):
        nonlocal peak
        if shift == jacobi.A_TO_CORDIC + 1:
            peak = max(peak, abs(value))
        return plain(value, constant, shift)

    jacobi.const_mul = watch
    extremes = (-32768, 32767)
    try:
        for _ in range(count):
            diag = [rng.choice(extremes + (rng.randint(-32768, 32767),)) for _ in range(4)]
            off = {key: (rng.choice(extremes), rng.choice(extremes)) for key in OFF_DIAGONAL}
            decompose(Matrix.from_input(diag, off), 0)
    finally:
        jacobi.const_mul = plain
    return peak


def main():
    parser = argparse.ArgumentParser(description="Measure the accuracy of the tile and rate arithmetic.")
    parser.add_argument("--count", type=int, default=3000)
    arguments = parser.parse_args()

    worst = decomposition_figures(random.Random(1), arguments.count)
    print(f"random PSD inputs, rank 1 to 4, threshold 0: {arguments.count}")
    print(f"reconstruction V diag V^H - A     {worst['reconstruction']:.1f} LSB")
    print(f"orthonormality V^H V - I          {worst['orthonormality']:.2e}")
    print(f"off-diagonal |re| + |im| at end   {worst['residual']} LSB")
    print(f"lambda0 against exact             {worst['lambda0']:.1f} LSB")
    print(f"lambda1 against exact             {worst['lambda1']:.1f} LSB")
    print(f"rate against 256 log2(1 + s)      {rate_error():.2f} LSB of Q4.8")
    print(f"diagonal inputs, largest change   {diagonal_error(random.Random(3), 500)} LSB")
    low, high = rank_one_range(random.Random(4), arguments.count)
    print(f"rank-one inputs, lambda1          {low} to {high} LSB")
    peak = butterfly_peak(random.Random(2), arguments.count)
    print(f"output butterfly peak             {peak} ({peak / (1 << 23):.2f} of the 24-bit range)")


if __name__ == "__main__":
    main()
