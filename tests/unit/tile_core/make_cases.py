#!/usr/bin/env python3
"""Writes tile_core test matrices with the model's final state for each."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from gre_model import jacobi  # noqa: E402
from gre_model.cordic import vector_phase  # noqa: E402
from gre_model.jacobi import Matrix, OFF_DIAGONAL, decompose  # noqa: E402
from gre_model.packets import Header, data_words, northbound  # noqa: E402

FULL = (1 << 15) - 1


def quantize(value):
    return max(-FULL - 1, min(FULL, round(value * (1 << 15))))


def hermitian(rows):
    """Diagonal and upper triangle of a 4x4 complex matrix given as nested lists."""
    diag = [quantize(rows[i][i].real) for i in range(4)]
    off = {(i, j): (quantize(rows[i][j].real), quantize(rows[i][j].imag)) for i, j in OFF_DIAGONAL}
    return diag, off


def gram(vectors, scale):
    rows = [[0j] * 4 for _ in range(4)]
    for v in vectors:
        for i in range(4):
            for j in range(4):
                rows[i][j] += v[i] * v[j].conjugate()
    peak = max(abs(rows[i][j].real) + abs(rows[i][j].imag) for i in range(4) for j in range(4)) or 1.0
    return [[x * scale / peak for x in row] for row in rows]


def random_vector(rng):
    return [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(4)]


def random_psd(rng):
    rank = rng.choice((1, 2, 3, 4, 4, 4))
    return hermitian(gram([random_vector(rng) for _ in range(rank)], rng.uniform(0.05, 0.99)))


def random_hermitian(rng):
    """Full-scale Hermitian matrix, mostly not positive semidefinite."""
    diag = [rng.randint(-FULL - 1, FULL) for _ in range(4)]
    off = {key: (rng.randint(-FULL - 1, FULL), rng.randint(-FULL - 1, FULL)) for key in OFF_DIAGONAL}
    return diag, off


def corners(rng):
    cases = []
    zero = {key: (0, 0) for key in OFF_DIAGONAL}

    cases.append(([0, 0, 0, 0], dict(zero)))
    cases.append(([FULL] * 4, {key: (FULL, 0) for key in OFF_DIAGONAL}))
    cases.append(([FULL] * 4, {key: (-FULL - 1, -FULL - 1) for key in OFF_DIAGONAL}))
    cases.append(([-FULL - 1] * 4, {key: (FULL, FULL) for key in OFF_DIAGONAL}))
    cases.append(([12000, 12000, 12000, 12000], {key: (3000, -2000) for key in OFF_DIAGONAL}))
    cases.append(([16384, 8192, 4096, 2048], dict(zero)))

    # a_pq in each quadrant, with a_pp above and below a_qq
    for re_sign in (1, -1):
        for im_sign in (1, -1):
            for order in (1, -1):
                off = {key: (re_sign * rng.randint(1, 6000), im_sign * rng.randint(1, 6000)) for key in OFF_DIAGONAL}
                diag = [16000 + order * 6000, 16000 - order * 6000, 12000 + order * 3000, 12000 - order * 3000]
                cases.append((diag, off))

    # axis-aligned pair entries: zero imaginary or zero real parts of either sign
    for re, im in ((8000, 0), (-8000, 0), (0, 8000), (0, -8000), (-1, 0), (0, -1)):
        off = {key: (re, im) for key in OFF_DIAGONAL}
        cases.append(([20000, 10000, 20000, 10000], off))

    # not positive semidefinite, with an eigenvalue near +-5.03 that saturates Q3.15
    for pattern in (3828, 3787, 1111):
        off = {}
        for k, key in enumerate(OFF_DIAGONAL):
            off[key] = (FULL if pattern >> (2 * k) & 1 else -FULL - 1, FULL if pattern >> (2 * k + 1) & 1 else -FULL - 1)
        cases.append(([FULL] * 4, off))
        cases.append(([-FULL - 1] * 4, {key: (-re - 1, -im - 1) for key, (re, im) in off.items()}))

    # rank 1
    for _ in range(4):
        cases.append(hermitian(gram([random_vector(rng)], rng.uniform(0.3, 0.99))))
    v = [1, 1j, -1, -1j]
    cases.append(hermitian(gram([v], 0.99)))
    return cases


def expected_word(header, result):
    diag_bits = 0
    for i, value in enumerate(result.matrix.diag):
        diag_bits |= (value & 0x3FFFF) << (18 * i)
    vector_bits = 0
    for r in range(4):
        for c in range(4):
            re, im = result.matrix.vectors[r][c]
            vector_bits |= ((re & 0xFFFFF) | ((im & 0xFFFFF) << 20)) << (40 * (r * 4 + c))
    return (result.sweeps << 750) | ((header.encode() & ((1 << 38) - 1)) << 712) | (vector_bits << 72) | diag_bits


class PhaseRange:
    """Largest phased eigenvector component seen, which the state must hold in 20 bits."""

    def __init__(self):
        self.peak = 0
        self.original = jacobi.step
        jacobi.step = self.step

    def step(self, matrix, step_index):
        for p, q in jacobi.PAIRS[step_index]:
            re, im = matrix.off[(p, q)]
            _, phase = vector_phase(re << 3, im << 3)
            for r in range(4):
                for value in jacobi.rotate_corrected(*matrix.vectors[r][q], phase):
                    self.peak = max(self.peak, abs(value))
        return self.original(matrix, step_index)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="prefix of the written files")
    parser.add_argument("--random", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, help="keep only the first COUNT matrices")
    parser.add_argument("--flip", action="store_true", help="flip the lsb of one expected eigenvector component")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    matrices = corners(rng)
    for _ in range(args.random):
        matrices.append(random_hermitian(rng) if rng.random() < 0.15 else random_psd(rng))
    matrices = matrices[:args.count]

    phase_range = PhaseRange()
    inputs = []
    expected = []
    sweeps = [0] * 7
    for index, (diag, off) in enumerate(matrices):
        choice = index % 4
        if choice == 0:
            threshold = 0
        elif choice == 1:
            threshold = rng.randint(1, 64)
        elif choice == 2:
            threshold = rng.randint(64, 4096)
        else:
            threshold = rng.randint(0, 0xFFFF)
        header = Header(
            exponent=rng.randint(-16, 15),
            two_layers=bool(rng.getrandbits(1)),
            group_entry=rng.randint(0, 31),
            batch_number=rng.randint(0, 7),
            result_slot=index % 256,
            threshold=threshold,
        )
        result = decompose(Matrix.from_input(diag, off), threshold)
        sweeps[result.sweeps] += 1
        data0, data1 = data_words(diag, off)
        inputs += northbound(header, data0, data1)
        expected.append(expected_word(header, result))

    if args.flip:
        expected[-1] ^= 1 << 72

    prefix = Path(args.out)
    prefix.parent.mkdir(parents=True, exist_ok=True)
    note = "// generated by tests/unit/tile_core/make_cases.py " + " ".join(sys.argv[1:]) + "\n"
    Path(f"{prefix}.n.hex").write_text(note + f"{len(matrices):x}\n")
    Path(f"{prefix}.in.hex").write_text(note + "".join(f"{beat:016x}\n" for beat in inputs))
    Path(f"{prefix}.exp.hex").write_text(note + "".join(f"{word:0189x}\n" for word in expected))

    limit = 1 << 19
    print(f"{len(matrices)} matrices, sweeps used {sweeps[1:]}, largest phased eigenvector component "
          f"{phase_range.peak} ({phase_range.peak / (1 << 18):.6f}, limit {limit - 1})")
    if phase_range.peak >= limit:
        sys.exit("phased eigenvector component does not fit Q1.18")


if __name__ == "__main__":
    main()
