import numpy as np

from model.rsqrt import rsqrt

MANTISSA = 24
PART = 16
FLOOR_SHIFT = 16
ONE = (1 << (MANTISSA - 1), -(MANTISSA - 1))
ZERO = (0, 0)


def normalize(value, exponent=0):
    # round half up to a 24-bit mantissa with its leading one at bit 23
    if value == 0:
        return ZERO
    length = value.bit_length()
    if length <= MANTISSA:
        return value << (MANTISSA - length), exponent + length - MANTISSA
    shift = length - MANTISSA
    mantissa = (value + (1 << (shift - 1))) >> shift
    if mantissa >> MANTISSA:
        mantissa >>= 1
        shift += 1
    return mantissa, exponent + shift


def multiply(a, b):
    return normalize(a[0] * b[0], a[1] + b[1])


def add(a, b):
    # both operands non-negative, the smaller one truncated two bits below the larger
    if a[0] == 0 or (b[0] != 0 and b[1] > a[1]):
        a, b = b, a
    distance = a[1] - b[1]
    aligned = (b[0] << 2) >> distance if 0 <= distance < MANTISSA + 3 else 0
    return normalize((a[0] << 2) + aligned, a[1] - 2)


def half(a):
    return a[0], a[1] - 1


def reciprocal_root(a):
    # even exponent for the table unit, which takes 23 bits
    if a[1] & 1:
        value = a[0] >> 1
        exponent = a[1] + 1
    else:
        value = a[0] >> 2
        exponent = a[1] + 2
    mant, k = rsqrt(value)
    return mant << (MANTISSA - 16), -16 - k - exponent // 2 - (MANTISSA - 16)


def greater(a, b):
    if a[0] == 0 or b[0] == 0:
        return a[0] != 0
    return (a[1], a[0]) > (b[1], b[0])


def to_part(a, negative, exponent):
    # part = sat_16(rnd(+-mantissa, shift)) on the user's common exponent
    if a[0] == 0:
        return 0
    shift = exponent - a[1]
    value = -a[0] if negative else a[0]
    if shift < MANTISSA - PART:
        return 32767 if value > 0 else -32768
    shift = min(shift, MANTISSA + 2)
    value = (value + (1 << (shift - 1))) >> shift
    return max(-32768, min(32767, value))


def decompose(c00, c11, c01_re, c01_im, scale):
    v = {}

    # exact front end
    h = c00 - c11
    t = c00 + c11
    p = c01_re * c01_re + c01_im * c01_im
    v["P"] = p
    v["T2"] = h * h + 4 * p
    v["det"] = c00 * c11 - p
    v["zero"] = (int(t == 0), int((v["det"] << (2 * FLOOR_SHIFT)) <= ((1 << FLOOR_SHIFT) - 1) * t * t))

    # floating values
    x = normalize(abs(c01_re))
    y = normalize(abs(c01_im))
    h_abs = normalize(abs(h))
    v["S"] = normalize(t)
    v["s"] = normalize(scale, -15)
    v["Pf"] = normalize(p)
    v["T2f"] = normalize(v["T2"])
    v["Df"] = normalize(max(v["det"], 0))

    # eigenvalues and the larger eigenvector component
    v["w"] = reciprocal_root(v["Pf"])
    v["t"] = reciprocal_root(v["T2f"])
    v["det_root"] = reciprocal_root(v["Df"])
    v["Q"] = multiply(v["T2f"], h_abs)
    v["magnitude"] = multiply(v["Pf"], v["w"])
    v["T"] = multiply(v["T2f"], v["t"])
    v["QT"] = multiply(v["Q"], v["t"])
    v["L"] = add(v["S"], v["T"])
    v["K"] = add(v["T2f"], v["QT"])
    v["G"] = add(h_abs, v["T"])
    v["lambda_root"] = reciprocal_root(half(v["L"]))
    v["ratio"] = multiply(half(v["L"]), v["det_root"])
    v["z"] = reciprocal_root(half(v["K"]))

    # rotation and gains
    pair_zero = p == 0
    v["rho"] = ONE if pair_zero else multiply(half(v["G"]), v["z"])
    v["g0"] = multiply(v["s"], v["lambda_root"])
    v["tau"] = multiply(v["magnitude"], v["z"])
    v["rho_w"] = multiply(v["rho"], v["w"])
    v["g1"] = multiply(v["g0"], v["ratio"])

    swap = h < 0
    big_gain, small_gain = (v["g1"], v["g0"]) if swap else (v["g0"], v["g1"])
    big_first = multiply(big_gain, v["rho"])
    big_z = multiply(big_gain, v["z"])
    small_first = multiply(small_gain, v["tau"])
    small_w = multiply(small_gain, v["rho_w"])
    big_x = multiply(big_z, x)
    big_y = multiply(big_z, y)
    small_x = small_gain if pair_zero else multiply(small_w, x)
    small_y = ZERO if pair_zero else multiply(small_w, y)

    # common exponent from the larger live gain
    zero0, zero1 = v["zero"]
    top = v["g0"] if zero1 or greater(v["g0"], v["g1"]) else v["g1"]
    live = not zero0 and top[0] != 0
    exponent = top[1] + MANTISSA - 15 if live else 0
    v["e_m"] = exponent

    # columns: rho leads one, and the second row carries +c* in column 0 and -c* in column 1
    x_negative = c01_re < 0
    y_negative = c01_im < 0
    big = (to_part(big_first, False, exponent), 0,
           to_part(big_x, x_negative != swap, exponent), to_part(big_y, y_negative == swap, exponent))
    small = (to_part(small_first, False, exponent), 0,
             to_part(small_x, (x_negative == swap) and not pair_zero, exponent),
             to_part(small_y, (y_negative != swap) and not pair_zero, exponent))
    column0, column1 = (small, big) if swap else (big, small)
    if not live:
        column0 = column1 = (0, 0, 0, 0)
    elif zero1:
        column1 = (0, 0, 0, 0)
    m_re = [[column0[0], column1[0]], [column0[2], column1[2]]]
    m_im = [[column0[1], column1[1]], [column0[3], column1[3]]]
    return m_re, m_im, exponent, (zero0, zero1), v


