# Host side: MMSE weights and Gram matrices in floating point, and their stored form
import numpy as np

from fixed import saturate
from words import CHAINS, GROUPS, LAYERS, GramSet, WeightSet

WEIGHT_SCALE = 1 << 15
GRAM_SCALE = 1 << 9
WEIGHT_BITS = 16


def mmse(channel, noise):
    """G = H^H H + sigma^2 I and W = H G^-1 for one group. channel: (chain, layer) complex."""
    gram = channel.conj().T @ channel + noise * np.eye(LAYERS)
    return channel @ np.linalg.inv(gram), gram


def mmse_without(channel, noise, removed):
    """MMSE weights with the removed chains' rows taken out of H (their weights are zero)."""
    reduced = channel.copy()
    reduced[list(removed), :] = 0
    return mmse(reduced, noise)


def quantize(values, scale):
    """Round half up to integers at the given scale, saturated to 16 bits."""
    return saturate(np.floor(values * scale + 0.5).astype(np.int64), WEIGHT_BITS)


def stored_weights(weights):
    """Stored words hold v = conj(W). weights: (group, chain, layer) complex."""
    stored = np.conj(weights)
    return WeightSet(quantize(stored.real, WEIGHT_SCALE), quantize(stored.imag, WEIGHT_SCALE))


def stored_gram(grams):
    """The Gram SRAMs hold Gs = conj(G). grams: (group, k, l) complex Hermitian."""
    stored = np.conj(grams)
    gram = GramSet(quantize(stored.real, GRAM_SCALE), quantize(stored.imag, GRAM_SCALE))
    diagonal = np.arange(LAYERS)
    gram.im[:, diagonal, diagonal] = 0
    return gram


def weights_float(weights):
    """Stored weights as floating-point v, for comparison with an MMSE solution."""
    return (weights.re + 1j * weights.im) / WEIGHT_SCALE


def gram_float(gram):
    return (gram.re + 1j * gram.im) / GRAM_SCALE


# channels, each (group, chain, layer)

def random_channel(rng, deviation=0.5):
    shape = (GROUPS, CHAINS, LAYERS)
    return deviation * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))


def strong_chain_channel(rng, chain, strong=1.0, weak=0.1, deviation=0.3):
    """In group g layer g mod 4 sees chain f at `strong` and every other chain at `weak`, with one phase.
    The other layers miss chain f and are orthogonal to that column, so G is block diagonal and
    that layer alone gives G = strong^2 + 31 weak^2 + sigma^2."""
    shape = (GROUPS, CHAINS, LAYERS)
    channel = deviation * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))
    others = [n for n in range(CHAINS) if n != chain]
    for group in range(GROUPS):
        layer = group % LAYERS
        phase = np.exp(2j * np.pi * rng.random())
        rest = [l for l in range(LAYERS) if l != layer]
        channel[group, :, layer] = weak * phase
        channel[group, chain, layer] = strong * phase
        channel[group, chain, rest] = 0
        for other in rest:
            channel[group, others, other] -= channel[group, others, other].mean()
    return channel


def host_set(channel, noise, removed=()):
    """Float MMSE of every group and the stored weight and Gram sets."""
    groups = channel.shape[0]
    weights = np.zeros((groups, CHAINS, LAYERS), complex)
    grams = np.zeros((groups, LAYERS, LAYERS), complex)
    for group in range(groups):
        weights[group], grams[group] = mmse_without(channel[group], noise, removed)
    return weights, grams
