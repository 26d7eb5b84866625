import numpy as np

# segment coefficients, index {odd exponent, top four fraction bits}
OFFSET = (
    1048574, 1017267, 988606, 962238, 937874, 915272, 894228, 874572,
    856158, 838860, 822570, 807194, 792648, 778862, 765771, 753319,
    741454, 719316, 699050, 680405, 663177, 647195, 632315, 618415,
    605395, 593164, 581645, 570772, 560487, 550739, 541482, 532677,
)
SLOPE = (
    32726, 29886, 27433, 25299, 23428, 21776, 20309, 19000,
    17826, 16768, 15811, 14941, 14148, 13423, 12758, 12146,
    23141, 21132, 19398, 17889, 16566, 15398, 14361, 13435,
    12605, 11857, 11180, 10565, 10004, 9492, 9021, 8589,
)
CURVE = (
    1423, 1228, 1069, 937, 827, 734, 655, 588,
    530, 479, 435, 397, 363, 333, 306, 282,
    1006, 869, 756, 663, 585, 519, 463, 416,
    374, 339, 308, 280, 257, 235, 217, 200,
)

INPUT_WIDTH = 24
GUARD = 4
STEP_WIDTH = 14
SQUARE_WIDTH = 10
MANT_MIN = 1 << 15
MANT_MAX = (1 << 16) - 1


def normalize(d):
    d = np.asarray(d, dtype=np.int64)
    x = np.where(d > 0, d, 1)

    # 23-bit mantissa with its leading one at bit 22
    length = np.frexp(x.astype(np.float64))[1].astype(np.int64)
    k = (length - 1) >> 1
    odd = (length - 1) & 1
    norm = x << (23 - length)
    fraction = norm & ((1 << 22) - 1)
    return odd, fraction, k


def polynomial(odd, fraction, table):
    offset, slope, curve = (np.array(column, dtype=np.int64) for column in table)
    index = (odd << 4) | (fraction >> 18)
    step = (fraction >> 4) & ((1 << STEP_WIDTH) - 1)
    step_high = step >> (STEP_WIDTH - SQUARE_WIDTH)
    square = (step_high * step_high) >> SQUARE_WIDTH
    return offset[index] - ((slope[index] * step) >> STEP_WIDTH) + ((curve[index] * square) >> SQUARE_WIDTH)


def rsqrt_array(d):
    odd, fraction, k = normalize(d)
    y = polynomial(odd, fraction, (OFFSET, SLOPE, CURVE))
    mant = np.minimum((y + (1 << (GUARD - 1))) >> GUARD, MANT_MAX)
    return mant, k


def rsqrt(d):
    mant, k = rsqrt_array(np.array([int(d)]))
    return int(mant[0]), int(k[0])


def fit_table():
    offset = []
    slope = []
    curve = []

    # quadratic through three chebyshev nodes of each segment
    nodes = (1 - np.cos((2 * np.arange(3) + 1) * np.pi / 6)) / 2
    for index in range(32):
        odd = index >> 4
        segment = index & 15
        u = 2.0 ** odd * (1 + (segment + nodes) / 16)
        a = np.polyfit(nodes, 2.0 ** (16 + GUARD) / np.sqrt(u), 2)
        curve.append(int(round(a[0])))
        slope.append(int(round(-a[1])))
        offset.append(int(round(a[2])))

    # center the error of the integer datapath in each segment
    fraction = np.arange(1 << 22, dtype=np.int64)
    for odd in (0, 1):
        y = polynomial(np.full_like(fraction, odd), fraction, (offset, slope, curve))
        exact = 2.0 ** (16 + GUARD) / np.sqrt(2.0 ** odd * (1 + fraction / 2.0 ** 22))
        error = (y - exact).reshape(16, -1)
        for segment in range(16):
            offset[16 * odd + segment] -= int(round((error[segment].max() + error[segment].min()) / 2))
    return offset, slope, curve


def accuracy():
    d = np.arange(1, 1 << (INPUT_WIDTH - 1), dtype=np.int64)
    mant, k = rsqrt_array(d)
    value = mant.astype(np.float64) * 2.0 ** (-16 - k)
    exact = 1 / np.sqrt(d.astype(np.float64))
    ulp = 2.0 ** (-16 - k)
    error = (value - exact) / ulp
    relative = (value - exact) / exact
    print(f"inputs            {d.size}")
    print(f"max error (lsb)   {np.abs(error).max():.4f}")
    print(f"rms error (lsb)   {np.sqrt(np.mean(error ** 2)):.4f}")
    print(f"max relative      {np.abs(relative).max():.3e} (2^{np.log2(np.abs(relative).max()):.2f})")
    print(f"exact results     {np.mean(mant == np.clip(np.round(exact / ulp), MANT_MIN, MANT_MAX)):.4f}")


if __name__ == "__main__":
    accuracy()
