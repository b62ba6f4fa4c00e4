# Combining, partial sums and final adder
import numpy as np

from fixed import round_shift, saturate
from words import (CHAINS_PER_PARTITION, LAYERS, NE, NW, SE, SUBCARRIERS_PER_GROUP, SW,
                   output_word)

PARTIAL_SUM_BITS = 24
OUTPUT_BITS = 16
PARTIAL_SUM_SHIFT = 8
OUTPUT_SHIFT = 7
BLOCK_CLOCKS = 32


def partition_chains(partition):
    first = CHAINS_PER_PARTITION * partition
    return slice(first, first + CHAINS_PER_PARTITION)


def subcarrier_groups(count):
    return np.arange(count) // SUBCARRIERS_PER_GROUP


def partition_accumulate(weights, partition, sample_i, sample_q):
    """Exact sums over the partition's 8 chains for each subcarrier of a symbol (scale 2^-26).
    sample_i, sample_q: (subcarrier, 32 chains). Returns re, im of shape (subcarrier, layer)."""
    chains = partition_chains(partition)
    groups = subcarrier_groups(sample_i.shape[0])
    weight_re = weights.re[groups, chains, :]
    weight_im = weights.im[groups, chains, :]
    x_re = sample_i[:, chains, None].astype(np.int64)
    x_im = sample_q[:, chains, None].astype(np.int64)
    acc_re = (weight_re * x_re - weight_im * x_im).sum(axis=1)
    acc_im = (weight_re * x_im + weight_im * x_re).sum(axis=1)
    return acc_re, acc_im


def partial_sum(acc, ps_in):
    """ps_out = sat(sat(round(acc, 8), 24) + ps_in, 24) per component."""
    own = saturate(round_shift(acc, PARTIAL_SUM_SHIFT), PARTIAL_SUM_BITS)
    return saturate(own + ps_in, PARTIAL_SUM_BITS)


def final_adder(sw_ps_out, se_ps_out):
    """out = sat(round(sw + se, 7), 16) per component."""
    return saturate(round_shift(sw_ps_out + se_ps_out, OUTPUT_SHIFT), OUTPUT_BITS)


def partial_sums(weights, sample_i, sample_q):
    """ps_out of every partition for one symbol, as {partition: (re, im)}."""
    sums = {}
    zero = np.zeros((sample_i.shape[0], LAYERS), np.int64)
    for partition in (NW, NE, SW, SE):
        acc_re, acc_im = partition_accumulate(weights, partition, sample_i, sample_q)
        if partition in (SW, SE):
            upper_re, upper_im = sums[NW if partition == SW else NE]
        else:
            upper_re, upper_im = zero, zero
        sums[partition] = (partial_sum(acc_re, upper_re), partial_sum(acc_im, upper_im))
    return sums


def combine_symbol(weights, sample_i, sample_q):
    """Output components (re, im) of shape (subcarrier, layer) for one symbol."""
    sums = partial_sums(weights, sample_i, sample_q)
    out_re = final_adder(sums[SW][0], sums[SE][0])
    out_im = final_adder(sums[SW][1], sums[SE][1])
    return out_re, out_im


def output_words(out_re, out_im):
    return [output_word(out_re[k], out_im[k]) for k in range(out_re.shape[0])]


# block order

def block_schedule(cmac_count):
    """(clock, cmac, chain, layer) of every product of one block: at clock t = 4n + l
    CMAC k multiplies x(subcarrier k, chain n) by v(n, l)."""
    schedule = []
    for clock in range(BLOCK_CLOCKS):
        chain, layer = divmod(clock, LAYERS)
        for cmac in range(cmac_count):
            schedule.append((clock, cmac, chain, layer))
    return schedule


def block_accumulate(weights, partition, group, block_i, block_q, cmac_count):
    """One block of cmac_count subcarriers in schedule order. block_i, block_q: (cmac, 8 chains).
    Returns accumulators re, im of shape (cmac, layer)."""
    acc_re = np.zeros((cmac_count, LAYERS), np.int64)
    acc_im = np.zeros((cmac_count, LAYERS), np.int64)
    for _, cmac, chain, layer in block_schedule(cmac_count):
        n = CHAINS_PER_PARTITION * partition + chain
        weight_re = int(weights.re[group, n, layer])
        weight_im = int(weights.im[group, n, layer])
        x_re = int(block_i[cmac, chain])
        x_im = int(block_q[cmac, chain])
        acc_re[cmac, layer] += weight_re * x_re - weight_im * x_im
        acc_im[cmac, layer] += weight_re * x_im + weight_im * x_re
    return acc_re, acc_im


def blocks(subcarrier_count, cmac_count):
    """First subcarrier and group of every block of a symbol."""
    if SUBCARRIERS_PER_GROUP % cmac_count:
        raise ValueError("a block would cross a group")
    if subcarrier_count % cmac_count:
        raise ValueError("the symbol is not a whole number of blocks")
    return [(first, first // SUBCARRIERS_PER_GROUP) for first in range(0, subcarrier_count, cmac_count)]


def combine_symbol_blocks(weights, sample_i, sample_q, cmac_count):
    """The same outputs as combine_symbol, computed block by block in the hardware's order."""
    count = sample_i.shape[0]
    out_re = np.zeros((count, LAYERS), np.int64)
    out_im = np.zeros((count, LAYERS), np.int64)
    for first, group in blocks(count, cmac_count):
        block = slice(first, first + cmac_count)
        sums = {}
        for partition in (NW, NE, SW, SE):
            chains = partition_chains(partition)
            acc_re, acc_im = block_accumulate(weights, partition, group, sample_i[block, chains],
                                              sample_q[block, chains], cmac_count)
            upper = sums.get(NW if partition == SW else NE) if partition in (SW, SE) else None
            upper_re, upper_im = upper if upper else (0, 0)
            sums[partition] = (partial_sum(acc_re, upper_re), partial_sum(acc_im, upper_im))
        out_re[block] = final_adder(sums[SW][0], sums[SE][0])
        out_im[block] = final_adder(sums[SW][1], sums[SE][1])
    return out_re, out_im
