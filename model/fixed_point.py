import numpy as np


def rnd(x, count):
    if count <= 0:
        return x
    count = min(count, 62)
    return (x + (1 << (count - 1))) >> count


def sat(x, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if isinstance(x, np.ndarray):
        return np.clip(x, low, high)
    return max(low, min(high, x))


def nb(*values):
    # bit length of the OR of the magnitudes, inverted for negative values
    bits = 0
    for value in values:
        array = np.asarray(value, dtype=np.int64)
        if array.size == 0:
            continue
        magnitude = np.where(array >= 0, array, ~array)
        bits = max(bits, int(magnitude.max()).bit_length())
    return bits


def shift_left(x, count):
    return x * (1 << count)


def cmul(a_re, a_im, b_re, b_im):
    return a_re * b_re - a_im * b_im, a_re * b_im + a_im * b_re


def cmul_conj(a_re, a_im, b_re, b_im):
    # a x conj(b)
    return a_re * b_re + a_im * b_im, a_im * b_re - a_re * b_im


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def check(value, width):
    # accumulator widths of the specification, never expected to fail
    array = np.asarray(value)
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if array.size and (array.min() < low or array.max() > high):
        raise OverflowError(f"value outside {width} bits")
    return value
