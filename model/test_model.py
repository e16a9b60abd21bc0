#!/usr/bin/env python3
import os
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import acs_model as model  # noqa: E402
import aisgen  # noqa: E402


def octet_bits(octets):
    return [(octet >> position) & 1 for octet in octets for position in range(8)]


# crc

def test_crc_check_value():
    # CRC-16/IBM-SDLC (X.25) check value and residue, CRC RevEng catalogue
    text = list(b"123456789")
    assert model.crc_x25_bits(octet_bits(text)) ^ 0xFFFF == 0x906E
    assert aisgen.frame_check(text) == 0x906E
    fcs = 0x906E
    assert model.crc_x25_bits(octet_bits(text + [fcs & 0xFF, fcs >> 8])) == model.CRC_RESIDUE


def test_crc_generator_matches_model():
    rng = np.random.default_rng(1)
    for length in (2, 7, 21, 28):
        octets = [int(value) for value in rng.integers(0, 256, length)]
        fcs = aisgen.frame_check(octets)
        assert model.crc_x25_bits(octet_bits(octets)) ^ 0xFFFF == fcs
        assert model.frame_valid(octet_bits(octets + [fcs & 0xFF, fcs >> 8]))


# line coding

def decode_levels(levels):
    bits = aisgen.nrzi_decode(levels, levels[0])
    return model.hdlc_frames(bits, range(len(bits)))


def test_nrzi_hdlc_round_trip():
    rng = np.random.default_rng(2)
    payloads = [[0xFF] * 21, [0x7E] * 10, [0x00, 0x00], [int(value) for value in rng.integers(0, 256, 28)]]
    payloads += [aisgen.position_report(rng) for _ in range(20)]
    for payload in payloads:
        frames = decode_levels(aisgen.nrzi(aisgen.frame_bits(payload)))
        valid = [bits for end, bits in frames if model.frame_valid(bits)]
        assert len(valid) == 1
        assert model.pack_bytes(valid[0])[:-2] == payload


def test_stuffing():
    body = [1] * 12
    assert aisgen.stuff(body) == [1] * 5 + [0] + [1] * 5 + [0] + [1, 1]
    assert aisgen.unstuff(aisgen.stuff(body)) == body


def test_abort_and_length_limit():
    payload = [0x55] * 20
    body = aisgen.stuff(octet_bits(payload + [0, 0]))
    aborted = aisgen.FLAG + body[:40] + [1] * 7 + body[40:] + aisgen.FLAG
    assert model.hdlc_frames(aborted, range(len(aborted))) == []

    long_payload = [0x11] * 29
    fcs = aisgen.frame_check(long_payload)
    bits = aisgen.FLAG + aisgen.stuff(octet_bits(long_payload + [fcs & 0xFF, fcs >> 8])) + aisgen.FLAG
    assert model.hdlc_frames(bits, range(len(bits))) == []

    payload = [0x11] * 28
    fcs = aisgen.frame_check(payload)
    bits = aisgen.FLAG + aisgen.stuff(octet_bits(payload + [fcs & 0xFF, fcs >> 8])) + aisgen.FLAG
    frames = model.hdlc_frames(bits, range(len(bits)))
    assert len(frames) == 1 and model.frame_valid(frames[0][1])


def test_single_transmitter_decodes():
    rng = np.random.default_rng(3)
    for _ in range(10):
        transmitters = aisgen.collision(rng, 1, amplitude=50.0, spread_db=0.0)
        samples = aisgen.slot_samples(rng, transmitters, 3.0)
        messages = model.redetect(samples[:, 0, 0], samples[:, 0, 1])
        assert transmitters[0].payload in [message.payload for message in messages]


# seeds

def test_seed_normalization():
    column_re = np.array([1 << 20, 0, -5, 0, 0, 0, 0, 0], dtype=np.int64)
    column_im = np.array([0, -(1 << 19), 0, 0, 0, 0, 0, 0], dtype=np.int64)
    seed_re, seed_im = model.normalize_seed(column_re, column_im)
    assert list(seed_re[:3]) == [8192, 0, -1]
    assert seed_im[1] == -4096

    # ~v for negatives: -8192 gives 8191, so h = 12 and the column doubles
    seed_re, seed_im = model.normalize_seed(np.array([-8192, 3] + [0] * 6), np.zeros(8, dtype=np.int64))
    assert list(seed_re[:2]) == [-16384, 6]
    seed_re, seed_im = model.normalize_seed(np.array([-16384] + [0] * 7), np.zeros(8, dtype=np.int64))
    assert seed_re[0] == -16384

    seed_re, seed_im = model.normalize_seed(np.zeros(8, dtype=np.int64), np.zeros(8, dtype=np.int64))
    assert not seed_re.any() and not seed_im.any()

    rng = np.random.default_rng(4)
    for _ in range(200):
        scale = 1 << int(rng.integers(0, 31))
        column_re = rng.integers(-scale, scale, 8)
        column_im = rng.integers(-scale, scale, 8)
        seed_re, seed_im = model.normalize_seed(column_re, column_im)
        values = np.concatenate([seed_re, seed_im])
        assert values.min() >= -16384 and values.max() <= 16383


def test_seed_column_is_hermitian():
    rng = np.random.default_rng(5)
    samples = rng.integers(-128, 128, (512, 8, 2))
    cov_re, cov_im = model.covariance(samples)
    complex_samples = samples[:, :, 0] + 1j * samples[:, :, 1]
    for source in range(8):
        column_re, column_im = model.seed_column(cov_re, cov_im, source)
        expected = (complex_samples * np.conj(complex_samples[:, source:source + 1])).sum(axis=0)
        assert np.array_equal(column_re, expected.real.astype(np.int64))
        assert np.array_equal(column_im, expected.imag.astype(np.int64))


