#!/usr/bin/env python3
import argparse
import cmath
import math
import random
from dataclasses import dataclass, field
from pathlib import Path

from gre_model import matrices
from gre_model.jacobi import Matrix, decompose
from gre_model.packets import Header, Tag, data_words, northbound, tile
from gre_model.top import Config, WORDS_PER_USER, run, violations, User

ROOT = Path(__file__).resolve().parent.parent
GENERATOR = "model/gen_vectors.py"


def hex_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


# tile cases

@dataclass
class TileCase:
    name: str
    covers: str
    inputs: list = field(default_factory=list)


def tile_inputs(rng, entries):
    """Northbound packets with unique result slots and varied header fields."""
    slots = rng.sample(range(256), len(entries))
    packets = []
    for (matrix, threshold), slot in zip(entries, slots):
        header = Header(
            exponent=rng.randint(-16, 15),
            two_layers=rng.random() < 0.5,
            group_entry=rng.randint(0, 31),
            batch_number=rng.randint(0, 7),
            result_slot=slot,
            threshold=threshold,
        )
        diag, off = matrices.from_complex(matrix)
        packets.append(northbound(header, *data_words(diag, off)))
    return packets


def quadrant_case():
    rng = random.Random(101)
    entries = []

    # a01, a23 and a02 in every pair of quadrants, diagonal descending
    for first in range(4):
        for second in range(4):
            angles = [math.radians(90 * quadrant + rng.uniform(5, 85)) for quadrant in (first, second, (first + second) % 4)]
            matrix = matrices.sort_diagonal(matrices.random_psd(rng, rank=4))
            entries.append((matrices.set_phases(matrix, angles), 0))

    # phases on the axes
    for quadrant in range(4):
        angle = math.radians(90 * quadrant)
        matrix = matrices.sort_diagonal(matrices.random_psd(rng, rank=3))
        entries.append((matrices.set_phases(matrix, [angle, angle, angle]), 0))

    # a_pp = 0.5, a_qq = 0.25, |a_pq| = 0.1 in each quadrant
    for quadrant in range(4):
        matrix = matrices.diagonal([0.5, 0.25, 0.2, 0.15])
        phase = math.radians(90 * quadrant + 30)
        matrix[0][1] = 0.1 * complex(math.cos(phase), math.sin(phase))
        matrix[1][0] = matrix[0][1].conjugate()
        for i, j in ((0, 2), (0, 3), (1, 2), (1, 3), (2, 3)):
            matrix[i][j] = 0.02 * cmath.exp(1j * rng.uniform(-math.pi, math.pi))
            matrix[j][i] = matrix[i][j].conjugate()
        entries.append((matrix, 0))

    case = TileCase("quadrants", "a_pq in all four quadrants and on the axes, a_pp > a_qq (R4)")
    case.inputs = tile_inputs(rng, entries)
    return case


def random_case():
    rng = random.Random(102)
    entries = [(matrices.random_psd(rng, rank=rng.randint(1, 4)), 0) for _ in range(32)]
    case = TileCase("random", "random PSD matrices of rank 1 to 4 and trace up to 3.9, six sweeps")
    case.inputs = tile_inputs(rng, entries)
    return case


FULL = 32767 / 32768


