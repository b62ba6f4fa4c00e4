# Word layouts and $readmemh files
from dataclasses import dataclass

import numpy as np

from fixed import to_signed, to_unsigned

GROUPS = 72
CHAINS = 32
LAYERS = 4
PARTITIONS = 4
CHAINS_PER_PARTITION = 8
SUBCARRIERS_PER_GROUP = 48
WEIGHT_LINES = PARTITIONS * GROUPS * CHAINS_PER_PARTITION
GRAM_LINES = 2 * GROUPS
WORD_DIGITS = 32

# partitions by lane number, and which upper partition feeds each lower one
NW, SW, NE, SE = 0, 1, 2, 3
UPPER_OF = {SW: NW, SE: NE}

# stored Gram entries of one group: row 2g fields, then row 2g+1 fields, as (k, l, part)
GRAM_FIELDS = (
    ((0, 0, "re"), (1, 1, "re"), (2, 2, "re"), (3, 3, "re"),
     (0, 1, "re"), (0, 1, "im"), (0, 2, "re"), (0, 2, "im")),
    ((0, 3, "re"), (0, 3, "im"), (1, 2, "re"), (1, 2, "im"),
     (1, 3, "re"), (1, 3, "im"), (2, 3, "re"), (2, 3, "im")),
)


@dataclass
class WeightSet:
    """Stored weights v(n, l) of one copy, Re and Im as integers (Q1.15), shape (group, chain, layer)."""
    re: np.ndarray
    im: np.ndarray

    @classmethod
    def zeros(cls):
        shape = (GROUPS, CHAINS, LAYERS)
        return cls(np.zeros(shape, np.int64), np.zeros(shape, np.int64))

    def copy(self):
        return WeightSet(self.re.copy(), self.im.copy())

    def __eq__(self, other):
        return np.array_equal(self.re, other.re) and np.array_equal(self.im, other.im)


@dataclass
class GramSet:
    """Stored Gs = conj(G) of every group as full Hermitian matrices (Q7.9), shape (group, k, l)."""
    re: np.ndarray
    im: np.ndarray

    @classmethod
    def zeros(cls):
        shape = (GROUPS, LAYERS, LAYERS)
        return cls(np.zeros(shape, np.int64), np.zeros(shape, np.int64))

    def copy(self):
        return GramSet(self.re.copy(), self.im.copy())

    def __eq__(self, other):
        return np.array_equal(self.re, other.re) and np.array_equal(self.im, other.im)


# weight word

def weight_word(re, im):
    word = 0
    for layer in range(LAYERS):
        word |= to_unsigned(re[layer], 16) << (32 * layer)
        word |= to_unsigned(im[layer], 16) << (32 * layer + 16)
    return word


def weight_fields(word):
    re = [to_signed(word >> (32 * layer), 16) for layer in range(LAYERS)]
    im = [to_signed(word >> (32 * layer + 16), 16) for layer in range(LAYERS)]
    return re, im


def weight_line(partition, group, chain):
    return partition * GROUPS * CHAINS_PER_PARTITION + group * CHAINS_PER_PARTITION + chain


def weight_address(partition, group, chain):
    """ld_addr of a weight beat."""
    return (partition << 10) | (group << 3) | chain


def gram_address(row):
    """ld_addr of a Gram beat."""
    return (1 << 12) | row


def weight_set_words(weights):
    words = [0] * WEIGHT_LINES
    for partition in range(PARTITIONS):
        for group in range(GROUPS):
            for chain in range(CHAINS_PER_PARTITION):
                n = CHAINS_PER_PARTITION * partition + chain
                line = weight_line(partition, group, chain)
                words[line] = weight_word(weights.re[group, n], weights.im[group, n])
    return words


def weight_set_from_words(words):
    weights = WeightSet.zeros()
    for partition in range(PARTITIONS):
        for group in range(GROUPS):
            for chain in range(CHAINS_PER_PARTITION):
                n = CHAINS_PER_PARTITION * partition + chain
                re, im = weight_fields(words[weight_line(partition, group, chain)])
                weights.re[group, n] = re
                weights.im[group, n] = im
    return weights


# Gram rows

def gram_rows(gram, group):
    rows = []
    for fields in GRAM_FIELDS:
        word = 0
        for position, (k, l, part) in enumerate(fields):
            value = gram.re[group, k, l] if part == "re" else gram.im[group, k, l]
            word |= to_unsigned(value, 16) << (16 * position)
        rows.append(word)
    return rows


def set_gram_row(gram, row, word):
    group = row // 2
    for position, (k, l, part) in enumerate(GRAM_FIELDS[row % 2]):
        value = to_signed(word >> (16 * position), 16)
        if part == "re":
            gram.re[group, k, l] = value
            gram.re[group, l, k] = value
        else:
            gram.im[group, k, l] = value
            gram.im[group, l, k] = -value


def gram_set_words(gram):
    words = []
    for group in range(GROUPS):
        words.extend(gram_rows(gram, group))
    return words


def gram_set_from_words(words):
    gram = GramSet.zeros()
    for row, word in enumerate(words):
        set_gram_row(gram, row, word)
    return gram


# sample, partial-sum and output words

def sample_word(i, q):
    return (to_unsigned(q, 12) << 12) | to_unsigned(i, 12)


def sample_fields(word):
    return to_signed(word, 12), to_signed(word >> 12, 12)


def partial_sum_word(re, im):
    word = 0
    for layer in range(LAYERS):
        word |= to_unsigned(re[layer], 24) << (48 * layer)
        word |= to_unsigned(im[layer], 24) << (48 * layer + 24)
    return word


def output_word(re, im):
    word = 0
    for layer in range(LAYERS):
        word |= to_unsigned(re[layer], 16) << (32 * layer)
        word |= to_unsigned(im[layer], 16) << (32 * layer + 16)
    return word


# hex files

def write_hex(path, words, digits, comment):
    with open(path, "w") as handle:
        handle.write(f"// {comment}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words
