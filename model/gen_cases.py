import argparse
import os
import sys

import numpy as np

from model.precoder_model import (ANTENNAS, CHANNEL_BEATS, STREAMS, USERS, Config, channel_beats,
                                  config_beats, run)

ADJACENT = [(2 * user, 2 * user + 1) for user in range(USERS)]
INTERLEAVED = [(0, 2), (1, 3), (4, 6), (5, 7), (8, 10), (9, 11), (12, 14), (13, 15)]
SCRAMBLED = [(11, 4), (0, 15), (7, 9), (2, 13), (14, 1), (5, 10), (8, 3), (12, 6)]
FULL_SCALE = 0x8000


def random_channel(rng, amplitude=6000.0):
    samples = rng.normal(size=(ANTENNAS, STREAMS, 2)) * amplitude
    samples = np.clip(np.round(samples), -32768, 32767).astype(np.int64)
    return samples[..., 0], samples[..., 1]


def loading(ratio, exponent, amplitude=6000.0):
    # ratio of the loading to the mean channel diagonal, as mantissa and exponent
    if ratio == 0:
        return 0, 0
    power = ratio * ANTENNAS * 2 * amplitude ** 2 * 2.0 ** (2 * exponent)
    lambda_exp = int(np.floor(np.log2(power))) - 15
    lambda_mant = int(round(power / 2.0 ** lambda_exp))
    return lambda_mant, lambda_exp


def config(pairs, ratio, exponent, scale):
    lambda_mant, lambda_exp = loading(ratio, exponent)
    return Config(pairs, lambda_mant, lambda_exp, scale)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.lines = []
        self.beats = []
        self.notes = []

    def idle(self, cycles):
        self.lines.append(f"IDLE {cycles}")

    def send(self, beats):
        for tuser, tlast, tdata in beats:
            self.lines.append(f"{tuser:02x} {tlast} {tdata:016x}")
            self.beats.append((tuser, tlast, tdata))

    def config(self, value):
        self.send(config_beats(value))

    def channel(self, h_re, h_im, exponent):
        self.send(channel_beats(h_re, h_im, exponent))

    def random(self, exponent):
        self.channel(*random_channel(self.rng), exponent)

    def note(self, text):
        self.notes.append(text)


def workload():
    case = Case("workload", 101)
    case.config(config(ADJACENT, 0.05, -12, 0x6000))
    for _ in range(6):
        case.random(-12)
    case.note("six matrices back to back without idle cycles, for the sustained throughput")
    return case


def config_change():
    case = Case("config_change", 102)
    case.config(config(INTERLEAVED, 0.05, -12, 0x6000))
    case.random(-12)
    case.random(-12)

    # arrives while the two matrices above are still in the lanes
    case.config(config(SCRAMBLED, 0.2, -12, 0xB000))
    case.random(-12)

    # a new scale on the next matrix, so consecutive matrices leave with different exponents
    case.config(config(SCRAMBLED, 0.2, -12, 0x3000))
    case.random(-12)
    case.idle(40)
    case.config(config(ADJACENT, 0.01, -12, 0x2000))
    case.random(-12)
    case.note("matrices 0 and 1 use the interleaved map, 2 and 3 the scrambled map with different scales, 4 the adjacent map")
    return case


def truncated(beats, length):
    beats = [(tuser, 0, tdata) for tuser, _, tdata in beats[:length]]
    tuser, _, tdata = beats[-1]
    beats[-1] = (tuser, 1, tdata)
    return beats


def lengthened(beats, length):
    extra = [beats[index % CHANNEL_BEATS] for index in range(CHANNEL_BEATS, length)]
    return truncated(beats + extra, length)


def malformed():
    case = Case("malformed", 103)
    good = config(ADJACENT, 0.05, -12, 0x6000)
    case.config(good)

    # short channel packet
    case.send(truncated(channel_beats(*random_channel(case.rng), -12), 300))
    case.random(-12)

    # long channel packet
    case.send(lengthened(channel_beats(*random_channel(case.rng), -12), 600))
    case.random(-12)

    # stream 5 twice, stream 6 never
    refused = config(ADJACENT, 0.5, -12, 0x2000)
    refused.pairs[3] = (5, 7)
    case.config(refused)
    case.random(-12)

    # configuration packets of three beats and of one beat
    other = config(INTERLEAVED, 0.5, -12, 0x2000)
    words = other.beats()
    case.send([(1, 0, words[0]), (1, 0, words[1]), (1, 1, words[1])])
    case.random(-12)
    case.send([(1, 1, words[0])])
    case.random(-12)
    case.note("every dropped packet is followed by a good matrix under the first configuration")
    return case