def corner_matrices(rng):
    entries = []

    # rank 1
    for _ in range(3):
        vector = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(4)]
        entries.append(matrices.rank_one(vector, rng.uniform(0.2, 3.9)))

    # zero
    entries.append(matrices.diagonal([0, 0, 0, 0]))

    # equal diagonals, with and without coupling
    matrix = matrices.random_psd(rng, rank=4, trace=2.0)
    for i in range(4):
        matrix[i][i] = complex(0.6)
    entries.append(matrix)
    matrix = matrices.diagonal([0.5, 0.5, 0.5, 0.5])
    matrix[0][2] = complex(0.1, 0.05)
    matrix[2][0] = matrix[0][2].conjugate()
    entries.append(matrix)

    # full scale PSD, rank 1 with unit phases
    for phases in ((1, 1, 1, 1), (1, 1j, -1, -1j), (1, -1, 1j, -1j)):
        entries.append(matrices.gram([[FULL ** 0.5 * value for value in phases]]))

    # diagonal input, distinct and tied
    entries.append(matrices.diagonal([0.1, 0.9, 0.3, 0.6]))
    entries.append(matrices.diagonal([0.4, 0.7, 0.7, 0.4]))
    entries.append(matrices.diagonal([FULL, FULL, FULL, FULL]))
    entries.append(matrices.diagonal([-1.0, 0.25, -0.5, 0.75]))

    # Hermitian but not PSD, saturating at +4 and at -4
    for diag, value in ((FULL, complex(FULL, FULL)), (-1.0, complex(-1.0, -1.0))):
        matrix = matrices.diagonal([diag] * 4)
        for i in range(4):
            for j in range(i + 1, 4):
                matrix[i][j] = value
                matrix[j][i] = value.conjugate()
        entries.append(matrix)
    return entries


def corner_case():
    rng = random.Random(103)
    entries = [(matrix, 0) for matrix in corner_matrices(rng)]
    entries += [(matrix, 16) for matrix in corner_matrices(rng)]
    case = TileCase("corners", "rank 1, zero, equal diagonals, full scale, diagonal input, saturating non-PSD input")
    case.inputs = tile_inputs(rng, entries)
    return case


def near_diagonal(rng, size):
    matrix = matrices.diagonal([rng.uniform(0.05, 0.95) for _ in range(4)])
    for i in range(4):
        for j in range(i + 1, 4):
            matrix[i][j] = complex(rng.uniform(-size, size), rng.uniform(-size, size))
            matrix[j][i] = matrix[i][j].conjugate()
    return matrix


def threshold_case():
    rng = random.Random(104)
    entries = []
    for threshold in (0xFFFF, 0x1000, 0x0400, 0x0100, 0x0040, 0x0010, 0x0004, 0x0001, 0x0000):
        entries.append((matrices.random_psd(rng, rank=4), threshold))
        entries.append((matrices.random_psd(rng, rank=2), threshold))
        entries.append((near_diagonal(rng, 0.002), threshold))
    case = TileCase("thresholds", "per-matrix thresholds from 0 to 0xffff, convergence after one to six sweeps")
    case.inputs = tile_inputs(rng, entries)
    return case


def write_tile(case, folder):
    outputs = [tile(packet) for packet in case.inputs]
    hex_lines(folder / f"{case.name}.n.hex", [len(case.inputs)], 1)
    hex_lines(folder / f"{case.name}.in.hex", [beat for packet in case.inputs for beat in packet], 16)
    hex_lines(folder / f"{case.name}.out.hex", [beat for packet in outputs for beat in packet], 16)
    sweeps = sorted({(packet[0] >> 58) & 7 for packet in outputs})
    return {"matrices": len(case.inputs), "sweeps": sweeps}


# top cases

DEFAULT = Config()


@dataclass
class TopCase:
    name: str
    covers: str
    batches: list = field(default_factory=list)


@dataclass
class PlannedBatch:
    config: Config
    users: list


def plan_users(group_sizes, matrix_of, layers_of, exponent_of):
    """Users of a legal batch: groups of the given sizes, indices from 0."""
    users = []
    for group, size in enumerate(group_sizes):
        for member in range(size):
            position = len(users)
            tag = Tag(
                exponent=exponent_of(position),
                layers=layers_of(position),
                group=group,
                last_in_group=member == size - 1,
                last_in_batch=group == len(group_sizes) - 1 and member == size - 1,
            )
            users.append(User(tag, *matrices.from_complex(matrix_of(position))))
    return users


def random_users(rng, group_sizes, exponents=(-6, 6), rank=None):
    return plan_users(
        group_sizes,
        lambda position: matrices.random_psd(rng, rank=rank or rng.randint(1, 4)),
        lambda position: rng.choice((1, 2)),
        lambda position: rng.randint(*exponents),
    )


