import math
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from gre_model import matrices  # noqa: E402
from gre_model.cordic import micro, quarter_turn, recode, rotate, vector_phase  # noqa: E402
from gre_model.fixed import CORDIC_WIDTH, wrap  # noqa: E402
from gre_model.jacobi import Matrix, decompose, step  # noqa: E402
from gre_model.packets import Header, Tag, data_words, mode_word, northbound, parse_data, tile, unpack  # noqa: E402
from gre_model.rate import LOG_TABLE, RATE_CAP, SINR_MAX, clamp, rate, sinr, user_rate  # noqa: E402
from gre_model.top import (  # noqa: E402
    GROUP_INDEX_STEP,
    GROUP_TOO_LARGE,
    LAST_WITHOUT_GROUP_END,
    LAYER_COUNT,
    TOO_MANY_USERS,
    Batch,
    Config,
    User,
    evaluate,
    ingest,
    run,
)

LSB = 1 / 32768

# Worst figures over 3000 random PSD matrices of rank 1 to 4 at threshold 0 (model/accuracy.py):
# reconstruction 17.2 LSB, orthonormality 3.7e-4, off-diagonal |re| + |im| 4 LSB.
RECONSTRUCTION_BOUND = 24
ORTHONORMALITY_BOUND = 6e-4
RESIDUAL_BOUND = 8


def reconstruction_error(diag, off, matrix, full_state=False):
    """Largest entry of V A' V^H - A in Q1.15 LSB, with A' the final diagonal or the whole state."""
    vectors = [[complex(*matrix.vectors[i][j]) / (1 << 18) for j in range(4)] for i in range(4)]
    target = matrices.to_complex(diag, off, LSB)
    if full_state:
        state = matrices.to_complex(matrix.diag, matrix.off, LSB)
    else:
        state = matrices.diagonal([value * LSB for value in matrix.diag])
    worst = 0.0
    for i in range(4):
        for j in range(4):
            value = sum(vectors[i][k] * state[k][m] * vectors[j][m].conjugate() for k in range(4) for m in range(4))
            worst = max(worst, abs(value - target[i][j]))
    return worst / LSB


def orthonormality_error(matrix):
    vectors = [[complex(*matrix.vectors[i][j]) / (1 << 18) for j in range(4)] for i in range(4)]
    worst = 0.0
    for i in range(4):
        for j in range(4):
            product = sum(vectors[k][i].conjugate() * vectors[k][j] for k in range(4))
            worst = max(worst, abs(product - (1 if i == j else 0)))
    return worst


def off_sum(off):
    return sum(abs(re) + abs(im) for re, im in off.values())


def solve(matrix, threshold=0):
    diag, off = matrices.from_complex(matrix)
    return diag, off, decompose(Matrix.from_input(diag, off), threshold)


# tile arithmetic

def test_random_psd_accuracy():
    rng = random.Random(1)
    for _ in range(60):
        diag, off, result = solve(matrices.random_psd(rng, rank=rng.randint(1, 4)))
        assert reconstruction_error(diag, off, result.matrix) <= RECONSTRUCTION_BOUND
        assert orthonormality_error(result.matrix) <= ORTHONORMALITY_BOUND
        assert max(abs(re) + abs(im) for re, im in result.matrix.off.values()) <= RESIDUAL_BOUND
        assert result.sweeps == 6


@pytest.mark.parametrize("quadrant", range(4))
@pytest.mark.parametrize("descending", [True, False])
def test_quadrants_first_step(quadrant, descending):
    # Over these cases the worst full-state reconstruction after one step is 1.2 LSB,
    # and after two sweeps the off-diagonal sum is at most 1/69 of its start.
    rng = random.Random(10 + quadrant)
    for _ in range(4):
        matrix = matrices.sort_diagonal(matrices.random_psd(rng, rank=4))
        if not descending:
            matrix = matrices.permute(matrix, [3, 2, 1, 0])
        angle = math.radians(90 * quadrant + rng.uniform(5, 85))
        matrix = matrices.set_phases(matrix, [angle, angle, angle])
        diag, off = matrices.from_complex(matrix)
        assert (diag[0] > diag[1]) == descending

        state = step(Matrix.from_input(diag, off), 0)
        assert state.off[(0, 1)] == (0, 0)
        assert state.off[(2, 3)] == (0, 0)
        assert reconstruction_error(diag, off, state, full_state=True) <= 4

        for index in (1, 2, 0, 1, 2):
            state = step(state, index)
        assert off_sum(state.off) * 20 < off_sum(off)


