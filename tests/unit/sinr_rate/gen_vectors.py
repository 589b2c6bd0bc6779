#!/usr/bin/env python3
"""Write rate vectors for the sinr_rate unit testbench from the bit-exact model."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from gre_model.rate import rate, sinr  # noqa: E402

EIGENVALUE_BITS = 18
BATCHES = 8


def layer_rate(eigenvalue, exponent, power, noise):
    return rate(sinr(eigenvalue, exponent, power, noise))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=3000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rnd = random.Random(args.seed)

    # corner values first, then random ones
    powers = [0, 0xFFFF, 0x1000, 0x0001]
    noises = [0, 0xFFFF, 0x0100, 0x0001]
    configs = []
    for batch in range(BATCHES):
        configs.append((rnd.choice(powers + [rnd.randrange(1 << 16)]),
                        rnd.choice(powers + [rnd.randrange(1 << 16)]),
                        rnd.choice(noises + [rnd.randrange(1 << 16)])))
    low = -(1 << (EIGENVALUE_BITS - 1))
    high = (1 << (EIGENVALUE_BITS - 1)) - 1
    lines = []
    for index in range(args.count):
        batch = rnd.randrange(BATCHES)
        pick = rnd.random()
        if pick < 0.3:
            eigenvalues = [rnd.randint(low, high), rnd.randint(low, high)]
        elif pick < 0.7:
            eigenvalues = [rnd.randint(-8, 4096), rnd.randint(-8, 512)]
        else:
            eigenvalues = [rnd.choice([0, -1, -2, 1, high, low, 1 << 15]), rnd.choice([0, -1, 1, 100, high])]
        exponent = rnd.choice([-16, 15, rnd.randint(-16, 15)])
        layers = rnd.choice([1, 2])
        power0, power1, noise = configs[batch]
        total = layer_rate(eigenvalues[0], exponent, power0, noise)
        if layers == 2:
            total += layer_rate(eigenvalues[1], exponent, power1, noise)
        mask = (1 << EIGENVALUE_BITS) - 1
        lines.append(f"{eigenvalues[0] & mask:05x}{eigenvalues[1] & mask:05x}{exponent & 31:02x}"
                     f"{int(layers == 2):x}{batch:x}{total:04x}")
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.with_suffix(".config.hex").write_text("".join(f"{p0 * n:08x}{p1 * n:08x}\n" for p0, p1, n in configs))
    out.with_suffix(".vectors.hex").write_text("\n".join(lines) + "\n")
    out.with_suffix(".count.hex").write_text(f"{args.count:x}\n")


if __name__ == "__main__":
    main()
