import cmath

from .jacobi import OFF_DIAGONAL

ENTRY_MAX = 32767
ENTRY_MIN = -32768
ONE = 1 << 15


def quantize(value):
    return max(ENTRY_MIN, min(ENTRY_MAX, round(value * ONE)))


def from_complex(matrix):
    """Q1.15 port form (diag, off) of a Hermitian matrix given as complex rows."""
    diag = [quantize(matrix[i][i].real) for i in range(4)]
    off = {(i, j): (quantize(matrix[i][j].real), quantize(matrix[i][j].imag)) for i, j in OFF_DIAGONAL}
    return diag, off


def to_complex(diag, off, scale=1.0):
    matrix = [[0j] * 4 for _ in range(4)]
    for i in range(4):
        matrix[i][i] = complex(diag[i]) * scale
    for (i, j), (re, im) in off.items():
        matrix[i][j] = complex(re, im) * scale
        matrix[j][i] = complex(re, -im) * scale
    return matrix


def gram(columns):
    """G G^H for G given as a list of column vectors."""
    return [[sum(column[i] * column[j].conjugate() for column in columns) for j in range(4)] for i in range(4)]


def scaled(matrix, trace):
    """Scale to the given trace, but keep every diagonal entry below 1.0."""
    current = sum(matrix[i][i].real for i in range(4))
    largest = max(matrix[i][i].real for i in range(4))
    if current == 0:
        return matrix
    factor = min(trace / current, 0.9999 / largest)
    return [[value * factor for value in row] for row in matrix]


def random_psd(rng, rank=4, trace=None):
    columns = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(4)] for _ in range(rank)]
    if trace is None:
        trace = rng.uniform(0.05, 3.9)
    return scaled(gram(columns), trace)


def rank_one(vector, trace):
    return scaled(gram([vector]), trace)


def diagonal(values):
    return [[complex(values[i]) if i == j else 0j for j in range(4)] for i in range(4)]


def rephase(matrix, phases):
    """D A D^H with D = diag(exp(j phase)), which keeps A Hermitian and its eigenvalues."""
    turn = [cmath.exp(1j * phase) for phase in phases]
    return [[turn[i] * matrix[i][j] * turn[j].conjugate() for j in range(4)] for i in range(4)]


def permute(matrix, order):
    return [[matrix[order[i]][order[j]] for j in range(4)] for i in range(4)]


def sort_diagonal(matrix):
    """Symmetric permutation that puts the diagonal in descending order."""
    order = sorted(range(4), key=lambda i: -matrix[i][i].real)
    return permute(matrix, order)


def phase_of(matrix, i, j):
    return cmath.phase(matrix[i][j])


def set_phases(matrix, targets):
    """Rephase so that a01, a23 and a02 take the given phases (radians)."""
    first, second, third = targets
    current01 = phase_of(matrix, 0, 1)
    current23 = phase_of(matrix, 2, 3)
    current02 = phase_of(matrix, 0, 2)
    # phase of a_ij moves by phases[i] - phases[j]
    phase0 = 0.0
    phase1 = phase0 - (first - current01)
    phase2 = phase0 - (third - current02)
    phase3 = phase2 - (second - current23)
    return rephase(matrix, [phase0, phase1, phase2, phase3])