def retag(user, **changes):
    fields = dict(user.tag.__dict__)
    fields.update(changes)
    return User(Tag(**fields), user.diag, user.off)


def sweeps_of(user, threshold):
    return decompose(Matrix.from_input(user.diag, user.off), threshold).sweeps


WORKLOAD_CONFIG = Config(threshold=0, layer_power0=0x1000, layer_power1=0x0800, inv_noise=0x1000)


def workload_case():
    rng = random.Random(201)
    case = TopCase("workload", "five back-to-back 80-user batches of ten eight-user groups, threshold 0, six sweeps")
    for _ in range(5):
        case.batches.append(PlannedBatch(WORKLOAD_CONFIG, random_users(rng, [8] * 10)))
    return case


def batches_case():
    rng = random.Random(202)
    slow = Config(threshold=0, layer_power0=0x1000, layer_power1=0x1000, inv_noise=0x0800)
    fast = Config(threshold=0x0200, layer_power0=0x2000, layer_power1=0x0C00, inv_noise=0x0300)
    case = TopCase("batches", "back-to-back batches with mixed convergence and a configuration change between batches (R1)")

    def mixed(group_sizes):
        users = random_users(rng, group_sizes)
        for position in range(0, len(users), 3):
            users[position] = User(users[position].tag, *matrices.from_complex(near_diagonal(rng, 0.001)))
        return users

    case.batches.append(PlannedBatch(slow, mixed([8, 5, 8, 3, 8, 8])))
    case.batches.append(PlannedBatch(fast, mixed([1, 8, 7, 8])))
    case.batches.append(PlannedBatch(fast, mixed([8, 8, 8, 8])))
    case.batches.append(PlannedBatch(slow, mixed([2, 6, 8])))
    return case


def small_case():
    rng = random.Random(203)
    case = TopCase("small", "twelve back-to-back batches of one eight-user group (R2)")
    for _ in range(12):
        case.batches.append(PlannedBatch(WORKLOAD_CONFIG, random_users(rng, [8])))
    return case


def lastfirst_case():
    rng = random.Random(204)
    config = Config(threshold=1, layer_power0=0x1000, layer_power1=0x1000, inv_noise=0x0400)
    case = TopCase("lastfirst", "groups whose last user converges after one sweep and the others after three (R3)")
    for group_sizes in ([8, 8], [2, 8, 4], [8]):
        users = random_users(rng, group_sizes, rank=4)
        for position, user in enumerate(users):
            if user.tag.last_in_group:
                users[position] = User(user.tag, *matrices.from_complex(near_diagonal(rng, 0.0)))
                continue
            while sweeps_of(users[position], config.threshold) < 3:
                users[position] = User(user.tag, *matrices.from_complex(matrices.random_psd(rng, rank=4)))
        case.batches.append(PlannedBatch(config, users))
    return case


# batch k and batch k + 8 differ in size, so a batch number given out twice shows at eig_last
SMALL_BATCHES = ([1], [2], [1], [1], [1, 1], [2], [1], [1, 1], [2], [1], [1, 1], [2], [1], [1], [2], [1])


def stalls_case():
    rng = random.Random(205)
    config = Config(threshold=0x0080, layer_power0=0x1000, layer_power1=0x1000, inv_noise=0x1000)
    case = TopCase(
        "stalls",
        "batches of eight one-user groups that fill the 32 group entries, then batches of one or two users that hold "
        "every batch number, for runs that stall grp_ready and eig_ready (R5)",
    )
    for _ in range(5):
        case.batches.append(PlannedBatch(config, random_users(rng, [1] * 8)))
    for group_sizes in SMALL_BATCHES:
        case.batches.append(PlannedBatch(config, random_users(rng, group_sizes)))
    return case


