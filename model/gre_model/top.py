from dataclasses import dataclass, field

from .jacobi import Matrix, decompose
from .packets import Tag, mode_word, pack, parse_data
from .rate import user_rate

MAX_USERS = 80
MAX_GROUP = 8
WORDS_PER_USER = 3
SEQUENCE_MODULO = 256
ERROR_COUNT_MAX = 0xFFFF

# ERROR_FLAGS bits
TOO_MANY_USERS = 1 << 0
GROUP_TOO_LARGE = 1 << 1
GROUP_INDEX_STEP = 1 << 2
LAST_WITHOUT_GROUP_END = 1 << 3
LAYER_COUNT = 1 << 4


@dataclass(frozen=True)
class Config:
    threshold: int = 0
    layer_power0: int = 0x1000
    layer_power1: int = 0x1000
    inv_noise: int = 0x0100

    def encode(self):
        return (self.threshold << 48) | (self.layer_power0 << 32) | (self.layer_power1 << 16) | self.inv_noise


@dataclass
class User:
    tag: Tag
    diag: list
    off: dict


@dataclass
class Batch:
    index: int
    sequence: int
    users: list
    truncated: bool


@dataclass
class Ingress:
    batches: list = field(default_factory=list)
    word_batch: list = field(default_factory=list)
    dropped: list = field(default_factory=list)
    error_flags: int = 0
    error_count: int = 0


def violations(tag, users):
    """ERROR_FLAGS bits that the next user's TAG word raises against the open batch."""
    found = 0
    if len(users) == MAX_USERS:
        found |= TOO_MANY_USERS
    expected = 0
    if users:
        previous = users[-1].tag
        if previous.last_in_group:
            expected = previous.group + 1
        else:
            expected = previous.group
            size = sum(1 for user in users if user.tag.group == previous.group)
            if size == MAX_GROUP:
                found |= GROUP_TOO_LARGE
    if tag.group != expected:
        found |= GROUP_INDEX_STEP
    if tag.last_in_batch and not tag.last_in_group:
        found |= LAST_WITHOUT_GROUP_END
    if tag.layers not in (1, 2):
        found |= LAYER_COUNT
    return found


def ingest(words):
    """Split the cov stream into batches by the tag rules, with the discard rule for bad batches."""
    if len(words) % WORDS_PER_USER:
        raise ValueError("cov stream is not a whole number of users")
    result = Ingress()
    stream_index = 0
    sequence = 0
    users = []
    discarding = False

    for start in range(0, len(words), WORDS_PER_USER):
        tag = Tag.decode(words[start])
        result.word_batch += [stream_index] * WORDS_PER_USER

        # tail of a closed batch
        if discarding:
            if tag.last_in_batch:
                discarding = False
                stream_index += 1
            continue

        # tag check
        found = violations(tag, users)
        if found:
            result.error_flags |= found
            result.error_count = min(result.error_count + 1, ERROR_COUNT_MAX)
            if users:
                result.batches.append(Batch(stream_index, sequence, users, truncated=True))
                sequence = (sequence + 1) % SEQUENCE_MODULO
            else:
                result.dropped.append(stream_index)
            users = []
            if tag.last_in_batch:
                stream_index += 1
            else:
                discarding = True
            continue

        diag, off = parse_data(words[start + 1], words[start + 2])
        users.append(User(tag, diag, off))
        if tag.last_in_batch:
            result.batches.append(Batch(stream_index, sequence, users, truncated=False))
            sequence = (sequence + 1) % SEQUENCE_MODULO
            users = []
            stream_index += 1

    return result


def group_word(total, group, users, sequence):
    return pack(total, 0, 16) | pack(group, 16, 7) | pack(users, 24, 4) | pack(sequence, 32, 8)


def best_word(total, group, sequence, groups, truncated):
    return (
        pack(total, 0, 16)
        | pack(group, 16, 7)
        | pack(sequence, 32, 8)
        | pack(groups, 40, 7)
        | pack(int(truncated), 62, 1)
        | pack(1, 63, 1)
    )


@dataclass
class BatchResult:
    batch: Batch
    eig: list
    sums: dict
    counts: dict
    best: int
    grp: list
    tiles: list


def evaluate(batch, config):
    """eig words ({eig_last, data}) and grp words of one batch under its configuration."""
    eig = []
    tiles = []
    sums = {}
    counts = {}
    for user in batch.users:
        result = decompose(Matrix.from_input(user.diag, user.off), config.threshold)
        tiles.append(result)
        eig += [[0, mode_word(mode)] for mode in result.modes]
        group = user.tag.group
        sums[group] = sums.get(group, 0) + user_rate(result.eigenvalues, user.tag.exponent, user.tag.layers, config)
        counts[group] = counts.get(group, 0) + 1
    eig[-1][0] = 1

    # ties go to the lower group index
    best = min(sums, key=lambda group: (-sums[group], group))
    grp = [group_word(sums[group], group, counts[group], batch.sequence) for group in sorted(sums)]
    grp.append(best_word(sums[best], best, batch.sequence, len(sums), batch.truncated))
    return BatchResult(batch, [tuple(word) for word in eig], sums, counts, best, grp, tiles)


@dataclass
class TopResult:
    ingress: Ingress
    batches: list

    @property
    def eig(self):
        return [word for result in self.batches for word in result.eig]

    @property
    def grp(self):
        return [word for result in self.batches for word in result.grp]


def run(words, configs):
    """Expected eig and grp streams for a cov stream; configs[n] is the active set of stream batch n."""
    ingress = ingest(words)
    results = [evaluate(batch, configs[batch.index]) for batch in ingress.batches]
    return TopResult(ingress, results)