def first_after_reset():
    case = Case("first_after_reset", 104)
    case.random(-12)
    case.config(config(ADJACENT, 0.05, -12, 0x6000))
    case.random(-12)
    case.note("the first channel packet arrives before any configuration and is dropped")
    return case


def extremes():
    case = Case("extremes", 105)
    case.config(config(ADJACENT, 0.05, -12, FULL_SCALE))
    zero = np.zeros((ANTENNAS, STREAMS), dtype=np.int64)
    case.channel(zero, zero, -12)

    # user 2 keeps one layer
    h_re, h_im = random_channel(case.rng)
    h_re[:, 5] = 0
    h_im[:, 5] = 0
    case.channel(h_re, h_im, -12)

    identity = np.zeros((ANTENNAS, STREAMS), dtype=np.int64)
    identity[np.arange(STREAMS), np.arange(STREAMS)] = 32767
    case.channel(identity, zero, -12)

    duplicate = config(ADJACENT, 0.5, -12, 0x2000)
    duplicate.pairs[7] = (14, 0)
    case.config(duplicate)
    case.random(-12)

    # no loading, so every diagonal of the zero channel is clamped
    case.config(Config(ADJACENT, 0, 0, 0x6000))
    case.channel(zero, zero, -12)

    # user 3 sees the same channel on both its streams, so its second singular value is
    # a rounding residue that only the floor keeps from a full-size beam
    case.config(config(ADJACENT, 0.05, -12, 0x6000))
    h_re, h_im = random_channel(case.rng)
    h_re[:, 7] = h_re[:, 6]
    h_im[:, 7] = h_im[:, 6]
    case.channel(h_re, h_im, -12)
    case.note("matrix 0 all zero, 1 with stream 5 zero, 2 identity at full scale, "
              "3 after a refused map, 4 all zero without loading, "
              "5 with streams 6 and 7 on one channel")
    return case


def lambda_scale():
    case = Case("lambda_scale", 106)
    case.config(config(ADJACENT, 0.25, -12, 0x6000))
    h_re, h_im = random_channel(case.rng)
    for exponent in (-10, -11, -12, -13, -14):
        case.channel(h_re, h_im, exponent)
    case.note("equal mantissas with exponents -10 to -14 under one absolute loading")
    return case


def reset_midtraffic():
    case = Case("reset_midtraffic", 107)
    case.config(config(INTERLEAVED, 0.05, -12, 0x6000))
    case.random(-12)
    case.random(-12)
    case.note("the traffic that follows the reset, a configuration and two matrices")
    return case


CASES = (workload, config_change, malformed, first_after_reset, extremes, lambda_scale,
         reset_midtraffic)


def meta_lines(case, precoder):
    outputs = precoder.outputs
    parts = [(tdata >> (16 * index)) & 0xFFFF for _, _, tdata in outputs for index in range(4)]
    saturated = sum(part in (0x7FFF, 0x8000) for part in parts)
    zero_columns = 0
    for record in precoder.records:
        for user in record["users"]:
            zero_columns += sum(user["zero"])
    idle = sum(int(line.split()[1]) for line in case.lines if line.startswith("IDLE"))
    lines = [
        "generated_by model/gen_cases.py",
        f"seed {case.seed}",
        f"matrices {len(precoder.records)}",
        f"frame_errors {len(precoder.frame_errors)}",
        f"input_beats {len(case.beats)}",
        f"idle_cycles {idle}",
        f"output_beats {len(outputs)}",
        "e_out " + " ".join(str(record["e_out"]) for record in precoder.records),
        f"zero_columns {zero_columns}",
        f"saturated_parts {saturated}",
    ]
    if precoder.frame_errors:
        lines.append("frame_error_beats " + " ".join(str(event["beat"]) for event in precoder.frame_errors))
    lines += [f"note {text}" for text in case.notes]
    return lines


def write_case(directory, case):
    precoder = run(case.beats)
    path = os.path.join(directory, case.name)
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "in.hex"), "w") as handle:
        handle.write("\n".join(case.lines) + "\n")
    with open(os.path.join(path, "out.hex"), "w") as handle:
        for tuser, tlast, tdata in precoder.outputs:
            handle.write(f"{tuser:02x} {tlast} {tdata:016x}\n")
    with open(os.path.join(path, "meta.txt"), "w") as handle:
        handle.write("\n".join(meta_lines(case, precoder)) + "\n")
    return precoder


def main():
    parser = argparse.ArgumentParser(description="write the test vectors")
    parser.add_argument("--output", default=os.path.join("tests", "cases"))
    arguments = parser.parse_args()
    for make in CASES:
        case = make()
        precoder = write_case(arguments.output, case)
        print(f"{case.name:18s} matrices {len(precoder.records)} frame_errors {len(precoder.frame_errors)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