def tagerr_case():
    rng = random.Random(206)
    config = Config(threshold=0x0100, layer_power0=0x1000, layer_power1=0x1000, inv_noise=0x0800)
    case = TopCase("tagerr", "80 one-user groups, one batch per tag violation, a dropped batch, then good batches (R6)")

    def add(users):
        case.batches.append(PlannedBatch(config, users))

    add(random_users(rng, [1] * 80))

    # too many users: the 81st user offends, the 82nd ends the batch
    add(random_users(rng, [8] * 10 + [2]))

    # group too large: the ninth user of group 1 offends
    add(random_users(rng, [3, 10, 2]))

    # group index step: group 2 is skipped
    users = random_users(rng, [4, 3, 3])
    for position in range(4, 10):
        users[position] = retag(users[position], group=users[position].tag.group + 1)
    add(users)

    # last_in_batch without last_in_group, which also ends the discard
    users = random_users(rng, [5])
    users[2] = retag(users[2], last_in_batch=True)
    add(users[:3])

    # layer count 3 in the middle of group 1
    users = random_users(rng, [4, 6, 3])
    users[6] = retag(users[6], layers=3)
    add(users)

    # offending first user: the batch is dropped
    users = random_users(rng, [1, 3])
    users[0] = retag(users[0], group=1)
    add(users)

    add(random_users(rng, [8, 8]))
    add(random_users(rng, [3, 5]))
    return case


# rank-1 matrix (quantized outer product) whose second eigenvalue ends at -2 LSB with threshold 0
RANK1_NEGATIVE = (
    [77, 328, 156, 75],
    {(0, 1): (-26, 157), (0, 2): (-52, -97), (0, 3): (-44, -62), (1, 2): (-179, 138), (1, 3): (-112, 111), (2, 3): (108, -14)},
)


def rank1_case():
    rng = random.Random(207)
    case = TopCase("rank1", "rank-1 two-layer users, the zero matrix, and two groups tied at the 16.0 cap (R8)")
    zero = matrices.diagonal([0, 0, 0, 0])

    # clamp: negative and zero second eigenvalues
    first = [
        zero,
        matrices.rank_one([complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(4)], 1.0),
        zero,
        zero,
        matrices.random_psd(rng, rank=4, trace=1.0),
    ]
    layers = [2, 2, 2, 1, 2]
    users = plan_users([2, 2, 1], lambda p: first[p], lambda p: layers[p], lambda p: 0)
    users[0] = User(users[0].tag, list(RANK1_NEGATIVE[0]), dict(RANK1_NEGATIVE[1]))
    case.batches.append(PlannedBatch(Config(threshold=0, inv_noise=0x0100), users))

    # tie at the cap: group 1 needs three sweeps, group 2 one
    second = [
        matrices.random_psd(rng, rank=4, trace=0.5),
        matrices.random_psd(rng, rank=4, trace=3.0),
        matrices.diagonal([0.3, 0.8, 0.5, 0.6]),
        matrices.random_psd(rng, rank=4, trace=0.5),
    ]
    exponents = [0, 15, 15, 0]
    users = plan_users([1, 1, 1, 1], lambda p: second[p], lambda p: 2, lambda p: exponents[p])
    case.batches.append(PlannedBatch(Config(threshold=1, inv_noise=0x0100), users))
    return case