def test_cordic_fast_path_matches_wrapping_path():
    rng = random.Random(2)
    for _ in range(2000):
        limit = rng.choice([1 << 12, 1 << 21, 1 << 23])
        x = rng.randint(-limit, limit - 1)
        y = rng.randint(-limit, limit - 1)
        turn = recode(rng.randint(-(1 << 21), 1 << 21))
        if rng.random() < 0.5:
            _, turn = vector_phase(rng.randint(-(1 << 20), 1 << 20), rng.randint(-(1 << 20), 1 << 20))
        expected = quarter_turn(x, y, turn.fold)
        for i, sign in enumerate(turn.signs):
            expected = micro(*expected, i, sign)
        assert rotate(x, y, turn) == expected


def test_phase_vectoring_quadrants():
    # Every quadrant and axis lands on the positive real axis. Measured: residual y 30 LSB
    # and magnitude error 4.7 LSB (Q.18) at |a| = 4.0.
    for degrees in range(0, 360, 15):
        x = round(math.cos(math.radians(degrees)) * (1 << 20))
        y = round(math.sin(math.radians(degrees)) * (1 << 20))
        magnitude, turn = vector_phase(x, y)
        rx, ry = rotate(x, y, turn)
        assert rx == magnitude
        assert abs(ry) <= 64
        assert abs(magnitude - 1.6467602581 * (1 << 20)) <= 16


def test_rank_one():
    # measured over 200 such matrices: lambda0 within 4 LSB of the trace, lambda1 from 0 to 6
    rng = random.Random(3)
    for _ in range(10):
        vector = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(4)]
        diag, off, result = solve(matrices.rank_one(vector, rng.uniform(0.2, 3.9)))
        assert abs(result.eigenvalues[0] - sum(diag)) <= 8
        assert -4 <= result.eigenvalues[1] <= 8


# quantized outer product whose second eigenvalue ends at -2 LSB
RANK1_NEGATIVE = (
    [77, 328, 156, 75],
    {(0, 1): (-26, 157), (0, 2): (-52, -97), (0, 3): (-44, -62), (1, 2): (-179, 138), (1, 3): (-112, 111), (2, 3): (108, -14)},
)


def test_rank_one_negative_eigenvalue_is_clamped():
    result = decompose(Matrix.from_input(*RANK1_NEGATIVE), 0)
    assert result.eigenvalues == [640, -2]
    config = Config(inv_noise=0x0100)
    two_layers = user_rate(result.eigenvalues, 0, 2, config)
    one_layer = user_rate(result.eigenvalues, 0, 1, config)
    assert two_layers == one_layer
    assert sinr(-2, 0, 0x1000, 0x0100) == 0
    assert clamp(-2) == 0


def test_zero_matrix():
    zero = matrices.diagonal([0, 0, 0, 0])
    for threshold, sweeps in ((0, 6), (1, 1)):
        _, _, result = solve(zero, threshold)
        assert result.eigenvalues == [0, 0]
        assert result.sweeps == sweeps
        assert orthonormality_error(result.matrix) <= ORTHONORMALITY_BOUND


def test_equal_diagonals():
    matrix = matrices.diagonal([0.5, 0.5, 0.5, 0.5])
    matrix[0][2] = complex(0.1, 0.05)
    matrix[2][0] = matrix[0][2].conjugate()
    diag, off, result = solve(matrix)
    spread = abs(matrix[0][2]) / LSB
    assert abs(result.eigenvalues[0] - (16384 + spread)) <= 2
    assert abs(result.eigenvalues[1] - 16384) <= 2
    assert sorted(result.matrix.diag)[0] == pytest.approx(16384 - spread, abs=2)
    assert reconstruction_error(diag, off, result.matrix) <= RECONSTRUCTION_BOUND


