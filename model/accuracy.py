import argparse
import sys

import numpy as np

from model.gen_cases import ADJACENT, loading, random_channel
from model.precoder_model import Config, precode
from model.reference import interference, reference_beams


def physical_beams(record):
    out_re, out_im = record["B"]
    return (out_re + 1j * out_im) * 2.0 ** (record["e_out"] - 15)


def aligned_error(beams, reference):
    # error left after the best unitary rotation inside the user's own beam pair
    power = np.sum(np.abs(reference) ** 2)
    if power == 0:
        return np.sum(np.abs(beams) ** 2)
    left, _, right = np.linalg.svd(reference.conj().T @ beams)
    rotation = left @ right
    return np.sum(np.abs(beams - reference @ rotation) ** 2) / power


def measure(rng, ratio, matrices, amplitude, exponent=-12, scale=0x6000):
    errors = []
    columns = []
    users = []
    leakage_model = []
    leakage_reference = []
    for _ in range(matrices):
        h_re, h_im = random_channel(rng, amplitude)
        lambda_mant, lambda_exp = loading(ratio, exponent, amplitude)
        config = Config(ADJACENT, lambda_mant, lambda_exp, scale)
        beams = physical_beams(precode(h_re, h_im, exponent, config))
        reference = reference_beams(h_re, h_im, exponent, config)
        difference = np.sum(np.abs(beams - reference) ** 2, axis=0)
        power = np.sum(np.abs(reference) ** 2, axis=0)
        errors.append(np.sum(difference) / np.sum(power))
        columns.append(np.max(difference / power))
        users.append(max(aligned_error(beams[:, user], reference[:, user]) for user in range(len(ADJACENT))))
        leakage_model.append(interference(h_re, h_im, config, beams))
        leakage_reference.append(interference(h_re, h_im, config, reference))
    return {
        "evm": 10 * np.log10(np.mean(errors)),
        "worst": 10 * np.log10(np.max(columns)),
        "aligned": 10 * np.log10(np.max(users)),
        "model": 10 * np.log10(np.mean(leakage_model)),
        "reference": 10 * np.log10(np.mean(leakage_reference)),
    }


def main():
    parser = argparse.ArgumentParser(description="beam accuracy of the model against double precision")
    parser.add_argument("--matrices", type=int, default=200)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--amplitude", type=float, default=6000.0, help="rms of a channel part")
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    columns = ("loading", "evm_db", "worst_db", "aligned_db", "leak_model_db", "leak_reference_db")
    print(" ".join(f"{name:>17}" for name in columns))
    for ratio in (0.0, 0.001, 0.01, 0.1, 1.0, 10.0):
        result = measure(rng, ratio, arguments.matrices, arguments.amplitude)
        values = (result[key] for key in ("evm", "worst", "aligned", "model", "reference"))
        print(f"{ratio:>17g} " + " ".join(f"{value:17.1f}" for value in values))
    return 0


if __name__ == "__main__":
    sys.exit(main())