# sweeps

def reference_sweep(acc_re, acc_im, sample_re, sample_im, mu, r2, delay):
    acc_re = acc_re.copy()
    acc_im = acc_im.copy()
    waiting = []
    for index in range(model.SLOT_INSTANTS):
        while waiting and waiting[0][0] <= index - delay:
            _, delta_re, delta_im = waiting.pop(0)
            acc_re = np.clip(acc_re - delta_re, -(1 << 23), (1 << 23) - 1)
            acc_im = np.clip(acc_im - delta_im, -(1 << 23), (1 << 23) - 1)
        x_re = sample_re[index]
        x_im = sample_im[index]
        weight_re = acc_re >> 8
        weight_im = acc_im >> 8
        partial_re = [int(weight_re[a] * x_re[a] + weight_im[a] * x_im[a]
                          + weight_re[a + 1] * x_re[a + 1] + weight_im[a + 1] * x_im[a + 1]) >> 6
                      for a in range(0, 8, 2)]
        partial_im = [int(weight_re[a] * x_im[a] - weight_im[a] * x_re[a]
                          + weight_re[a + 1] * x_im[a + 1] - weight_im[a + 1] * x_re[a + 1]) >> 6
                      for a in range(0, 8, 2)]
        beam_re = min(max(sum(partial_re) >> 6, -32768), 32767)
        beam_im = min(max(sum(partial_im) >> 6, -32768), 32767)
        modulus = (beam_re * beam_re + beam_im * beam_im) >> 8
        difference = min(max(modulus - r2, -32768), 32767)
        gain = min(max((difference * mu) >> 16, -32768), 32767)
        error_re = min(max((beam_re * gain) >> 8, -32768), 32767)
        error_im = min(max((beam_im * gain) >> 8, -32768), 32767)
        waiting.append((index, (x_re * error_re + x_im * error_im) >> 2, (x_im * error_re - x_re * error_im) >> 2))
    for _, delta_re, delta_im in waiting:
        acc_re = np.clip(acc_re - delta_re, -(1 << 23), (1 << 23) - 1)
        acc_im = np.clip(acc_im - delta_im, -(1 << 23), (1 << 23) - 1)
    return acc_re, acc_im


def test_sweep_matches_sample_by_sample():
    rng = np.random.default_rng(6)
    saturated = False
    for delay in (16, 8):
        for mu, r2, amplitude in ((32768, 1024, 60), (65535, 0, 127), (65535, 65535, 127), (200, 4096, 30)):
            samples = rng.integers(-amplitude, amplitude + 1, (512, 8, 2))
            acc_re = rng.integers(-(1 << 23), 1 << 23, (3, 8))
            acc_im = rng.integers(-(1 << 23), 1 << 23, (3, 8))
            fast = model.update_sweep(acc_re, acc_im, samples[:, :, 0], samples[:, :, 1], mu, r2, delay)
            for source in range(3):
                slow = reference_sweep(acc_re[source], acc_im[source], samples[:, :, 0], samples[:, :, 1],
                                       mu, r2, delay)
                assert np.array_equal(fast[0][source], slow[0])
                assert np.array_equal(fast[1][source], slow[1])
                saturated |= bool(np.abs(slow[0]).max() >= (1 << 23) - 1)
    assert saturated


# framing

def instant_beats(channel, start, value=1):
    return aisgen.sample_beats(channel, start, [(value, -value)] * 8)


def test_framing_rules():
    beats = [aisgen.config_beat(0, 100, 200, 3, 7)]
    beats += instant_beats(0, 0) * 5
    beats += instant_beats(0, 1) + instant_beats(0, 0) * 511
    beats += [model.Beat(0, 0, 1, 0)]
    beats += [instant_beats(0, 0)[0], aisgen.config_beat(0, 1, 2, 12, 0)]
    beats += [instant_beats(0, 0)[0], instant_beats(1, 0)[1]]
    beats += [instant_beats(0, 0)[0], instant_beats(0, 0)[0]]
    beats += instant_beats(0, 1) + instant_beats(0, 0) * 100
    beats += instant_beats(0, 1) + instant_beats(0, 0) * 600
    beats += instant_beats(0, 1)
    framing = model.frame_stream(beats, 1)
    assert [(job.number, job.mu, job.r2, job.sources, job.sweeps) for job in framing.jobs] == [(0, 100, 200, 3, 7)]
    assert len(framing.jobs[0].samples) == 512
    kinds = [kind for _, kind in framing.events]
    assert kinds.count("malformed") == 4 and kinds.count("discard") == 2


def test_field_clamps():
    for fields, lane_mults, expected in (((12, 200), 1, (8, 127)), ((12, 200), 2, (8, 200)),
                                         ((0, 0), 2, (1, 1)), ((15, 255), 2, (8, 255))):
        beats = [aisgen.config_beat(1, 0, 0, *fields)]
        beats += instant_beats(1, 1) + instant_beats(1, 0) * 511 + instant_beats(1, 1)
        job = model.frame_stream(beats, lane_mults).jobs[0]
        assert (job.channel, job.sources, job.sweeps) == (1,) + expected


def test_message_words():
    words = model.message_words(0, 1, 4095, 5, 1, [1, 2, 3, 4, 5])
    assert words == [(1, 0, 0x7FFEC005), (0, 0, 0x04030201), (0, 1, 0x00000005)]


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print("PASS %s" % name)
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc()
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