def test_full_scale_rank_one():
    full = 32767 / 32768
    for phases in ((1, 1, 1, 1), (1, 1j, -1, -1j), (1, -1, 1j, -1j)):
        diag, off, result = solve(matrices.gram([[full ** 0.5 * value for value in phases]]))
        assert max(abs(value) for pair in off.values() for value in pair) in (0, 32767)
        assert abs(result.eigenvalues[0] - 4 * 32767) <= 4
        assert abs(result.eigenvalues[1]) <= 4


def test_diagonal_input():
    values = [0.1, 0.9, 0.3, 0.6]
    diag, _, result = solve(matrices.diagonal(values), threshold=1)
    assert result.sweeps == 1
    # the closed-form diagonal moves each entry by at most 1 LSB over 500 random diagonal inputs
    assert abs(result.eigenvalues[0] - diag[1]) <= 2
    assert abs(result.eigenvalues[1] - diag[3]) <= 2
    for mode, row in zip(result.modes, (1, 3)):
        magnitudes = [abs(complex(*entry)) for entry in mode]
        assert magnitudes[row] == pytest.approx(32768, abs=4)
        assert sum(magnitudes) - magnitudes[row] <= 4


def test_saturating_non_psd_input():
    # eigenvalues of this Hermitian input are 5.03, 0.67, -0.20 and -1.50
    full = 32767 / 32768
    matrix = matrices.diagonal([full] * 4)
    for i in range(4):
        for j in range(i + 1, 4):
            matrix[i][j] = complex(full, full)
            matrix[j][i] = complex(full, -full)
    _, _, result = solve(matrix)
    assert result.eigenvalues[0] == (1 << 17) - 1
    # lambda1 ends 44 LSB low, because saturating lambda0 breaks the similarity
    assert abs(result.eigenvalues[1] - 0.66816 / LSB) <= 64
    for value in result.matrix.diag:
        assert -(1 << 17) <= value < (1 << 17)


def test_convergence_threshold():
    rng = random.Random(4)
    for _ in range(10):
        diag, off = matrices.from_complex(matrices.random_psd(rng))
        high = decompose(Matrix.from_input(diag, off), 0xFFFF)
        assert high.sweeps == 1
        low = decompose(Matrix.from_input(diag, off), 1)
        assert 2 <= low.sweeps <= 4
        assert all(re == 0 and im == 0 for re, im in low.matrix.off.values())


def test_sort_ties_to_lower_index():
    _, _, result = solve(matrices.diagonal([0.4, 0.7, 0.7, 0.4]), threshold=1)
    assert result.order == [1, 2, 0, 3]


# rate path

def test_rate_table():
    assert LOG_TABLE[0] == 0
    assert LOG_TABLE[32] == 4096
    assert rate(0) == 0
    assert rate(1 << 16) == 256
    assert rate(SINR_MAX) == RATE_CAP
    assert rate((1 << 24) - (1 << 16)) == RATE_CAP

    # Monotonic, and within 0.75 LSB of 256 log2(1 + s): 0.5 from the final rounding and
    # about 0.17 from the table and its interpolation. Measured 0.61 LSB on this grid.
    previous = -1
    values = list(range(0, 1 << 24, 61)) + [(1 << k) + d for k in range(16, 24) for d in (-1, 0, 1)]
    for value in sorted(values):
        current = rate(value)
        assert current >= previous
        previous = current
        exact = 256 * math.log2(1 + value / 65536)
        assert abs(current - min(exact, 2048)) <= 0.75


def test_sinr_scaling():
    assert sinr(32768, 0, 0x1000, 0x0100) == 1 << 16
    assert sinr(32768, 3, 0x1000, 0x0100) == 1 << 19
    assert sinr(32768, -16, 0x1000, 0x0100) == 1
    assert sinr(16384, -16, 0x1000, 0x0100) == 0
    assert sinr(49152, -16, 0x1000, 0x0100) == 2
    assert sinr(131071, 15, 0xFFFF, 0xFFFF) == SINR_MAX
    assert sinr(1000, 5, 0, 0x0100) == 0


