# Downdate front end and partition update
from dataclasses import dataclass

import numpy as np

from fixed import round_shift, saturate
from words import GROUPS, LAYERS

WEIGHT_BITS = 16
ALPHA_ONE = 1 << 27
ALPHA_FLOOR = 1 << 13
ALPHA_NORMAL_LOW = 1 << 26
RECIPROCAL_NUMERATOR = 1 << 41
EXPONENT_MAX = 14


@dataclass
class FrontEnd:
    """What the spine computes for one group: dd_a, dd_b, dd_exp and the corrected Gram."""
    a_re: np.ndarray
    a_im: np.ndarray
    p: int
    alpha: int
    exponent: int
    m: int
    b_re: np.ndarray
    b_im: np.ndarray
    gram_re: np.ndarray
    gram_im: np.ndarray


# front end

def channel_row(gram_re, gram_im, v_re, v_im):
    """a_l = sum_k Gs(l,k) conj(v_f,k), exact at 2^-24, then sat(round(., 12), 16) (Q4.12)."""
    exact_re = gram_re @ v_re + gram_im @ v_im
    exact_im = gram_im @ v_re - gram_re @ v_im
    a_re = saturate(round_shift(exact_re, 12), WEIGHT_BITS)
    a_im = saturate(round_shift(exact_im, 12), WEIGHT_BITS)
    return a_re, a_im


def projection(v_re, v_im, a_re, a_im):
    """p = sum_l Re(v_f,l a_l), exact at 2^-27."""
    return int(np.sum(v_re * a_re - v_im * a_im))


def alpha_clamped(p):
    """alpha = 2^27 - p, clamped to [2^13, 2^27]."""
    return min(max(ALPHA_ONE - p, ALPHA_FLOOR), ALPHA_ONE)


def normalize(alpha):
    """e left shifts bring alpha into (2^26, 2^27]. Returns e and A = alpha << e."""
    exponent = 0
    while (alpha << exponent) <= ALPHA_NORMAL_LOW:
        exponent += 1
    return exponent, alpha << exponent


def reciprocal(normalized):
    """m = floor(2^41 / A), Q2.14."""
    return RECIPROCAL_NUMERATOR // normalized


def correction_vector(v_re, v_im, m):
    """b_l = sat(round(v_f,l m, 15), 16) per component (Q2.14); the true b is this times 2^e."""
    b_re = saturate(round_shift(v_re * m, 15), WEIGHT_BITS)
    b_im = saturate(round_shift(v_im * m, 15), WEIGHT_BITS)
    return b_re, b_im


def gram_downdate(gram_re, gram_im, a_re, a_im):
    """Gs'(k,l) = sat(Gs(k,l) - round(a_k conj(a_l), 15), 16) for k <= l, mirrored below."""
    outer_re = np.outer(a_re, a_re) + np.outer(a_im, a_im)
    outer_im = np.outer(a_im, a_re) - np.outer(a_re, a_im)
    new_re = saturate(gram_re - round_shift(outer_re, 15), WEIGHT_BITS)
    new_im = saturate(gram_im - round_shift(outer_im, 15), WEIGHT_BITS)
    upper = np.triu(np.ones((LAYERS, LAYERS), bool))
    new_re = np.where(upper, new_re, new_re.T)
    new_im = np.where(upper, new_im, -new_im.T)
    np.fill_diagonal(new_im, 0)
    return new_re, new_im


def front_end(gram_re, gram_im, v_re, v_im):
    a_re, a_im = channel_row(gram_re, gram_im, v_re, v_im)
    p = projection(v_re, v_im, a_re, a_im)
    alpha = alpha_clamped(p)
    exponent, normalized = normalize(alpha)
    m = reciprocal(normalized)
    b_re, b_im = correction_vector(v_re, v_im, m)
    new_re, new_im = gram_downdate(gram_re, gram_im, a_re, a_im)
    return FrontEnd(a_re, a_im, p, alpha, exponent, m, b_re, b_im, new_re, new_im)


# partition update

def cross_product(v_re, v_im, a_re, a_im):
    """c = sum_l v_n,l a_l, exact at 2^-27, then sat(round(c, 12), 16) (Q1.15). v: (chain, layer)."""
    exact_re = v_re @ a_re - v_im @ a_im
    exact_im = v_re @ a_im + v_im @ a_re
    return saturate(round_shift(exact_re, 12), WEIGHT_BITS), saturate(round_shift(exact_im, 12), WEIGHT_BITS)


def partition_update(v_re, v_im, front):
    """v'_l = sat(v_n,l + round(c b_l, 14 - e), 16) for every chain row of v."""
    c_re, c_im = cross_product(v_re, v_im, front.a_re, front.a_im)
    d_re = np.outer(c_re, front.b_re) - np.outer(c_im, front.b_im)
    d_im = np.outer(c_re, front.b_im) + np.outer(c_im, front.b_re)
    shift = EXPONENT_MAX - front.exponent
    new_re = saturate(v_re + round_shift(d_re, shift), WEIGHT_BITS)
    new_im = saturate(v_im + round_shift(d_im, shift), WEIGHT_BITS)
    return new_re, new_im


# whole downdate of one chain

def downdate_group(weights, gram, group, chain):
    """Front end and partition update of one group, in place on copies of weights and gram."""
    front = front_end(gram.re[group], gram.im[group], weights.re[group, chain], weights.im[group, chain])
    new_re, new_im = partition_update(weights.re[group], weights.im[group], front)
    new_re[chain] = 0
    new_im[chain] = 0
    weights.re[group] = new_re
    weights.im[group] = new_im
    gram.re[group] = front.gram_re
    gram.im[group] = front.gram_im
    return front


def downdate(weights, gram, chain):
    """Remove chain from every group. Returns the corrected weights, Gram and per-group front ends."""
    weights = weights.copy()
    gram = gram.copy()
    fronts = [downdate_group(weights, gram, group, chain) for group in range(GROUPS)]
    return weights, gram, fronts
