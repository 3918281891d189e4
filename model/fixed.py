# Fixed-point helpers

import numpy as np


def round_half_up(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def round_half_up_array(values, bits):
    return (values + (1 << (bits - 1))) >> bits


def saturate_array(values, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return np.clip(values, low, high)


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def pack_sample(real, imag):
    return (to_unsigned(imag, 16) << 16) | to_unsigned(real, 16)


def unpack_sample(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)
