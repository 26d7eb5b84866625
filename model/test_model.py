import filecmp
import io
import os
import tempfile

import numpy as np

from model.accuracy import aligned_error, physical_beams
from model.dump import write_dump
from model.gen_cases import ADJACENT, CASES, INTERLEAVED, loading, random_channel, write_case
from model.precoder_model import Config, Precoder, channel_beats, config_beats, precode, read_hex, run
from model.reference import interference, reference_beams

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
EXPONENT = -12


def good_config(ratio=0.01, scale=0x6000, pairs=ADJACENT):
    lambda_mant, lambda_exp = loading(ratio, EXPONENT)
    return Config(pairs, lambda_mant, lambda_exp, scale)


def feed(precoder, beats):
    for beat in beats:
        precoder.beat(*beat)


def test_beams_against_reference():
    rng = np.random.default_rng(11)
    for ratio in (0.001, 0.01, 0.1):
        config = good_config(ratio)
        for _ in range(8):
            h_re, h_im = random_channel(rng)
            beams = physical_beams(precode(h_re, h_im, EXPONENT, config))
            reference = reference_beams(h_re, h_im, EXPONENT, config)
            error = np.sum(np.abs(beams - reference) ** 2) / np.sum(np.abs(reference) ** 2)
            assert 10 * np.log10(error) < -50
            for user in range(len(ADJACENT)):
                assert 10 * np.log10(aligned_error(beams[:, user], reference[:, user])) < -60
            leakage = interference(h_re, h_im, config, beams)
            expected = interference(h_re, h_im, config, reference)
            assert abs(10 * np.log10(leakage / expected)) < 0.5


def test_no_configuration_drops():
    precoder = Precoder()
    rng = np.random.default_rng(12)
    feed(precoder, channel_beats(*random_channel(rng), EXPONENT))
    assert [event["reason"] for event in precoder.frame_errors] == ["no_config"]
    assert not precoder.outputs
    feed(precoder, config_beats(good_config()))
    feed(precoder, channel_beats(*random_channel(rng), EXPONENT))
    assert len(precoder.outputs) == 512
    assert len(precoder.frame_errors) == 1


def test_refused_map_keeps_previous():
    precoder = Precoder()
    first = good_config(scale=0x6000)
    feed(precoder, config_beats(first))
    refused = good_config(scale=0x2000, pairs=INTERLEAVED)
    refused.pairs[2] = (4, 4)
    feed(precoder, config_beats(refused))
    assert [event["reason"] for event in precoder.frame_errors] == ["config_map"]
    assert precoder.config.scale == 0x6000
    assert precoder.config.pairs == ADJACENT


def test_wrong_lengths_dropped_whole():
    precoder = Precoder()
    rng = np.random.default_rng(13)
    feed(precoder, config_beats(good_config()))
    beats = channel_beats(*random_channel(rng), EXPONENT)
    short = [(tuser, int(index == 99), tdata) for index, (tuser, _, tdata) in enumerate(beats[:100])]
    long = [(tuser, 0, tdata) for tuser, _, tdata in beats] + [(beats[0][0], 1, 0)]
    words = good_config(scale=0x2000).beats()
    feed(precoder, short)
    feed(precoder, long)
    feed(precoder, [(1, 0, words[0]), (1, 0, words[1]), (1, 1, words[1])])
    feed(precoder, [(1, 1, words[0])])
    reasons = [event["reason"] for event in precoder.frame_errors]
    assert reasons == ["channel_length", "channel_length", "config_length", "config_length"]
    assert not precoder.outputs
    assert precoder.config.scale == 0x6000
    feed(precoder, beats)
    assert len(precoder.outputs) == 512


def test_configuration_per_matrix():
    precoder = Precoder()
    rng = np.random.default_rng(14)
    channel = channel_beats(*random_channel(rng), EXPONENT)
    feed(precoder, config_beats(good_config(scale=0x6000)))
    feed(precoder, channel)
    feed(precoder, config_beats(good_config(scale=0xB000, pairs=INTERLEAVED)))
    feed(precoder, channel)
    assert [record["e_out"] for record in precoder.records] == [0, 1]
    assert precoder.records[0]["config"].pairs == ADJACENT
    assert precoder.records[1]["config"].pairs == INTERLEAVED