def config_case():
    rng = random.Random(208)
    case = TopCase(
        "config",
        "a configuration change before most batches, with extreme powers, noise and exponents, and full-scale products "
        "below and at SINR saturation",
    )
    configs = [
        Config(threshold=0x0000, layer_power0=0x1000, layer_power1=0x1000, inv_noise=0x0100),
        Config(threshold=0x0400, layer_power0=0x8000, layer_power1=0x0400, inv_noise=0x2000),
        Config(threshold=0x0400, layer_power0=0x8000, layer_power1=0x0400, inv_noise=0x2000),
        Config(threshold=0x0010, layer_power0=0x0000, layer_power1=0xFFFF, inv_noise=0x0100),
        Config(threshold=0xFFFF, layer_power0=0xFFFF, layer_power1=0x0001, inv_noise=0xFFFF),
        Config(threshold=0x0001, layer_power0=0x0800, layer_power1=0x0800, inv_noise=0x0001),
    ]
    for config in configs:
        users = random_users(rng, [rng.randint(1, 8), rng.randint(1, 8)], exponents=(-16, 15))
        case.batches.append(PlannedBatch(config, users))

    # full-scale power and noise: exponents up to 2 keep the high product bits below SINR saturation
    for config, group_sizes, exponents in (
        (Config(threshold=0x0100, layer_power0=0xFFFF, layer_power1=0xFFFF, inv_noise=0x0100), [3, 3, 3, 3], (-9, 2)),
        (Config(threshold=0x0100, layer_power0=0xFFFF, layer_power1=0xFFFF, inv_noise=0xFFFF), [2, 2, 2, 2], (-16, 15)),
    ):
        users = plan_users(
            group_sizes,
            lambda position: matrices.random_psd(rng, rank=rng.randint(1, 3), trace=rng.uniform(1.0, 3.9)),
            lambda position: 2,
            lambda position: rng.randint(*exponents),
        )
        case.batches.append(PlannedBatch(config, users))
    return case


# one user for each tile slot, eight to a column
PHASE_USERS = 24
TWO_SWEEP_USERS = 3


