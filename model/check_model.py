#!/usr/bin/env python3
# Self-checks of the reference model
import os
import sys
import traceback
from dataclasses import replace

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import plain  # noqa: E402
from combine import block_schedule, combine_symbol_blocks, final_adder, output_words, partial_sum  # noqa: E402
from compute_outputs import compute_outputs  # noqa: E402
from control import (KIND_ABORTED, KIND_DEAD, KIND_REQUEUED, KIND_SATURATED, ProtocolError,  # noqa: E402
                     Transactions)
from detectors import Detectors  # noqa: E402
from downdate import downdate, front_end, partition_update  # noqa: E402
from fixed import round_shift, saturate  # noqa: E402
from host import (GRAM_SCALE, WEIGHT_SCALE, host_set, random_channel, stored_gram,  # noqa: E402
                  stored_weights, strong_chain_channel, weights_float, gram_float)
from words import (CHAINS, GROUPS, WeightSet, gram_address, gram_set_from_words,  # noqa: E402
                   gram_set_words, sample_word, weight_address, weight_set_from_words, weight_set_words)

# Tolerance against floating-point MMSE, in weight LSB (2^-15). The stored Gram is rounded to
# 2^-10 and the stored weights to 2^-16 per component. Through a = Gs v_f this moves alpha by up to
# about |v_f| 2^-10, and the correction c b = c v_f / alpha by c v_f 2^-10 / alpha^2. At the strong
# chain case (c = 0.075, v_f = 0.75, alpha = 1/4) that is 0.9 x 2^-10 = 29 LSB, and c's own error
# times b adds about 9 LSB. Random channels (alpha near 0.7) stay within a few LSB.
TOLERANCE_LSB = 40
GRAM_TOLERANCE_LSB = 4
NOISE_LEVELS = (0.05, 0.5, 2.0)


