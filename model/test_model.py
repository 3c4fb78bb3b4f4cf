#!/usr/bin/env python3
# Reference model self-check

import cmath
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rake_model  # noqa: E402


def stim(rst_n=1, words=()):
    line = rst_n << 328
    for stream, word in words:
        line |= 1 << (320 + stream) | word << (40 * stream)
    return line


def pilot(user, finger, parity, estimate_i, estimate_q):
    return 1 << 39 | parity << 38 | finger << 35 | user << 32 | (estimate_q & 0xFFFF) << 16 | (estimate_i & 0xFFFF)


def symbol(user, finger, pair, data):
    return pair << 38 | finger << 35 | user << 32 | data


def ring_lines(count, frames):
    lines = [0] + [1 << 9] * (count - 1)
    for start, frame in frames:
        for offset, byte in enumerate(frame):
            lines[start + offset] |= 0x100 | byte
    return lines


def returned_frames(result):
    return {cycle: frame for cycle, frame in result.frames}


# Fingers 0, 1, 4 and 5 on slice stream 0, fingers 2, 3, 6 and 7 on stream 1
STREAM_FINGERS = ((0, 2), (1, 3), (4, 6), (5, 7))

PILOT_CYCLE = 800
WORD_CYCLE = 810
LAST_WORD_CYCLE = WORD_CYCLE + 3

# Code 0 sample (30, -10), code 1 sample (-50, 70)
WORD_DATA = 0x46CEF61E


def one_word_stimulus():
    lines = [stim(0), stim(0)] + [stim()] * 1498
    for step, (finger_a, finger_b) in enumerate(STREAM_FINGERS):
        lines[PILOT_CYCLE + step] = stim(words=((0, pilot(0, finger_a, 0, 100, 0)),
                                                (1, pilot(0, finger_b, 0, 100, 0))))
        lines[WORD_CYCLE + step] = stim(words=((0, symbol(0, finger_a, 0, WORD_DATA)),
                                               (1, symbol(0, finger_b, 0, WORD_DATA))))
    return lines


def scale_frames():
    # Scale 1000 for codes 0 and 1 of slice 0 user 0, at the top (hop 2)
    return [(4, [0x50, 0x00, 0x03, 0xE8]), (40, [0x50, 0x01, 0x03, 0xE8])]


def noise_frames():
    # Read the noise of code 1 after both symbols, once to start the read and once to collect it
    return [(160, [0x90, 0x01, 0x00, 0x00]), (200, [0x90, 0x01, 0x00, 0x00])]


def test_isolated_word_latency_and_arithmetic():
    print("test: one word of slice 0 user 0 on eight fingers")
    result = rake_model.simulate(one_word_stimulus(), ring_lines(260, scale_frames() + noise_frames()))
    frames = returned_frames(result)
    print("  ring frames returned", sorted((cycle, frame[0]) for cycle, frame in frames.items()))
    assert frames[29] == [0x44, 0x00, 0x03, 0xE8]
    assert frames[65] == [0x44, 0x01, 0x03, 0xE8]

    for cycle, source, stream, data in result.llr:
        print("  LLR cycle %d source %d stream %d data %08x" % (cycle, source, stream, data))
    assert len(result.llr) == 2
    first, second = result.llr

    # Code 0: 8 fingers of (30, -10) against h = (100, 0) give z = (24000, -8000),
    # A = 80000 and R = 20000, so the decision is (1, -1), z_i = 375, z_q = -125
    # and r = 312. LLRs 375, 249, -125 and 499 times 1000 >> 12 are 91, 60, -31, 121.
    assert first[1] == LAST_WORD_CYCLE
    assert first[2] == 0
    assert first[0] - LAST_WORD_CYCLE in (17, 18)
    assert first[3] == 0x79E13C5B

    # Code 1 uses the updated estimate: G = 64 shifts e by 11, so
    # e = (-2560, 5120) gives h = (98, 2). Then z = (-38080, 55680), R = 19216,
    # decision (-1, 3), z_i = -595, z_q = 870, r = 300, LLRs -595, 5, 1140, -270
    # saturate or round to -128, 1, 127, -66.
    assert second[1] == LAST_WORD_CYCLE
    assert second[2] == 0
    assert second[0] - LAST_WORD_CYCLE in (25, 26)
    assert second[0] - first[0] == 8
    assert second[3] == 0xBE7F0180

    # Noise of code 1: e = (-595 + 300, 870 - 900), (87025 + 900) >> 4 = 5495 and
    # 0 + (5495 >> 4) = 343
    assert frames[185] == [0x82, 0x01, 0x00, 0x00]
    assert frames[225] == [0x84, 0x01, 0x01, 0x57]


