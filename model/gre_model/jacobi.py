from dataclasses import dataclass, field

from .cordic import recode, rotate, vector_angle, vector_phase
from .fixed import (
    A_FRAC,
    A_WIDTH,
    CORDIC_FRAC,
    CORDIC_WIDTH,
    GAIN_Q,
    INV_GAIN2_Q,
    INV_GAIN_Q,
    V_FRAC,
    V_WIDTH,
    const_mul,
    round_shift,
    saturate,
    wrap,
)

PAIRS = (((0, 1), (2, 3)), ((0, 2), (1, 3)), ((0, 3), (1, 2)))
OFF_DIAGONAL = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))
MAX_SWEEPS = 6
A_TO_CORDIC = CORDIC_FRAC - A_FRAC
OUT_FRAC = 15


@dataclass
class Matrix:
    """Tile state of one slot: A in Q3.15 and V in Q1.18, as integers."""

    diag: list
    off: dict
    vectors: list = field(default_factory=lambda: [[(1 << V_FRAC if r == c else 0, 0) for c in range(4)] for r in range(4)])

    @classmethod
    def from_input(cls, diag, off):
        return cls(list(diag), {key: tuple(value) for key, value in off.items()})

    def copy(self):
        return Matrix(list(self.diag), dict(self.off), [list(row) for row in self.vectors])


def gain_correct(value):
    return wrap(const_mul(value, INV_GAIN_Q, 0), CORDIC_WIDTH)


def rotate_corrected(x, y, directions):
    x, y = rotate(x, y, directions)
    return gain_correct(x), gain_correct(y)


def entry(state, row, col):
    """Cross-block entry (row, col) in cordic format, conjugated when stored transposed."""
    if row < col:
        re, im = state[(row, col)]
        return re, im
    re, im = state[(col, row)]
    return re, wrap(-im, CORDIC_WIDTH)


def step(matrix, step_index):
    pairs = PAIRS[step_index]
    diag = matrix.diag
    new_diag = list(diag)
    phases = []
    thetas = []

    # angle unit
    for p, q in pairs:
        re, im = matrix.off[(p, q)]
        magnitude, phase = vector_phase(re << A_TO_CORDIC, im << A_TO_CORDIC)
        difference = diag[q] - diag[p]
        scaled_difference = const_mul(abs(difference) << (A_TO_CORDIC - 1), GAIN_Q, 0)
        magnitude2, angle = vector_angle(scaled_difference, magnitude)
        sign = 1 if difference >= 0 else -1
        thetas.append((sign * angle) >> 1)
        phases.append(phase)
        spread = const_mul(magnitude2, INV_GAIN2_Q, A_TO_CORDIC - 1)
        total = diag[p] + diag[q]
        new_diag[p] = saturate(round_shift(total - sign * spread, 1), A_WIDTH)
        new_diag[q] = saturate(round_shift(total + sign * spread, 1), A_WIDTH)

    # phase rotations of the cross block, pair 1 before pair 2
    phased = {}
    for key in OFF_DIAGONAL:
        if key in pairs:
            continue
        re, im = matrix.off[key]
        x, y = re << A_TO_CORDIC, im << A_TO_CORDIC
        for (p, q), phase in zip(pairs, phases):
            if key[1] == q:
                x, y = rotate_corrected(x, y, phase)
            elif key[0] == q:
                x, y = rotate_corrected(x, y, phase.inverse())
        phased[key] = (x, y)

    # phase rotations of the eigenvector columns q
    vectors = [list(row) for row in matrix.vectors]
    for (p, q), phase in zip(pairs, phases):
        for r in range(4):
            vectors[r][q] = rotate_corrected(*vectors[r][q], phase)

    # cross block in one two-sided round
    (p1, q1), (p2, q2) = pairs
    difference_turn = recode(thetas[0] - thetas[1])
    sum_turn = recode(thetas[0] + thetas[1])
    rows = (p1, q1)
    cols = (p2, q2)
    parts = []
    for part in range(2):
        b = [[entry(phased, rows[u], cols[w])[part] for w in range(2)] for u in range(2)]
        p_x = wrap(b[0][0] + b[1][1], CORDIC_WIDTH)
        p_y = wrap(b[1][0] - b[0][1], CORDIC_WIDTH)
        q_x = wrap(b[0][0] - b[1][1], CORDIC_WIDTH)
        q_y = wrap(b[0][1] + b[1][0], CORDIC_WIDTH)
        p_x, p_y = rotate(p_x, p_y, difference_turn)
        q_x, q_y = rotate(q_x, q_y, sum_turn)
        out = [
            [p_x + q_x, q_y - p_y],
            [p_y + q_y, p_x - q_x],
        ]
        parts.append([[const_mul(v, INV_GAIN_Q, A_TO_CORDIC + 1) for v in row] for row in out])

    new_off = {}
    for u in range(2):
        for w in range(2):
            row, col = rows[u], cols[w]
            re, im = parts[0][u][w], parts[1][u][w]
            if row < col:
                new_off[(row, col)] = (saturate(re, A_WIDTH), saturate(im, A_WIDTH))
            else:
                new_off[(col, row)] = (saturate(re, A_WIDTH), saturate(-im, A_WIDTH))
    for key in pairs:
        new_off[key] = (0, 0)

    # eigenvector rotations by each pair's angle
    for (p, q), theta in zip(pairs, thetas):
        turn = recode(theta)
        for r in range(4):
            x_re, y_re = rotate(vectors[r][p][0], vectors[r][q][0], turn)
            x_im, y_im = rotate(vectors[r][p][1], vectors[r][q][1], turn)
            vectors[r][p] = (
                saturate(const_mul(x_re, INV_GAIN_Q, 0), V_WIDTH),
                saturate(const_mul(x_im, INV_GAIN_Q, 0), V_WIDTH),
            )
            vectors[r][q] = (
                saturate(const_mul(y_re, INV_GAIN_Q, 0), V_WIDTH),
                saturate(const_mul(y_im, INV_GAIN_Q, 0), V_WIDTH),
            )

    return Matrix(new_diag, new_off, vectors)


def converged(matrix, threshold):
    return all(abs(re) + abs(im) < threshold for re, im in matrix.off.values())


@dataclass
class TileResult:
    eigenvalues: list
    order: list
    modes: list
    sweeps: int
    matrix: Matrix


def decompose(matrix, threshold):
    """Sweeps until every off-diagonal is below threshold, or six sweeps."""
    sweeps = 0
    while True:
        for index in range(3):
            matrix = step(matrix, index)
        sweeps += 1
        if sweeps == MAX_SWEEPS or converged(matrix, threshold):
            break
    order = sorted(range(4), key=lambda i: (-matrix.diag[i], i))
    modes = []
    for column in order[:2]:
        modes.append([
            (
                saturate(round_shift(matrix.vectors[r][column][0], V_FRAC - OUT_FRAC), 16),
                saturate(round_shift(matrix.vectors[r][column][1], V_FRAC - OUT_FRAC), 16),
            )
            for r in range(4)
        ])
    eigenvalues = [matrix.diag[i] for i in order[:2]]
    return TileResult(eigenvalues, order, modes, sweeps, matrix)