def phases_case():
    rng = random.Random(209)
    config = Config(threshold=0x0400, layer_power0=0x1000, layer_power1=0x0C00, inv_noise=0x0800)
    case = TopCase(
        "phases",
        "sixteen batches of one user per tile slot, the first user of each column after two sweeps and the others "
        "after one, which the phases run sends 387 cycles apart",
    )

    # the bottom slot of each column is held for two sweeps, so that the column's last user still finds it busy
    for _ in range(16):
        users = random_users(rng, [8] * (PHASE_USERS // 8))
        for position, user in enumerate(users):
            wanted = 2 if position < TWO_SWEEP_USERS else 1
            while sweeps_of(users[position], config.threshold) != wanted:
                users[position] = User(user.tag, *matrices.from_complex(matrices.random_psd(rng, rank=rng.randint(1, 4))))
        case.batches.append(PlannedBatch(config, users))
    return case


def top_stream(case):
    words = []
    configs = []
    for batch in case.batches:
        configs.append(batch.config)
        for user in batch.users:
            words += [user.tag.encode(), *data_words(user.diag, user.off)]
    return words, configs


def check_plan(case, result):
    """Hold the case to the rules the bench relies on."""
    dropped = set(result.ingress.dropped)
    for index in range(1, len(case.batches)):
        changed = case.batches[index].config != case.batches[index - 1].config
        if changed and index - 1 in dropped:
            raise ValueError(f"{case.name}: configuration change after dropped batch {index - 1}")
    for batch in case.batches:
        users = []
        for user in batch.users:
            found = violations(user.tag, users)
            if found:
                if found & (found - 1):
                    raise ValueError(f"{case.name}: more than one violation on one TAG word")
                break
            users.append(user)


def write_top(case, folder):
    words, configs = top_stream(case)
    result = run(words, configs)
    check_plan(case, result)
    eig = result.eig
    grp = result.grp
    hex_lines(folder / f"{case.name}.cfg.hex", [config.encode() for config in configs], 16)
    hex_lines(folder / f"{case.name}.cov.hex", words, 32)
    hex_lines(folder / f"{case.name}.batch.hex", result.ingress.word_batch, 2)
    hex_lines(folder / f"{case.name}.eig.hex", [(last << 128) | data for last, data in eig], 33)
    hex_lines(folder / f"{case.name}.grp.hex", grp, 16)
    hex_lines(folder / f"{case.name}.n.hex", [len(words), len(eig), len(grp)], 1)
    sweeps = sorted({tile.sweeps for batch in result.batches for tile in batch.tiles})
    return {
        "batches": len(case.batches),
        "users": len(words) // WORDS_PER_USER,
        "cov": len(words),
        "eig": len(eig),
        "grp": len(grp),
        "sweeps": sweeps,
    }


# index of the cases

README_HEAD = """\
Test vectors
============

This file and the hex files beside it are generated by ``{generator}``
and are not edited by hand. After a change to the generator or to the
model, run ``python3 {generator}``. The test ``tests/test_vectors.py``
regenerates every file and fails when a committed file differs.

Every file is plain hex for ``$readmemh``, one word per line, with no
comments. Every case is made from fixed seeds by the bit-exact model in
``model/gre_model``. The one file not written by the generator is
``top/stale/rank1.grp.hex``, a copy of ``top/rank1.grp.hex`` whose best-group
word names the higher of two tied groups. The test uses it to show that the
comparison fails on a stale file.

Tile cases
----------

Each case in ``tile/`` holds northbound packets and the southbound packets
that the tile must return for them. The tile can reorder results, so
packets are matched by result slot, which is unique within a case.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``<case>.n.hex``
     - one line: number of matrices M
   * - ``<case>.in.hex``
     - 5 M lines of 16 digits: header beat and four data beats of each matrix
   * - ``<case>.out.hex``
     - 5 M lines of 16 digits: the expected southbound packet of each matrix, in input order

.. list-table::
   :header-rows: 1

   * - Case
     - Matrices
     - Sweeps seen
     - Covers
"""

README_TOP = """
Top cases
---------

Each case in ``top/`` is a cov stream with the configuration of each batch
and the expected eig and grp streams. Batch indices in ``batch.hex`` and
lines of ``cfg.hex`` count every batch of the stream, dropped ones
included. Batch sequence numbers in grp words count accepted batches only.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``<case>.cfg.hex``
     - one line per batch, 16 digits: threshold, layer_power0, layer_power1, inv_noise (most significant first)
   * - ``<case>.cov.hex``
     - the cov stream, 32 digits per word, discarded users included
   * - ``<case>.batch.hex``
     - one line per cov word: the index of the batch it belongs to
   * - ``<case>.eig.hex``
     - the eig stream, 33 digits per word: eig_last, then eig_data
   * - ``<case>.grp.hex``
     - per batch: group words in group index order, then the best-group word
   * - ``<case>.n.hex``
     - three lines: number of cov, eig and grp words

.. list-table::
   :header-rows: 1

   * - Case
     - Batches
     - Users sent
     - cov / eig / grp words
     - Sweeps seen
     - Covers
"""


def readme(tile_rows, top_rows):
    text = README_HEAD.format(generator=GENERATOR)
    for case, figures in tile_rows:
        sweeps = ", ".join(str(value) for value in figures["sweeps"])
        text += f"   * - {case.name}\n     - {figures['matrices']}\n     - {sweeps}\n     - {case.covers}\n"
    text += README_TOP
    for case, figures in top_rows:
        sweeps = ", ".join(str(value) for value in figures["sweeps"])
        words = f"{figures['cov']} / {figures['eig']} / {figures['grp']}"
        text += (
            f"   * - {case.name}\n     - {figures['batches']}\n     - {figures['users']}\n"
            f"     - {words}\n     - {sweeps}\n     - {case.covers}\n"
        )
    return text


TILE_CASES = (quadrant_case, random_case, corner_case, threshold_case)
TOP_CASES = (
    workload_case, batches_case, small_case, lastfirst_case, stalls_case, tagerr_case, rank1_case, config_case, phases_case
)


def generate(out):
    tile_folder = out / "tile"
    top_folder = out / "top"
    tile_folder.mkdir(parents=True, exist_ok=True)
    top_folder.mkdir(parents=True, exist_ok=True)
    tile_rows = []
    for make in TILE_CASES:
        case = make()
        tile_rows.append((case, write_tile(case, tile_folder)))
    top_rows = []
    for make in TOP_CASES:
        case = make()
        top_rows.append((case, write_top(case, top_folder)))
    (out / "README.rst").write_text(readme(tile_rows, top_rows))


def main():
    parser = argparse.ArgumentParser(description="Write the tile and top test vectors.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    arguments = parser.parse_args()
    generate(arguments.out)


if __name__ == "__main__":
    main()