def test_group_sums_and_tie_rule():
    rng = random.Random(5)
    diag, off = matrices.from_complex(matrices.random_psd(rng, trace=2.0))
    other, other_off = matrices.from_complex(matrices.random_psd(rng, trace=0.5))

    def user(group, last, matrix):
        return User(Tag(0, 2, group, True, last), *matrix)

    tied = Batch(0, 0, [user(0, False, (other, other_off)), user(1, False, (diag, off)), user(2, True, (diag, off))], False)
    result = evaluate(tied, Config())
    assert result.sums[1] == result.sums[2] > result.sums[0]
    assert result.best == 1
    best = result.grp[-1]
    assert unpack(best, 63, 1) == 1
    assert unpack(best, 16, 7) == 1
    assert unpack(best, 40, 7) == 3

    higher = Batch(0, 0, [user(0, False, (other, other_off)), user(1, True, (diag, off))], False)
    assert evaluate(higher, Config()).best == 1


# cov ingress

def make_users(group_sizes, layers=1):
    users = []
    for group, size in enumerate(group_sizes):
        for member in range(size):
            last = member == size - 1
            users.append(Tag(0, layers, group, last, last and group == len(group_sizes) - 1))
    return users


def stream(tags):
    diag = [1000, 2000, 3000, 4000]
    off = {key: (10, -10) for key in ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))}
    words = []
    for tag in tags:
        words += [tag.encode(), *data_words(diag, off)]
    return words


def change(tag, **fields):
    values = dict(tag.__dict__)
    values.update(fields)
    return Tag(**values)


def test_good_batches():
    tags = make_users([3, 1, 8]) + make_users([1] * 80)
    result = ingest(stream(tags))
    assert [len(batch.users) for batch in result.batches] == [12, 80]
    assert [batch.sequence for batch in result.batches] == [0, 1]
    assert not any(batch.truncated for batch in result.batches)
    assert result.error_flags == 0
    assert result.word_batch == [0] * 36 + [1] * 240


@pytest.mark.parametrize(
    "name, tags, kept, flag",
    [
        ("too many users", make_users([8] * 10 + [3]), 80, TOO_MANY_USERS),
        ("group too large", make_users([2, 9, 1]), 10, GROUP_TOO_LARGE),
        ("index step", make_users([2, 2])[:2] + [change(tag, group=tag.group + 1) for tag in make_users([2, 2])[2:]], 2, GROUP_INDEX_STEP),
        ("index repeated", make_users([2, 2])[:2] + [change(tag, group=0) for tag in make_users([2, 2])[2:]], 2, GROUP_INDEX_STEP),
        ("last in batch", make_users([4])[:1] + [change(make_users([4])[1], last_in_batch=True)], 1, LAST_WITHOUT_GROUP_END),
        ("layer count 0", make_users([3, 3])[:4] + [change(make_users([3, 3])[4], layers=0)] + make_users([3, 3])[5:], 4, LAYER_COUNT),
        ("layer count 3", make_users([3, 3])[:4] + [change(make_users([3, 3])[4], layers=3)] + make_users([3, 3])[5:], 4, LAYER_COUNT),
    ],
)
def test_tag_violation_truncates_and_discards(name, tags, kept, flag):
    words = stream(tags) + stream(make_users([2]))
    result = ingest(words)
    first, second = result.batches
    assert len(first.users) == kept
    assert first.truncated
    assert result.error_flags == flag
    assert result.error_count == 1
    assert len(second.users) == 2 and not second.truncated
    assert second.sequence == 1
    assert result.word_batch == [0] * (3 * len(tags)) + [1] * 6


def test_open_group_ends_with_its_users():
    tags = make_users([3, 5])
    tags[5] = change(tags[5], layers=3)
    result = run(stream(tags) + stream(make_users([1])), [Config(), Config()])
    counts = [unpack(word, 24, 4) for word in result.batches[0].grp[:-1]]
    assert counts == [3, 2]
    best = result.batches[0].grp[-1]
    assert unpack(best, 62, 1) == 1
    assert unpack(best, 40, 7) == 2


