import argparse
import sys

import numpy as np

from model.fixed_point import check, cmul, cmul_conj, nb, rnd, sat, shift_left, signed
from model.rsqrt import rsqrt
from model.svd2x2 import svd2x2

ANTENNAS = 64
STREAMS = 16
USERS = 8
CHANNEL_BEATS = 512
CONFIG_BEATS = 2

GRAM_PART = 23
SAMPLE = 16
SOLVE_OPERAND = 24
LAMBDA_LIMIT = (1 << 47) - 1
BACK_FLOOR = -40
SVD_INPUT = 30


class Config:
    def __init__(self, pairs, lambda_mant, lambda_exp, scale):
        self.pairs = [tuple(pair) for pair in pairs]
        self.lambda_mant = lambda_mant
        self.lambda_exp = lambda_exp
        self.scale = scale

    def is_permutation(self):
        streams = [stream for pair in self.pairs for stream in pair]
        return sorted(streams) == list(range(STREAMS))

    def beats(self):
        map_word = 0
        for user, (first, second) in enumerate(self.pairs):
            map_word |= (first & 15) << (8 * user)
            map_word |= (second & 15) << (8 * user + 4)
        value_word = (self.lambda_mant & 0xFFFF) | ((self.lambda_exp & 0xFF) << 16)
        value_word |= (self.scale & 0xFFFF) << 32
        return [map_word, value_word]

    @classmethod
    def from_beats(cls, map_word, value_word):
        pairs = [((map_word >> (8 * user)) & 15, (map_word >> (8 * user + 4)) & 15) for user in range(USERS)]
        lambda_mant = value_word & 0xFFFF
        lambda_exp = signed(value_word >> 16, 8)
        scale = (value_word >> 32) & 0xFFFF
        return cls(pairs, lambda_mant, lambda_exp, scale)

    def __repr__(self):
        return f"Config(pairs={self.pairs}, lambda={self.lambda_mant}*2^{self.lambda_exp}, scale={self.scale})"


def aligned_lambda(lambda_mant, lambda_exp, exponent):
    shift = lambda_exp - 2 * exponent
    if shift >= 0:
        return min(lambda_mant << shift, LAMBDA_LIMIT)
    return rnd(lambda_mant, -shift)


def output_exponent(scale):
    return (max(scale, 1) - 1).bit_length() - 15


def gram(h_re, h_im, lam):
    acc_re = h_re.T @ h_re + h_im.T @ h_im
    acc_im = h_re.T @ h_im - h_im.T @ h_re
    check(acc_re, 39)
    check(acc_im, 39)

    # the loading joins the diagonal sums at the store, in 48 bits
    acc_re[np.diag_indices(STREAMS)] += lam
    largest = int(acc_re.diagonal().max())
    check(largest, 49)
    shift = 0
    while largest >= 1 << (shift + 21):
        shift += 2
    lower = np.tril(np.ones((STREAMS, STREAMS), dtype=bool))
    g_re = np.where(lower, sat(rnd(acc_re, shift), GRAM_PART), 0)
    g_im = np.where(lower, sat(rnd(acc_im, shift), GRAM_PART), 0)
    return g_re, g_im, shift


def cholesky(g_re, g_im):
    f_re = g_re.copy()
    f_im = g_im.copy()
    diagonal = []
    mant = []
    k = []
    for j in range(STREAMS):
        d = int(f_re[j, j])
        diagonal.append(d)
        mant_j, k_j = rsqrt(d)
        mant.append(mant_j)
        k.append(k_j)

        # column scaling
        below = slice(j + 1, STREAMS)
        f_re[below, j] = sat(rnd(f_re[below, j] * mant_j, 5 + k_j), GRAM_PART)
        f_im[below, j] = sat(rnd(f_im[below, j] * mant_j, 5 + k_j), GRAM_PART)

        # trailing update, entries i >= m > j
        l_re = f_re[below, j]
        l_im = f_im[below, j]
        update_re = np.outer(l_re, l_re) + np.outer(l_im, l_im)
        update_im = np.outer(l_im, l_re) - np.outer(l_re, l_im)
        mask = np.tril(np.ones((STREAMS - j - 1,) * 2, dtype=bool))
        block_re = f_re[below, below]
        block_im = f_im[below, below]
        block_re[mask] = sat(block_re - rnd(update_re, 22), GRAM_PART)[mask]
        block_im[mask] = sat(block_im - rnd(update_im, 22), GRAM_PART)[mask]
        f_re[below, below] = block_re
        f_im[below, below] = block_im
    return f_re, f_im, diagonal, mant, k


