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


def outcome(frames, start):
    """Whether the frame sent at `start` came back done or busy."""
    header = frames[start + 25][0]
    return "done" if header & rake_model.DONE_BIT else "busy" if header & rake_model.BUSY_BIT else "passed"


def test_reads_in_flight():
    print("test: reads of different addresses in flight to one node")
    clk = [stim(0), stim(0)] + [stim()] * 1998
    sends = [
        (20, 0x10), (26, 0x0B),    # two reads, each sent again 29 cycles later
        (49, 0x10), (55, 0x0B),
        (78, 0x10), (84, 0x0B),
        (150, 0x11),               # a read that is not sent again for a while
        (170, 0x12), (217, 0x12),  # decided while the buffer holds 0x11
        (221, 0x13),               # and still, long after the fill
        (300, 0x11),               # 0x11 sent again 121 cycles after its busy pass
        (330, 0x13), (444, 0x13),  # the next read, sent again 85 cycles later
    ]
    frames = [(start, [0x88, address, 0x00, 0x00]) for start, address in sends]
    result = rake_model.simulate(clk, ring_lines(520, frames))
    returned = returned_frames(result)
    seen = [outcome(returned, start) for start, address in sends]
    print("  outcomes", seen)
    assert seen == ["busy", "busy", "done", "busy", "busy", "done",
                    "busy", "busy", "busy", "busy", "done", "busy", "done"]
    assert returned[78 + 25][2:] == [0x00, 0x00]
    assert returned[84 + 25][2:] == [0x00, 0xFF]
    assert returned[300 + 25][2:] == [0x00, 0x00]
    assert returned[444 + 25][2:] == [0x00, 0x00]


def test_busy_while_clk_in_reset():
    print("test: writes decided around an rst_n of 300 cycles")
    # rst_n falls at line 401, between ring edges 69 and 70, and rises at
    # line 701, before ring edges 122, 123 and 124
    clk = [stim(0), stim(0)] + [stim()] * 399 + [stim(0)] * 300 + [stim()] * 1300
    writes = [
        (65, [0x40, 0x03, 0x00, 0x11]),   # slice 0 decides at the last edge before the fall
        (61, [0x48, 0x04, 0x00, 0x22]),   # slice 1 at the first edge after it
        (104, [0x58, 0x05, 0x00, 0x33]),  # slice 2 at the second edge after the rise
        (100, [0x60, 0x06, 0x00, 0x44]),  # slice 3 at the third
    ]
    reads = [(180, 0x80, 0x03), (186, 0x88, 0x04), (260, 0x98, 0x05), (266, 0xA0, 0x06)]
    frames = writes + [(start, [byte0, address, 0x00, 0x00]) for start, byte0, address in reads]
    frames += [(start + 40, [byte0, address, 0x00, 0x00]) for start, byte0, address in reads]
    result = rake_model.simulate(clk, ring_lines(400, frames))
    returned = returned_frames(result)
    seen = [outcome(returned, start) for start, frame in writes]
    values = [returned[start + 65][3] for start, byte0, address in reads]
    print("  write outcomes", seen, "values read back", ["%02x" % value for value in values])
    assert seen == ["done", "busy", "busy", "done"]
    assert values == [0x11, 0x40, 0x40, 0x44]


# Nodes in ring order with their hop counts
NODE_HOPS = (("slice0", 0), ("slice1", 1), ("top", 2), ("slice2", 3), ("slice3", 4))


def ring_edge_ps(edge):
    return rake_model.RING_EDGE_PS + rake_model.RING_PERIOD_PS * edge