def test_loading_is_absolute():
    rng = np.random.default_rng(15)
    h_re, h_im = random_channel(rng)
    config = good_config(0.25)
    base = precode(h_re, h_im, EXPONENT, config)["B"]
    smaller = precode(h_re, h_im, EXPONENT - 2, config)["B"]
    assert not np.array_equal(base[0], smaller[0])

    # moving the exponent and the loading together changes nothing
    moved = Config(config.pairs, config.lambda_mant, config.lambda_exp - 4, config.scale)
    same = precode(h_re, h_im, EXPONENT - 2, moved)["B"]
    assert np.array_equal(base[0], same[0]) and np.array_equal(base[1], same[1])


def test_extremes():
    rng = np.random.default_rng(16)
    zero = np.zeros((64, 16), dtype=np.int64)
    record = precode(zero, zero, EXPONENT, Config(ADJACENT, 0, 0, 0x8000))
    assert not record["B"][0].any() and not record["B"][1].any()

    identity = zero.copy()
    identity[np.arange(16), np.arange(16)] = 32767
    record = precode(identity, zero, EXPONENT, good_config(scale=0x8000))
    out_re = record["B"][0]
    assert np.count_nonzero(out_re == 32767) == 16
    assert np.count_nonzero(out_re) == 16

    h_re, h_im = random_channel(rng)
    h_re[:, 5] = 0
    h_im[:, 5] = 0
    record = precode(h_re, h_im, EXPONENT, good_config())
    assert record["users"][2]["zero"] == (False, True)
    assert not record["B"][0][:, 2, 1].any() and record["B"][0][:, 2, 0].any()


def test_widths_hold():
    rng = np.random.default_rng(17)
    for trial in range(60):
        scale = 2.0 ** rng.uniform(0, 15.5, size=16)
        samples = rng.normal(size=(64, 16, 2)) * scale[None, :, None]
        if trial % 3 == 1:
            samples[:, trial % 16] = 0
        if trial % 3 == 2:
            samples[:, 3] = samples[:, 9]
        samples = np.clip(np.round(samples), -32768, 32767).astype(np.int64)
        streams = rng.permutation(16)
        pairs = [(int(streams[2 * user]), int(streams[2 * user + 1])) for user in range(8)]
        lambda_mant = int(rng.integers(0, 65536)) if trial % 2 else 0
        config = Config(pairs, lambda_mant, int(rng.integers(-128, 128)), int(rng.integers(0, 65536)))
        precode(samples[..., 0], samples[..., 1], int(rng.integers(-64, 64)), config)


def test_cases_up_to_date():
    with tempfile.TemporaryDirectory() as scratch:
        for make in CASES:
            case = make()
            write_case(scratch, case)
            for name in ("in.hex", "out.hex", "meta.txt"):
                committed = os.path.join(ROOT, "tests", "cases", case.name, name)
                assert os.path.exists(committed), committed
                assert filecmp.cmp(os.path.join(scratch, case.name, name), committed, shallow=False), committed


def test_hex_replay_and_dump():
    path = os.path.join(ROOT, "tests", "cases", "first_after_reset")
    precoder = run(read_hex(os.path.join(path, "in.hex")))
    with open(os.path.join(path, "out.hex")) as handle:
        expected = [line.split() for line in handle]
    assert [[f"{tuser:02x}", str(tlast), f"{tdata:016x}"] for tuser, tlast, tdata in precoder.outputs] == expected

    text = io.StringIO()
    write_dump(text, precoder)
    keys = {line.split()[0] for line in text.getvalue().splitlines()}
    assert {"matrix", "g", "G", "r", "L", "Z", "f", "WH", "C", "M", "e_out", "B"} <= keys