def forward_solve(h_re, h_im, l_re, l_im, shift, mant, k):
    w_re = h_re.T.copy()
    w_im = sat(-h_im.T, SAMPLE)
    z_re = np.zeros((STREAMS, ANTENNAS), dtype=np.int64)
    z_im = np.zeros((STREAMS, ANTENNAS), dtype=np.int64)
    for j in range(STREAMS):
        n_re = shift_left(w_re[j], 25 - shift // 2)
        n_im = shift_left(w_im[j], 25 - shift // 2)
        for i in range(j):
            p_re, p_im = cmul(l_re[j, i], l_im[j, i], z_re[i], z_im[i])
            n_re = n_re - p_re
            n_im = n_im - p_im
        check(n_re, 44)
        check(n_im, 44)
        p_re = sat(rnd(n_re, k[j] + 4), SOLVE_OPERAND)
        p_im = sat(rnd(n_im, k[j] + 4), SOLVE_OPERAND)
        z_re[j] = sat(rnd(p_re * mant[j], 23), SAMPLE)
        z_im[j] = sat(rnd(p_im * mant[j], 23), SAMPLE)
    return z_re, z_im


def back_solve(z_re, z_im, l_re, l_im, mant, k):
    y_re = z_re.copy()
    y_im = z_im.copy()
    exponent = [0] * STREAMS
    scale = [0] * STREAMS
    largest = None
    for j in reversed(range(STREAMS)):
        floor = BACK_FLOOR if largest is None else max(largest - 11, BACK_FLOOR)
        scale[j] = floor
        if floor <= -14:
            n_re = shift_left(z_re[j], -14 - floor)
            n_im = shift_left(z_im[j], -14 - floor)
        else:
            n_re = rnd(z_re[j], floor + 14)
            n_im = rnd(z_im[j], floor + 14)
        for i in range(j + 1, STREAMS):
            # conj(L_ij) x y_i
            p_re, p_im = cmul_conj(y_re[i], y_im[i], l_re[i, j], l_im[i, j])
            count = floor - exponent[i] + 11
            n_re = n_re - rnd(p_re, count)
            n_im = n_im - rnd(p_im, count)
        check(n_re, 44)
        check(n_im, 44)
        bits = nb(n_re, n_im)
        shift = max(0, bits - 22)
        p_re = check(rnd(n_re, shift), 24)
        p_im = check(rnd(n_im, shift), 24)
        y_re[j] = sat(rnd(p_re * mant[j], 23), SAMPLE)
        y_im[j] = sat(rnd(p_im * mant[j], 23), SAMPLE)
        exponent[j] = check(floor + shift + 7 - k[j], 10)
        largest = exponent[j] if largest is None else max(largest, exponent[j])
    return y_re, y_im, exponent, scale


def user_gram(y_re, y_im, exponent, first, second):
    c00 = int(np.sum(y_re[first] ** 2 + y_im[first] ** 2))
    c11 = int(np.sum(y_re[second] ** 2 + y_im[second] ** 2))
    c01_re = int(np.sum(y_re[first] * y_re[second] + y_im[first] * y_im[second]))
    c01_im = int(np.sum(y_im[first] * y_re[second] - y_re[first] * y_im[second]))
    top = max(exponent[first], exponent[second])
    lag_first = top - exponent[first]
    lag_second = top - exponent[second]
    c00 = rnd(c00, 2 * lag_first)
    c11 = rnd(c11, 2 * lag_second)
    c01_re = rnd(c01_re, lag_first + lag_second)
    c01_im = rnd(c01_im, lag_first + lag_second)
    bits = nb(c00, c11, c01_re, c01_im)
    normal = max(0, bits - SVD_INPUT)
    normal += normal & 1
    values = tuple(check(rnd(value, normal), 32) for value in (c00, c11, c01_re, c01_im))
    return values, normal, (lag_first, lag_second)


def beams(y_re, y_im, first, second, lags, m_re, m_im, zero, count):
    b_re = np.zeros((ANTENNAS, 2), dtype=np.int64)
    b_im = np.zeros((ANTENNAS, 2), dtype=np.int64)
    for column in range(2):
        if zero[column]:
            continue
        acc_re = np.zeros(ANTENNAS, dtype=np.int64)
        acc_im = np.zeros(ANTENNAS, dtype=np.int64)
        for row, stream in enumerate((first, second)):
            # conj(y) x m
            p_re, p_im = cmul_conj(m_re[row][column], m_im[row][column], y_re[stream], y_im[stream])
            acc_re = acc_re + rnd(p_re, lags[row])
            acc_im = acc_im + rnd(p_im, lags[row])
        check(acc_re, 34)
        check(acc_im, 34)
        if count >= 0:
            b_re[:, column] = sat(rnd(acc_re, count), SAMPLE)
            b_im[:, column] = sat(rnd(acc_im, count), SAMPLE)
        else:
            # every nonzero value saturates beyond 20 bits of left shift
            left = min(-count, 20)
            b_re[:, column] = sat(shift_left(acc_re, left), SAMPLE)
            b_im[:, column] = sat(shift_left(acc_im, left), SAMPLE)
    return b_re, b_im


def precode(h_re, h_im, exponent, config):
    h_re = np.asarray(h_re, dtype=np.int64)
    h_im = np.asarray(h_im, dtype=np.int64)
    record = {"e_h": exponent, "config": config}

    lam = aligned_lambda(config.lambda_mant, config.lambda_exp, exponent)
    g_re, g_im, shift = gram(h_re, h_im, lam)
    record.update(lambda_aligned=lam, g=shift, G=(g_re, g_im))

    l_re, l_im, diagonal, mant, k = cholesky(g_re, g_im)
    record.update(L=(l_re, l_im), d=diagonal, r=list(zip(mant, k)))

    z_re, z_im = forward_solve(h_re, h_im, l_re, l_im, shift, mant, k)
    record.update(Z=(z_re, z_im))

    y_re, y_im, f, accumulator = back_solve(z_re, z_im, l_re, l_im, mant, k)
    record.update(WH=(y_re, y_im), f=f, A=accumulator)

    e_out = output_exponent(config.scale)
    record["e_out"] = e_out
    out_re = np.zeros((ANTENNAS, USERS, 2), dtype=np.int64)
    out_im = np.zeros((ANTENNAS, USERS, 2), dtype=np.int64)
    users = []
    for user, (first, second) in enumerate(config.pairs):
        values, normal, lags = user_gram(y_re, y_im, f, first, second)
        m_re, m_im, e_m, zero = svd2x2(*values, config.scale)
        zero = tuple(bool(flag) for flag in zero)
        count = normal // 2 + e_out - 15 - e_m
        b_re, b_im = beams(y_re, y_im, first, second, lags, m_re, m_im, zero, count)
        out_re[:, user] = b_re
        out_im[:, user] = b_im
        users.append({"C": values, "e_c": normal, "lags": lags, "M": (m_re, m_im), "e_m": e_m,
                      "zero": zero, "n": count})
    record.update(users=users, B=(out_re, out_im))
    return record


def pack_samples(parts):
    word = 0
    for index, part in enumerate(parts):
        word |= (int(part) & 0xFFFF) << (16 * index)
    return word


def channel_beats(h_re, h_im, exponent):
    beats = []
    for antenna in range(ANTENNAS):
        for pair in range(STREAMS // 2):
            s0 = 2 * pair
            s1 = s0 + 1
            word = pack_samples((h_re[antenna, s0], h_im[antenna, s0], h_re[antenna, s1], h_im[antenna, s1]))
            beats.append(word)
    tuser = (exponent & 0x7F) << 1
    return [(tuser, int(index == CHANNEL_BEATS - 1), word) for index, word in enumerate(beats)]


def config_beats(config):
    words = config.beats()
    return [(1, int(index == CONFIG_BEATS - 1), word) for index, word in enumerate(words)]


def unpack_channel(words):
    h_re = np.zeros((ANTENNAS, STREAMS), dtype=np.int64)
    h_im = np.zeros((ANTENNAS, STREAMS), dtype=np.int64)
    for index, word in enumerate(words):
        antenna, pair = divmod(index, STREAMS // 2)
        for half in range(2):
            stream = 2 * pair + half
            h_re[antenna, stream] = signed(word >> (32 * half), 16)
            h_im[antenna, stream] = signed(word >> (32 * half + 16), 16)
    return h_re, h_im


def output_beats(record):
    out_re, out_im = record["B"]
    tuser = record["e_out"] & 0xFF
    beats = []
    for antenna in range(ANTENNAS):
        for user in range(USERS):
            word = pack_samples((out_re[antenna, user, 0], out_im[antenna, user, 0],
                                 out_re[antenna, user, 1], out_im[antenna, user, 1]))
            beats.append((tuser, int(len(beats) == CHANNEL_BEATS - 1), word))
    return beats


class Precoder:
    def __init__(self):
        self.config = None
        self.packet = []
        self.first_index = 0
        self.index = 0
        self.outputs = []
        self.records = []
        self.frame_errors = []

    def reset(self):
        self.config = None
        self.packet = []

    def beat(self, tuser, tlast, tdata):
        if not self.packet:
            self.first_index = self.index
        self.packet.append((tuser, tdata))
        self.index += 1
        if tlast:
            self.finish()

    def drop(self, reason):
        self.frame_errors.append({"beat": self.index - 1, "first": self.first_index, "reason": reason})

    def finish(self):
        packet = self.packet
        self.packet = []
        tuser = packet[0][0]
        words = [word for _, word in packet]
        if tuser & 1:
            if len(words) != CONFIG_BEATS:
                self.drop("config_length")
                return
            config = Config.from_beats(*words)
            if not config.is_permutation():
                self.drop("config_map")
                return
            self.config = config
            return
        if self.config is None:
            self.drop("no_config")
            return
        if len(words) != CHANNEL_BEATS:
            self.drop("channel_length")
            return
        h_re, h_im = unpack_channel(words)
        record = precode(h_re, h_im, signed(tuser >> 1, 7), self.config)
        record["first"] = self.first_index
        self.records.append(record)
        self.outputs.extend(output_beats(record))


def read_hex(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] == "IDLE":
                continue
            beats.append((int(fields[0], 16), int(fields[1], 16), int(fields[2], 16)))
    return beats


def run(beats):
    precoder = Precoder()
    for tuser, tlast, tdata in beats:
        precoder.beat(tuser, tlast, tdata)
    return precoder


def main():
    parser = argparse.ArgumentParser(description="bit-exact precoder model at the ports")
    parser.add_argument("input", help="in.hex of a case")
    parser.add_argument("--output", help="write the expected out.hex here")
    parser.add_argument("--dump", help="write every intermediate of every matrix here")
    arguments = parser.parse_args()

    precoder = run(read_hex(arguments.input))
    if arguments.output:
        with open(arguments.output, "w") as handle:
            for tuser, tlast, tdata in precoder.outputs:
                handle.write(f"{tuser:02x} {tlast} {tdata:016x}\n")
    if arguments.dump:
        from model.dump import write_dump
        with open(arguments.dump, "w") as handle:
            write_dump(handle, precoder)
    print(f"matrices {len(precoder.records)}")
    print(f"frame_errors {len(precoder.frame_errors)}")
    for event in precoder.frame_errors:
        print(f"frame_error beat {event['beat']} {event['reason']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