def svd2x2(c00, c11, c01_re, c01_im, scale):
    m_re, m_im, exponent, zero, _ = decompose(int(c00), int(c11), int(c01_re), int(c01_im), int(scale))
    return m_re, m_im, exponent, zero


def reference(c00, c11, c01_re, c01_im, scale):
    matrix = np.array([[c00, c01_re + 1j * c01_im], [c01_re - 1j * c01_im, c11]])
    values, vectors = np.linalg.eigh(matrix)
    values = values[::-1]
    vectors = vectors[:, ::-1]
    for column in range(2):
        first = vectors[0, column]
        anchor = first if abs(first) > 1e-12 else vectors[1, column]
        vectors[:, column] *= abs(anchor) / anchor
    return matrix, values, vectors * (scale * 2.0 ** -15 / np.sqrt(values))


def accuracy(count=20000, seed=1):
    rng = np.random.default_rng(seed)
    bounds = (1, 2, 8, 32, 256)
    rows = [[0, 0.0, 0.0] for _ in bounds[1:]]
    floored = 0
    for _ in range(count):
        # random positive semidefinite inputs over the input range and a spread of conditions
        bits = int(rng.integers(1, 31))
        a = rng.normal(size=(2, 2)) + 1j * rng.normal(size=(2, 2))
        a[:, 1] *= 2.0 ** -rng.uniform(0, 6)
        c = a.conj().T @ a
        c *= (2.0 ** bits) / np.max(np.abs(c))
        inputs = (int(round(c[0, 0].real)), int(round(c[1, 1].real)),
                  int(round(c[0, 1].real)), int(round(c[0, 1].imag)))
        scale = int(rng.integers(1, 1 << 16))
        m_re, m_im, exponent, zero = svd2x2(*inputs, scale)
        if zero[1]:
            floored += 1
            continue
        matrix, values, expected = reference(*inputs, scale)
        condition = np.sqrt(values[0] / values[1])
        row = rows[min(np.searchsorted(bounds, condition, side="right") - 1, len(rows) - 1)]
        result = (np.array(m_re) + 1j * np.array(m_im)) * 2.0 ** exponent
        gram = result.conj().T @ matrix @ result / (scale * 2.0 ** -15) ** 2 - np.eye(2)
        row[0] += 1
        row[2] = max(row[2], np.abs(gram).max())
        if values[0] > 1.01 * values[1]:
            row[1] = max(row[1], (np.abs(result - expected) / np.max(np.abs(expected))).max())
    lsb = 2.0 ** -15
    print(f"{count} users, {floored} with the second column floored")
    print("sigma0/sigma1    users   eigh error (lsb)   gram error (lsb)")
    for (low, high), (users, vector, gram) in zip(zip(bounds, bounds[1:]), rows):
        print(f"{low:>5} to {high:<5} {users:>8} {vector / lsb:>18.2f} {gram / lsb:>18.2f}")


if __name__ == "__main__":
    accuracy()
