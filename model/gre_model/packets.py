from dataclasses import dataclass

from .jacobi import Matrix, decompose

ENTRY_WIDTH = 16
LAMBDA_WIDTH = 18

# halfword order of DATA0 then DATA1
DIAGONAL_SLOTS = (0, 1, 2, 3)
OFF_DIAGONAL_SLOTS = {
    (0, 1): (4, 5),
    (0, 2): (6, 7),
    (0, 3): (8, 9),
    (1, 2): (10, 11),
    (1, 3): (12, 13),
    (2, 3): (14, 15),
}


def pack(value, low, width):
    return (value & ((1 << width) - 1)) << low


def unpack(word, low, width, signed=False):
    value = (word >> low) & ((1 << width) - 1)
    if signed and value >> (width - 1):
        value -= 1 << width
    return value


def split(word, beats, width=64):
    return [unpack(word, width * b, width) for b in range(beats)]


def join(parts, width=64):
    word = 0
    for index, part in enumerate(parts):
        word |= pack(part, width * index, width)
    return word


# covariance words

@dataclass(frozen=True)
class Tag:
    exponent: int
    layers: int
    group: int
    last_in_group: bool
    last_in_batch: bool

    def encode(self):
        return (
            pack(self.exponent, 0, 5)
            | pack(self.layers, 5, 2)
            | pack(self.group, 7, 7)
            | pack(int(self.last_in_group), 14, 1)
            | pack(int(self.last_in_batch), 15, 1)
        )

    @classmethod
    def decode(cls, word):
        return cls(
            exponent=unpack(word, 0, 5, signed=True),
            layers=unpack(word, 5, 2),
            group=unpack(word, 7, 7),
            last_in_group=bool(unpack(word, 14, 1)),
            last_in_batch=bool(unpack(word, 15, 1)),
        )


def data_words(diag, off):
    halves = [0] * 16
    for index, slot in enumerate(DIAGONAL_SLOTS):
        halves[slot] = diag[index]
    for key, (re_slot, im_slot) in OFF_DIAGONAL_SLOTS.items():
        halves[re_slot], halves[im_slot] = off[key]
    word = join(halves, ENTRY_WIDTH)
    return word & ((1 << 128) - 1), word >> 128


def parse_data(data0, data1):
    word = data0 | (data1 << 128)
    halves = [unpack(word, ENTRY_WIDTH * i, ENTRY_WIDTH, signed=True) for i in range(16)]
    diag = [halves[slot] for slot in DIAGONAL_SLOTS]
    off = {key: (halves[re_slot], halves[im_slot]) for key, (re_slot, im_slot) in OFF_DIAGONAL_SLOTS.items()}
    return diag, off


def mode_word(mode):
    """One eigenvector as an eig word: re and im of rows 0 to 3, low first."""
    halves = []
    for re, im in mode:
        halves += [re, im]
    return join(halves, ENTRY_WIDTH)


# tile column chain

@dataclass(frozen=True)
class Header:
    exponent: int
    two_layers: bool
    group_entry: int
    batch_number: int
    result_slot: int
    threshold: int

    def encode(self):
        return (
            pack(self.exponent, 0, 5)
            | pack(int(self.two_layers), 5, 1)
            | pack(self.group_entry, 6, 5)
            | pack(self.batch_number, 11, 3)
            | pack(self.result_slot, 14, 8)
            | pack(self.threshold, 22, 16)
        )

    @classmethod
    def decode(cls, beat):
        return cls(
            exponent=unpack(beat, 0, 5, signed=True),
            two_layers=bool(unpack(beat, 5, 1)),
            group_entry=unpack(beat, 6, 5),
            batch_number=unpack(beat, 11, 3),
            result_slot=unpack(beat, 14, 8),
            threshold=unpack(beat, 22, 16),
        )


def northbound(header, data0, data1):
    return [header.encode()] + split(data0, 2) + split(data1, 2)


def southbound(header, result):
    lambda0, lambda1 = result.eigenvalues
    first = (
        pack(lambda0, 0, LAMBDA_WIDTH)
        | pack(lambda1, 18, LAMBDA_WIDTH)
        | pack(header.exponent, 36, 5)
        | pack(int(header.two_layers), 41, 1)
        | pack(header.group_entry, 42, 5)
        | pack(header.batch_number, 47, 3)
        | pack(header.result_slot, 50, 8)
        | pack(result.sweeps, 58, 3)
    )
    beats = [first]
    for mode in result.modes:
        beats += split(mode_word(mode), 2)
    return beats


def tile(beats):
    """Expected southbound packet of the tile for one northbound packet."""
    header = Header.decode(beats[0])
    diag, off = parse_data(join(beats[1:3]), join(beats[3:5]))
    result = decompose(Matrix.from_input(diag, off), header.threshold)
    return southbound(header, result)