def test_missing_scale_is_an_error():
    print("test: a symbol without its scale stops the model")
    try:
        rake_model.simulate(one_word_stimulus(), ring_lines(260, []))
    except rake_model.ModelError as error:
        print("  raised:", error)
        assert "user-code 0x00" in str(error)
        assert "cycle %d" % (LAST_WORD_CYCLE + 14) in str(error)
        return
    raise AssertionError("no error for a scale that was never written")


def test_ring_frames():
    print("test: ring write, read, resend and an unclaimed frame")
    clk = [stim(0), stim(0)] + [stim()] * 1498
    frames = [
        (10, [0x40, 0x03, 0x00, 0x5A]),   # write G of user 3 in slice 0
        (60, [0x80, 0x03, 0x00, 0x00]),   # read it back, first busy
        (120, [0x80, 0x03, 0x00, 0x00]),  # resend
        (200, [0x78, 0x11, 0x22, 0x33]),  # write with hop count 7
    ]
    result = rake_model.simulate(clk, ring_lines(250, frames))
    print("  ring out", ["%d:%02x" % pair for pair in result.ring_out])

    # Five nodes of five cycles each
    out = dict(result.ring_out)
    assert [out.get(cycle) for cycle in range(35, 39)] == [0x44, 0x03, 0x00, 0x5A]
    assert [out.get(cycle) for cycle in range(85, 89)] == [0x82, 0x03, 0x00, 0x00]
    assert [out.get(cycle) for cycle in range(145, 149)] == [0x84, 0x03, 0x00, 0x5A]
    assert [out.get(cycle) for cycle in range(225, 229)] == [0x50, 0x11, 0x22, 0x33]
    assert len(result.ring_out) == 16


def test_update_settles_for_every_gain_range():
    print("test: decision loop of eight fingers on clean 16QAM at the edges of each shift range")
    rng = random.Random(5)
    for gain in (1, 63, 64, 127, 128, 255):
        unit = 8 if gain == 1 else 24
        channels = [cmath.rect(0.8 * unit, rng.uniform(0.0, 6.283)) for _ in range(8)]
        target = [256 * channel / gain for channel in channels]
        estimates = [(round(value.real), round(value.imag)) for value in target]
        wrong = 0
        for step in range(400):
            point = complex(rng.choice((-3, -1, 1, 3)), rng.choice((-3, -1, 1, 3)))
            slot = rake_model.Slot()
            slot.user, slot.ridx, slot.rcode, slot.rpar, slot.pick = 0, 0, 0, 0, step
            slot.gain, slot.mask, slot.source = gain, 0xFF, step
            slot.words = []
            for channel in channels:
                sample = point * channel
                slot.words.append((round(sample.imag) & 0xFF) << 8 | (round(sample.real) & 0xFF))
            slot.estimate_i = [value[0] for value in estimates]
            slot.estimate_q = [value[1] for value in estimates]
            rake_model.Slice(0).combine(slot)
            if (slot.cmb.level_i, slot.cmb.level_q) != (point.real, point.imag):
                wrong += 1
            estimates = [(value_i, value_q) for _, value_i, value_q in slot.updates]
        error = max(abs(complex(*value) - goal) for value, goal in zip(estimates, target))
        print("  G %3d: shift %d, %d wrong decisions, largest estimate error %.1f of %.0f"
              % (gain, rake_model.update_shift(gain), wrong, error, abs(target[0])))
        assert wrong == 0
        assert error < 0.1 * abs(target[0]) + 2


TESTS = [
    test_isolated_word_latency_and_arithmetic,
    test_missing_scale_is_an_error,
    test_ring_frames,
    test_update_settles_for_every_gain_range,
]


if __name__ == "__main__":
    failed = 0
    for test in TESTS:
        try:
            test()
            print("PASS", test.__name__)
        except Exception as error:
            failed += 1
            where = traceback.extract_tb(error.__traceback__)[-1]
            print("FAIL %s at %s line %d: %s %s" % (test.__name__, os.path.basename(where.filename),
                                                    where.lineno, where.line, error))
    print("%d of %d tests passed" % (len(TESTS) - failed, len(TESTS)))
    sys.exit(1 if failed else 0)