def test_offending_first_user_drops_the_batch():
    bad = make_users([1, 3])
    bad[0] = change(bad[0], group=1)
    words = stream(make_users([2])) + stream(bad) + stream(make_users([1]))
    result = run(words, [Config(), Config(), Config()])
    assert result.ingress.dropped == [1]
    assert [batch.batch.index for batch in result.batches] == [0, 2]
    assert [batch.batch.sequence for batch in result.batches] == [0, 1]
    assert result.ingress.error_flags == GROUP_INDEX_STEP
    assert len(result.eig) == 2 * 3
    assert [unpack(word, 32, 8) for word in result.grp] == [0, 0, 1, 1]


def test_user_with_two_violations_counts_once():
    tags = make_users([2])
    tags[1] = change(tags[1], group=1, layers=0)
    result = ingest(stream(tags))
    assert result.error_flags == GROUP_INDEX_STEP | LAYER_COUNT
    assert result.error_count == 1
    assert len(result.batches) == 1


def test_eig_and_grp_words():
    tags = make_users([2, 1], layers=1)
    result = run(stream(tags), [Config()])
    eig = result.eig
    assert len(eig) == 6
    assert [last for last, _ in eig] == [0, 0, 0, 0, 0, 1]
    tile_result = result.batches[0].tiles[0]
    assert eig[0][1] == mode_word(tile_result.modes[0])
    assert eig[1][1] == mode_word(tile_result.modes[1])
    group_words = result.grp[:-1]
    assert [unpack(word, 16, 7) for word in group_words] == [0, 1]
    assert [unpack(word, 24, 4) for word in group_words] == [2, 1]
    assert all(word >> 62 == 0 for word in group_words)
    assert result.grp[-1] >> 62 == 0b10


# formats

def test_cov_words_round_trip():
    rng = random.Random(6)
    diag = [rng.randint(-32768, 32767) for _ in range(4)]
    off = {key: (rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for key in ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))}
    data0, data1 = data_words(diag, off)
    assert parse_data(data0, data1) == (diag, off)
    assert unpack(data0, 0, 16, True) == diag[0]
    assert unpack(data0, 112, 16, True) == off[(0, 2)][1]
    assert unpack(data1, 48, 16, True) == off[(1, 2)][1]
    tag = Tag(-16, 2, 79, True, True)
    assert Tag.decode(tag.encode()) == tag
    assert tag.encode() == 0x10 | (2 << 5) | (79 << 7) | (1 << 14) | (1 << 15)


def test_tile_packets():
    rng = random.Random(7)
    diag, off = matrices.from_complex(matrices.random_psd(rng))
    header = Header(exponent=-3, two_layers=True, group_entry=17, batch_number=5, result_slot=201, threshold=0x40)
    beats = northbound(header, *data_words(diag, off))
    assert len(beats) == 5
    assert Header.decode(beats[0]) == header
    assert beats[0] >> 38 == 0
    out = tile(beats)
    result = decompose(Matrix.from_input(diag, off), 0x40)
    assert len(out) == 5
    assert unpack(out[0], 0, 18, True) == result.eigenvalues[0]
    assert unpack(out[0], 18, 18, True) == result.eigenvalues[1]
    assert unpack(out[0], 36, 5, True) == -3
    assert unpack(out[0], 41, 1) == 1
    assert unpack(out[0], 42, 5) == 17
    assert unpack(out[0], 47, 3) == 5
    assert unpack(out[0], 50, 8) == 201
    assert unpack(out[0], 58, 3) == result.sweeps
    assert out[0] >> 61 == 0
    assert out[1] | (out[2] << 64) == mode_word(result.modes[0])
    assert out[3] | (out[4] << 64) == mode_word(result.modes[1])


def test_wrap_is_twos_complement():
    assert wrap(1 << 23, CORDIC_WIDTH) == -(1 << 23)
    assert wrap(-(1 << 23) - 1, CORDIC_WIDTH) == (1 << 23) - 1