def first_edge_after(moment_ps):
    return -(-(moment_ps - rake_model.RING_EDGE_PS) // rake_model.RING_PERIOD_PS)


def decided_at(edge, hops):
    """Ring line at which a frame starts so that the node `hops` down the
    ring decides it at ring edge `edge`."""
    return edge - 4 - 5 * hops


def refused_writes_case(offsets=range(1, 11)):
    """rst_n pulses of 200 clk cycles, one for each offset. In each, every
    node decides a write `offset` ring edges after the fall, and a second
    write at the third edge after the rise. Each slice then reads back the
    gain factor of the first write."""
    pulses = []
    frames = []
    lines = [stim(0), stim(0)]
    for index, offset in enumerate(offsets):
        first_edge = 60 + 140 * index
        fall = -(-(ring_edge_ps(first_edge - 1) + 1) // rake_model.CLK_PERIOD_PS)
        rise = fall + 200
        lines += [stim()] * (fall - len(lines)) + [stim(0)] * (rise - fall)
        assert first_edge_after(rake_model.CLK_PERIOD_PS * fall) == first_edge
        third_edge = first_edge_after(rake_model.CLK_PERIOD_PS * rise) + 2

        refused = []
        taken = []
        for node, hops in NODE_HOPS:
            if node == "top":
                early = [0x40 | hops << 3, offset, 0x11, offset]
                late = [0x40 | hops << 3, 0x20 + offset, 0x22, offset]
            else:
                early = [0x40 | hops << 3, offset % 8, 0x00, 0x20 + offset]
                late = [0x40 | hops << 3, (offset + 4) % 8, 0x00, 0x60 + offset]
            refused.append(decided_at(first_edge + offset - 1, hops))
            taken.append(decided_at(third_edge, hops))
            frames += [(refused[-1], early), (taken[-1], late)]

        reads = []
        for position, (node, hops) in enumerate(NODE_HOPS[:2] + NODE_HOPS[3:]):
            read = [0x80 | hops << 3, offset % 8, 0x00, 0x00]
            reads.append(third_edge + 10 + 6 * position)
            frames += [(reads[-1], read), (reads[-1] + 35, read)]
        pulses.append((offset, refused, taken, reads))
    ring_count = 60 + 140 * len(pulses) + 40
    starts = sorted(start for start, frame in frames)
    assert all(later - earlier >= 4 for earlier, later in zip(starts, starts[1:]))
    lines += [stim()] * (ring_count * rake_model.RING_PERIOD_PS // rake_model.CLK_PERIOD_PS + 200 - len(lines))
    return lines, ring_lines(ring_count, frames), pulses


def test_writes_refused_after_clk_reset_falls():
    print("test: writes to every node decided 1 to 10 ring edges after rst_n falls")
    clk, ring, pulses = refused_writes_case()
    result = rake_model.simulate(clk, ring)
    returned = returned_frames(result)
    for offset, refused, taken, reads in pulses:
        early = [outcome(returned, start) for start in refused]
        late = [outcome(returned, start) for start in taken]
        values = [returned[start + 60][3] for start in reads]
        print("  offset %d: early writes %s, writes after the release %s, gains read back %s"
              % (offset, " ".join(early), " ".join(late), " ".join("%02x" % value for value in values)))
        assert early == ["busy"] * 5
        assert late == ["done"] * 5
        assert values == [0x40] * 4


def test_open_scale_write_and_ring_reset():
    print("test: a scale write waiting for the pending register over rst_ring_n")
    clk = [stim(0), stim(0)] + [stim()] * 2498
    clk[800] = stim(words=((0, pilot(0, 0, 0, 100, 0)),))
    for n in range(2):
        clk[1400 + n] = stim(words=((0, symbol(0, 0, 0, WORD_DATA)),))
    frames = [
        (4, [0x50, 0x00, 0x10, 0x00]),    # scales of slice 0 user 0, codes 0 and 1
        (12, [0x50, 0x01, 0x10, 0x00]),
        (20, [0x48, 0x08, 0x00, 0x01]),   # user 0 maps finger 0 alone, in slice 0
        (28, [0x40, 0x08, 0x00, 0x01]),
        (145, [0x50, 0x00, 0x20, 0x00]),  # waits in the pending register for the first symbol
        (170, [0x50, 0x04, 0x06, 0x00]),  # user 1 code 0: done, then open behind it
        (300, [0x90, 0x04, 0x00, 0x00]),  # noise of user 1 code 0 after the direct write
        (330, [0x90, 0x04, 0x00, 0x00]),
    ]
    lines = ring_lines(400, frames)
    for cycle in (210, 211):
        lines[cycle] &= ~(1 << 9)
    result = rake_model.simulate(clk, lines)
    returned = returned_frames(result)
    print("  scale writes", outcome(returned, 145), outcome(returned, 170), "noise read", returned[355])
    assert outcome(returned, 145) == "done"
    assert outcome(returned, 170) == "done"
    assert returned[355] == [0x84, 0x04, 0x00, 0x00]


def test_read_just_before_clk_reset():
    print("test: a read carried out 47.7 ns before rst_n falls")
    # Slice 2 decides the read at ring edge 99 and carries it out in clk
    # cycle 575. rst_n falls at line 581, after the ring side's first
    # acknowledge flop and before the read buffer is filled.
    clk = [stim(0), stim(0)] + [stim()] * 579 + [stim(0)] * 6 + [stim()] * 1413
    frames = [(10, [0x58, 0x05, 0x00, 0xA7]), (80, [0x98, 0x05, 0x00, 0x00]), (120, [0x98, 0x05, 0x00, 0x00])]
    result = rake_model.simulate(clk, ring_lines(200, frames))
    returned = returned_frames(result)
    print("  read frames", returned[105], returned[145])
    assert outcome(returned, 80) == "busy"
    assert returned[145] == [0x84, 0x05, 0x00, 0xA7]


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
    test_reads_in_flight,
    test_busy_while_clk_in_reset,
    test_writes_refused_after_clk_reset_falls,
    test_open_scale_write_and_ring_reset,
    test_read_just_before_clk_reset,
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
