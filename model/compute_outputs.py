#!/usr/bin/env python3
# Output words of a weight set for a stream of lane samples
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from combine import combine_symbol, output_words  # noqa: E402
from words import CHAINS_PER_PARTITION, PARTITIONS, read_hex, sample_fields, weight_set_from_words  # noqa: E402


def lanes_to_samples(lanes):
    """Four lanes of sample words (subcarrier-major, chain-minor) to I and Q arrays (subcarrier, chain)."""
    count = len(lanes[0]) // CHAINS_PER_PARTITION
    if any(len(lane) != count * CHAINS_PER_PARTITION for lane in lanes):
        raise ValueError("lanes differ in length or hold a partial subcarrier")
    sample_i = np.zeros((count, PARTITIONS * CHAINS_PER_PARTITION), np.int64)
    sample_q = np.zeros_like(sample_i)
    for lane, words in enumerate(lanes):
        for index, word in enumerate(words):
            subcarrier, chain = divmod(index, CHAINS_PER_PARTITION)
            i, q = sample_fields(word)
            sample_i[subcarrier, CHAINS_PER_PARTITION * lane + chain] = i
            sample_q[subcarrier, CHAINS_PER_PARTITION * lane + chain] = q
    return sample_i, sample_q


def compute_outputs(weights, lanes, symbol_lengths=None):
    """Output words with their tlast for lane streams of one or more symbols.
    symbol_lengths: subcarriers of each symbol in order (default: one symbol)."""
    sample_i, sample_q = lanes_to_samples(lanes)
    if symbol_lengths is None:
        symbol_lengths = [sample_i.shape[0]]
    if sum(symbol_lengths) != sample_i.shape[0]:
        raise ValueError("symbol lengths do not add up to the stream")
    words = []
    first = 0
    for length in symbol_lengths:
        symbol = slice(first, first + length)
        out = output_words(*combine_symbol(weights, sample_i[symbol], sample_q[symbol]))
        words.extend((word, index == length - 1) for index, word in enumerate(out))
        first += length
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("weights", help="weight set, 2304 lines")
    parser.add_argument("lanes", nargs=4, help="lane 0..3 sample files, one 24-bit word a line")
    parser.add_argument("--symbols", type=int, nargs="*", help="subcarriers of each symbol")
    arguments = parser.parse_args()
    weights = weight_set_from_words(read_hex(arguments.weights))
    lanes = [read_hex(path) for path in arguments.lanes]
    for word, last in compute_outputs(weights, lanes, arguments.symbols):
        print(f"{word:032x}{' last' if last else ''}")


if __name__ == "__main__":
    main()
