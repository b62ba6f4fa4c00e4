# Fixed-point primitives of the specification, section Numeric formats
import numpy as np


def round_shift(value, shift):
    """round(v, s): add half an output LSB, then shift right arithmetically. round(v, 0) is v."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    """sat(v, N): clamp to the N-bit two's complement range."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(int(value), low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def to_unsigned(value, bits):
    return int(value) & ((1 << bits) - 1)