class CheckFailed(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailed(message)


# error figures

def weight_error_lsb(weights, reference):
    """Worst component error of stored weights against float W (reference is W, not conj(W))."""
    difference = weights_float(weights) - np.conj(reference)
    return max(np.abs(difference.real).max(), np.abs(difference.imag).max()) * WEIGHT_SCALE


def gram_error_lsb(gram, reference):
    difference = gram_float(gram) - np.conj(reference)
    return max(np.abs(difference.real).max(), np.abs(difference.imag).max()) * GRAM_SCALE


def downdate_errors(channel, noise, chains):
    """Downdate the stored set chain after chain and compare with MMSE recomputed without them."""
    weights, grams = host_set(channel, noise)
    stored, gram = stored_weights(weights), stored_gram(grams)
    for chain in chains:
        stored, gram, _ = downdate(stored, gram, chain)
    reference_weights, reference_grams = host_set(channel, noise, chains)
    return weight_error_lsb(stored, reference_weights), gram_error_lsb(gram, reference_grams)


# checks

def check_primitives():
    cases = [((-128, 8), 0), ((-129, 8), -1), ((127, 8), 0), ((128, 8), 1), ((-384, 8), -1),
             ((5, 0), 5), ((-64, 7), 0), ((-65, 7), -1)]
    for (value, shift), expected in cases:
        expect(round_shift(value, shift) == expected, f"round({value}, {shift}) != {expected}")
    expect(saturate(1 << 23, 24) == (1 << 23) - 1, "sat high")
    expect(saturate(-(1 << 23) - 1, 24) == -(1 << 23), "sat low")
    rng = np.random.default_rng(7)
    weights = WeightSet(rng.integers(-32768, 32768, (GROUPS, CHAINS, 4)),
                        rng.integers(-32768, 32768, (GROUPS, CHAINS, 4)))
    expect(weight_set_from_words(weight_set_words(weights)) == weights, "weight words round trip")
    gram = stored_gram(host_set(random_channel(rng), 0.5)[1])
    expect(gram_set_from_words(gram_set_words(gram)) == gram, "Gram rows round trip")
    return "rounding, saturation and word layouts"


def check_downdate_random(tolerance=TOLERANCE_LSB):
    worst, worst_gram, channels = 0.0, 0.0, 0
    for index, noise in enumerate(NOISE_LEVELS):
        rng = np.random.default_rng(100 + index)
        for chain in (0, 13, 31):
            error, gram_error = downdate_errors(random_channel(rng), noise, [chain])
            expect(error <= tolerance, f"noise {noise} chain {chain}: {error:.2f} LSB over {tolerance}")
            expect(gram_error <= GRAM_TOLERANCE_LSB, f"noise {noise} chain {chain}: Gram {gram_error:.2f} LSB")
            worst, worst_gram = max(worst, error), max(worst_gram, gram_error)
            channels += GROUPS
    return (f"{channels} random 32x4 channels at sigma^2 {NOISE_LEVELS}: worst weight error "
            f"{worst:.2f} LSB (tolerance {tolerance}), worst Gram error {worst_gram:.2f} LSB of 2^-9")


def check_two_faults(tolerance=TOLERANCE_LSB, pairs=((5, 21), (3, 4), (30, 8))):
    worst, worst_gram = 0.0, 0.0
    for index, chains in enumerate(pairs):
        rng = np.random.default_rng(200 + index)
        error, gram_error = downdate_errors(random_channel(rng), NOISE_LEVELS[index % 3], chains)
        expect(error <= tolerance, f"chains {chains}: {error:.2f} LSB over {tolerance}")
        expect(gram_error <= GRAM_TOLERANCE_LSB, f"chains {chains}: Gram {gram_error:.2f} LSB")
        worst, worst_gram = max(worst, error), max(worst_gram, gram_error)
    return (f"sequential pairs {list(pairs)} against MMSE without both: worst {worst:.2f} LSB, "
            f"Gram {worst_gram:.2f} LSB")


def strong_chain_group():
    """The second review's case: one layer with h = 1 on chain 0 and 0.1 on the 31 others,
    sigma^2 = 0.023, made real, the other layers small and orthogonal to it."""
    channel = strong_chain_channel(np.random.default_rng(4), 0)[:1].copy()
    channel[0, :, 0] *= np.conj(channel[0, 1, 0]) / abs(channel[0, 1, 0])
    return channel


def saturated_update(v_re, v_im, front, fraction_bits):
    """The update as it would be with b sent in 16 bits with no exponent (b = 1/alpha saturated)."""
    b_true = (front.b_re + 1j * front.b_im) * 2.0 ** (front.exponent - 14)
    scale = 1 << fraction_bits
    b_re = saturate(np.floor(b_true.real * scale + 0.5).astype(np.int64), 16)
    b_im = saturate(np.floor(b_true.imag * scale + 0.5).astype(np.int64), 16)
    return partition_update(v_re, v_im, replace(front, b_re=b_re, b_im=b_im, exponent=14 - fraction_bits))


def check_strong_chain(tolerance=TOLERANCE_LSB, noise=0.023):
    channel = strong_chain_group()
    weights, grams = host_set(channel, noise)
    stored, gram = stored_weights(weights), stored_gram(grams)
    v_re, v_im = stored.re[0], stored.im[0]
    front = front_end(gram.re[0], gram.im[0], v_re[0], v_im[0])
    new_re, new_im = partition_update(v_re, v_im, front)
    reference = np.conj(host_set(channel, noise, [0])[0][0])
    survivor = new_re[1:, 0] / WEIGHT_SCALE
    error = np.abs(new_re[1:, 0] - reference[1:, 0].real * WEIGHT_SCALE).max()
    expect(front.exponent > 0, f"dd_exp {front.exponent} for alpha {front.alpha / 2**27:.4f}")
    expect(error <= tolerance, f"survivor error {error:.1f} LSB")
    expect(abs(survivor.mean() - 0.3) < 0.002, f"survivors at {survivor.mean():.4f}")
    q115_re, _ = saturated_update(v_re, v_im, front, 15)
    q214_re, _ = saturated_update(v_re, v_im, front, 14)
    q115 = q115_re[1, 0] / WEIGHT_SCALE
    q214 = q214_re[1, 0] / WEIGHT_SCALE
    expect(abs(q115 - reference[1, 0].real) * WEIGHT_SCALE > tolerance, "saturated b would pass")
    b_true = front.b_re[0] * 2.0 ** (front.exponent - 14)
    return (f"G = {gram.re[0, 0, 0] / GRAM_SCALE:.4f}, v_f = {v_re[0, 0] / WEIGHT_SCALE:.4f}, "
            f"survivor v = {v_re[1, 0] / WEIGHT_SCALE:.4f}, a = {front.a_re[0] / 4096:.4f}, "
            f"alpha = {front.alpha / 2**27:.4f}, dd_exp = {front.exponent}, m = {front.m}, "
            f"b = {front.b_re[0] / 16384:.4f} x 2^{front.exponent} = {b_true:.4f}; "
            f"survivors {survivor.min():.5f}..{survivor.max():.5f} against MMSE "
            f"{reference[1, 0].real:.5f}, worst {error:.1f} LSB; without the exponent b saturates "
            f"and survivors get {q115:.4f} (b in Q1.15) or {q214:.4f} (b in Q2.14)")


def check_plain_downdate():
    rng = np.random.default_rng(300)
    cases = [(*stored_set(random_channel(rng), 0.5), 5), (*stored_set(strong_chain_channel(rng, 9), 0.023), 9)]
    exponents = set()
    for weights, gram, chain in cases:
        new_weights, new_gram, _ = downdate(weights, gram, chain)
        model_words = weight_set_words(new_weights)
        model_rows = gram_set_words(new_gram)
        words = weight_set_words(weights)
        rows = gram_set_words(gram)
        for group in range(GROUPS):
            group_words = [words[p * 576 + group * 8 + c] for p in range(4) for c in range(8)]
            new_rows, new_words, exponent = plain.downdate_group(rows[2 * group:2 * group + 2],
                                                                 group_words, chain)
            exponents.add(exponent)
            expect(new_rows == model_rows[2 * group:2 * group + 2], f"group {group} Gram rows differ")
            expected = [model_words[p * 576 + group * 8 + c] for p in range(4) for c in range(8)]
            expect(new_words == expected, f"group {group} weight words differ")
    return f"bit-exact against the plain-integer downdate on 144 groups, dd_exp values {sorted(exponents)}"


def corner_lanes(sample, count=48):
    word = sample_word(*sample)
    return [[word] * (8 * count) for _ in range(4)]


def check_saturation_corners():
    # (sample I, Q), (weight Re, Im), expected output (I, Q) of every layer
    corners = [((-2048, -2048), (-32768, -32768), (0, 32767)),
               ((-2048, -2048), (32767, -32768), (-32768, 2)),
               ((2047, 2047), (32767, 32767), (0, 32767)),
               ((2047, -2048), (-32768, -32768), (-32768, 32)),
               ((0, 0), (-32768, 32767), (0, 0))]
    for sample, weight, expected in corners:
        weights = WeightSet(np.full((GROUPS, CHAINS, 4), weight[0]), np.full((GROUPS, CHAINS, 4), weight[1]))
        lanes = corner_lanes(sample)
        words = [word for word, _ in compute_outputs(weights, lanes)]
        plain_words = plain.outputs(weight_set_words(weights), lanes)
        expect(words == plain_words, f"{sample} x {weight}: model and plain integers differ")
        first = words[0]
        got = (plain.field(first, 0, 16), plain.field(first, 16, 16))
        expect(got == expected, f"{sample} x {weight}: output {got}, expected {expected}")
    upper = np.full((1, 4), 1 << 30)
    expect(partial_sum(upper, 0)[0, 0] == 1 << 22, "upper partial sum of 2^30")
    lower = partial_sum(upper, partial_sum(upper, 0))
    expect(lower[0, 0] == (1 << 23) - 1, "lower partial sum saturates")
    expect(final_adder(lower, lower)[0, 0] == 32767, "final adder saturates")
    return f"{len(corners)} full-scale corners typed in, and the 2^30 accumulator through both sums"


def check_outputs_plain(cmac_counts=(3, 4)):
    rng = np.random.default_rng(400)
    weights = WeightSet(rng.integers(-32768, 32768, (GROUPS, CHAINS, 4)),
                        rng.integers(-32768, 32768, (GROUPS, CHAINS, 4)))
    realistic = stored_weights(host_set(random_channel(rng), 0.5)[0])
    count = 96 * 3
    sample_i = rng.integers(-2048, 2048, (count, CHAINS))
    sample_q = rng.integers(-2048, 2048, (count, CHAINS))
    sample_i[::7] = rng.choice([-2048, 2047], (len(sample_i[::7]), CHAINS))

    # group 1 at full scale, so that partial sums and outputs saturate
    weights.re[1] = -32768
    weights.im[1] = -32768
    sample_i[48:96] = rng.choice([-2048, 2047], (48, 1))
    sample_q[48:96] = rng.choice([-2048, 2047], (48, 1))
    lanes = [[sample_word(sample_i[k, 8 * p + c], sample_q[k, 8 * p + c])
              for k in range(count) for c in range(8)] for p in range(4)]
    compared, saturated = 0, []
    for candidate in (weights, realistic):
        model = [word for word, _ in compute_outputs(candidate, lanes)]
        reference = plain.outputs(weight_set_words(candidate), lanes)
        expect(model == reference, "compute_outputs differs from the plain-integer outputs")
        for cmac_count in cmac_counts:
            blocks = output_words(*combine_symbol_blocks(candidate, sample_i, sample_q, cmac_count))
            expect(blocks == model, f"block order at NUM_CMAC {cmac_count} differs")
        compared += len(model)
        saturated.append(sum(1 for word in reference for j in range(8)
                             if plain.field(word, 16 * j, 16) in (-32768, 32767)))
    schedule = block_schedule(3)
    expect(len(schedule) == 96 and schedule[5] == (1, 2, 0, 1), "NUM_CMAC 3 schedule")
    return (f"{compared} output words equal to the plain-integer outputs (saturated components: "
            f"{saturated[0]} with random weights, {saturated[1]} with MMSE weights), and to the block "
            f"order at NUM_CMAC {cmac_counts}")


def check_detectors():
    detectors = Detectors()
    count = 48
    sample_i = np.full((count, CHAINS), 100)
    sample_q = np.full((count, CHAINS), -100)
    sample_i[:, 3] = 0
    sample_q[:, 3] = 1
    sample_i[:10, 7] = 2047
    sample_q[:5, 9] = -2048
    detectors.sample(sample_i[0], sample_q[0], False)
    expect(detectors.flags(1, 4) is None, "flags before a first sample")
    detectors.symbol(sample_i, sample_q)
    power = count * 20000 >> 4
    dead, saturated = detectors.flags(power, 5)
    expect(dead == 1 << 3, f"dead mask {dead:#x}")
    expect(saturated == 1 << 7, f"saturated mask {saturated:#x}")
    dead, _ = detectors.flags(power + 1, 4095)
    expect(dead == (1 << CHAINS) - 1 - (1 << 7) - (1 << 9), f"dead mask at power + 1 {dead:#x}")
    detectors.reset()
    detectors.sample(sample_i[1], sample_q[1], False)
    expect(detectors.flags(1 << 31, 0) is None, "compare after reset mid-symbol")
    return "power and clip thresholds at their edges, no compare without a seen first sample"


# transactions

def session_beats(weights, gram, weight_count=None):
    beats = []
    for group in range(GROUPS):
        for partition in range(4):
            for chain in range(8):
                n = 8 * partition + chain
                beats.append((weight_address(partition, group, chain),
                              plain.pack([int(x) for pair in zip(weights.re[group, n], weights.im[group, n])
                                          for x in pair], 16, 16), False))
    beats = beats[:weight_count] if weight_count is not None else beats
    rows = gram_set_words(gram)
    beats.extend((gram_address(row), rows[row], row == len(rows) - 1) for row in range(len(rows)))
    return beats


def stored_set(channel, noise):
    weights, grams = host_set(channel, noise)
    return stored_weights(weights), stored_gram(grams)


def send(model, beats):
    for beat in beats:
        expect(model.beat(*beat), f"beat {beat[0]:#x} refused")


def check_transactions():
    rng = np.random.default_rng(500)
    set0, set1 = (stored_set(random_channel(rng), 0.5) for _ in range(2))
    dd5 = downdate(*set0, 5)[:2]
    dd5_21 = downdate(*dd5, 21)[:2]
    dd12 = downdate(*set0, 12)[:2]
    dd1_30 = downdate(*set1, 30)[:2]
    model = Transactions()

    # load, commit, swap
    model.flags(1 << 2, 0)
    expect(not model.running and model.ld_ready, "no downdate before the first commit")
    model.core_reset()
    send(model, session_beats(*set0))
    expect(not model.ld_ready and model.first_sample() == 1, "swap after the first commit")
    expect(model.active_weights()[0] == set0[0] and model.ld_ready, "set0 active")

    # one fault from the active copy
    model.flags(1 << 5, 0)
    expect(model.running.read_copy == model.active and not model.ld_ready, "downdate reads the active copy")
    expect(model.first_sample() == 1, "no swap while the downdate runs")
    model.downdate_done()
    expect(model.first_sample() == 0 and model.active_weights()[0] == dd5[0], "set0 without 5")
    expect(model.gram == dd5[1], "Gram without 5")

    # an excluded chain raises nothing
    model.flags(1 << 5, 1 << 5)
    expect(model.running is None, "excluded chain downdated again")

    # two chains at one tlast, lowest first, the second in place
    model.clear_mask()
    send(model, session_beats(*set0))
    model.first_sample()
    model.flags(1 << 21 | 1 << 5, 0)
    expect(model.running.chain == 5, "lowest chain first")
    model.downdate_done()
    expect(model.running.chain == 21 and model.running.read_copy == model.idle, "second in place")
    expect(model.first_sample() == 1, "no swap before the second is done")
    model.downdate_done()
    model.first_sample()
    expect(model.active_weights()[0] == dd5_21[0] and model.gram == dd5_21[1], "set0 without 5 and 21")

    # a fault after a commit runs in place on the committed set, and the swap waits for it
    model.clear_mask()
    send(model, session_beats(*set0))
    model.flags(1 << 12, 0)
    expect(model.running.read_copy == model.idle, "in place after a commit")
    active = model.active
    expect(model.first_sample(drained=True) == active, "swap held by the downdate")
    model.downdate_done()
    expect(model.first_sample() != active and model.active_weights()[0] == dd12[0], "set0 without 12")

    # abort in the weight beats, drop through ld_last, re-queue at the commit of the re-sent set
    model.clear_mask()
    send(model, session_beats(*set0))
    model.first_sample()
    reports = len(model.reports)
    beats = session_beats(*set1)
    send(model, beats[:1000])
    model.flags(0, 1 << 5)
    expect(model.reports[reports] == ("fault", KIND_ABORTED, 5), "abort reported")
    expect(model.reports[reports + 1] == ("fault", KIND_SATURATED, 5), "saturated chain reported")
    expect(model.running.read_copy == model.active and model.status & 5 == 5, "abort runs from the active copy")
    expect(not model.beat(*beats[1000]), "beat accepted during the downdate")
    model.downdate_done()
    expect(model.copies[model.idle].weights == dd5[0], "idle copy rewritten entirely")
    model.first_sample()
    send(model, beats[1000:])
    expect(model.ld_ready and model.first_sample() == model.active and not model.swap_pending,
           "dropped beats committed")
    send(model, session_beats(*set0))
    expect(model.reports[-1] == ("fault", KIND_REQUEUED, 5), "excluded chain re-queued at the commit")
    model.downdate_done()
    model.first_sample()
    expect(model.active_weights()[0] == dd5[0], "re-sent set without 5")

    # a fault in the Gram beats waits for ld_last and runs on the committed set
    model.clear_mask()
    beats = session_beats(*set1)
    send(model, beats[:-10])
    model.flags(1 << 30, 0)
    expect(model.running is None and model.ld_ready, "downdate started before ld_last")
    send(model, beats[-10:])
    expect(model.running.chain == 30 and model.running.read_copy == model.idle, "runs on the committed set")
    model.downdate_done()
    model.first_sample()
    expect(model.active_weights()[0] == dd1_30[0] and model.gram == dd1_30[1], "set1 without 30")

    # protocol errors
    bad_sessions = {
        "weight beat after a Gram beat": [(gram_address(0), 0, False), (weight_address(0, 0, 0), 0, False)],
        "ld_last on a weight beat": [(weight_address(0, 0, 0), 0, True)],
    }
    for rule, beats in bad_sessions.items():
        fresh = Transactions()
        try:
            for beat in beats:
                fresh.beat(*beat)
        except ProtocolError:
            continue
        raise CheckFailed(f"no protocol error: {rule}")

    # a flag before the first commit waits for it, and the mask outlives a core reset
    model = Transactions()
    model.flags(1 << 2, 0)
    expect(model.running is None and model.ld_ready, "downdate before the first commit")
    send(model, session_beats(*set1))
    expect(model.running.chain == 2 and model.running.kind == KIND_DEAD, "flag before the commit dropped")
    expect(model.running.read_copy == model.idle, "first set not downdated in place")
    model.downdate_done()
    model.first_sample()
    expect(model.active_weights()[0] == downdate(*set1, 2)[0], "set1 without 2")
    model.core_reset()
    send(model, session_beats(*set1))
    expect(model.running is None and model.mask == 0, "mask kept across a core reset")
    return ("load, one and two faults, in place after a commit, abort and drop, re-queue, wait for ld_last, "
            "protocol errors, a flag before the first commit")


def check_vectors(folder=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")):
    """The committed vectors, recomputed with the plain-integer implementation from the files alone."""
    sys.path.insert(0, folder)
    import generate

    def load(name):
        return words_of(os.path.join(folder, name))

    for name, base, chains, _ in generate.DOWNDATES:
        words, rows = load(f"{base}_weights.hex"), load(f"{base}_gram.hex")
        for chain in chains:
            words, rows = plain_downdate_set(words, rows, chain)
        expect(words == load(f"{name}_weights.hex"), f"{name} weights differ")
        expect(rows == load(f"{name}_gram.hex"), f"{name} Gram rows differ")
    checked = 0
    for stream, _, _ in generate.STREAMS:
        lanes = [load(f"{stream}_lane{lane}.hex") for lane in range(4)]
        names = [row[0] for row in generate.SETS] + [row[0] for row in generate.DOWNDATES]
        for name in names:
            expected = plain.outputs(load(f"{name}_weights.hex"), lanes)
            expect(expected == load(f"{stream}_{name}_out.hex"), f"{stream} with {name} differs")
            checked += 1
    return f"{len(generate.DOWNDATES)} downdates and {checked} output files recomputed from the files"


def words_of(path):
    with open(path) as handle:
        lines = handle.readlines()
    expect(lines[0].startswith("// generated by tests/cases/generate.py"), f"{path}: first line")
    return [int(line, 16) for line in lines[1:]]


def plain_downdate_set(words, rows, chain):
    words = list(words)
    rows = list(rows)
    for group in range(GROUPS):
        lines = [p * 576 + group * 8 + c for p in range(4) for c in range(8)]
        new_rows, new_words, _ = plain.downdate_group(rows[2 * group:2 * group + 2],
                                                      [words[line] for line in lines], chain)
        rows[2 * group:2 * group + 2] = new_rows
        for line, word in zip(lines, new_words):
            words[line] = word
    return words, rows


CHECKS = [check_primitives, check_downdate_random, check_strong_chain, check_two_faults,
          check_plain_downdate, check_saturation_corners, check_outputs_plain, check_detectors,
          check_transactions, check_vectors]


def main():
    failed = 0
    for check in CHECKS:
        name = check.__name__[len("check_"):]
        try:
            print(f"PASS {name}: {check()}")
        except CheckFailed as error:
            print(f"FAIL {name}: {error}")
            failed += 1
        except Exception:
            print(f"FAIL {name}: exception")
            traceback.print_exc()
            failed += 1
    print(f"model checks: {len(CHECKS) - failed} of {len(CHECKS)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
