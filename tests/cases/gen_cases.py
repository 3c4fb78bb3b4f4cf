#!/usr/bin/env python3
# Test case generator

import argparse
import heapq
import math
import os
import random
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import rake_model  # noqa: E402

CLK_PS = 8680
RING_PS = 50000
RING_APPLY_PS = 1111
RING_EDGE_PS = 26111

SLICES = 4
USERS = 8
FINGERS = 8
SLOT_WORDS = 1920
SLOT_CHIPS = 2560
REAL_CHIP = 30
IDLE_CYCLES = 76800
DELIVERY_LIMIT = 20

HOPS = {"slice0": 0, "slice1": 1, "top": 2, "slice2": 3, "slice3": 4}
NODE_DELAY = 5
RING_DELAY = 5 * NODE_DELAY
WRITE = 1
READ = 2
DONE = 0x04
BUSY = 0x02
FLIGHT_PASSES = 8
FLIGHT_BOUND = 4

GAIN_BASE = 0x00
MAP_BASE = 0x08
SEQUENCE_ERRORS = 0x10
MISSING_FINGERS = 0x11
FORCED_READS = 0x12
OVERFLOWS = 0x13
SKIP_BASE = 0x80
LATE_READS = (("slice0", GAIN_BASE + 2, 40), ("slice1", MAP_BASE + 0, 45), ("top", SKIP_BASE, 70),
              ("slice2", GAIN_BASE + 4, 100), ("slice3", MAP_BASE + 7, 200))
LATE_PASSES = 4

LEVELS = (-3, -1, 1, 3)
OUTER_LEVELS = (-3, 3)
WORD_BITS = (1 << 40) - 1
DATA_BITS = (1 << 320) - 1


def word_chip(n):
    """Chip after the pilot on which word n of a slot completes."""
    return 4 * (n // 3) + (2 if n % 3 == 0 else 4)


def word_pair(n):
    return 1 if n % 3 == 2 else 0


def ring_at(cycle):
    """First ring cycle whose line is applied at or after clk line `cycle`."""
    return max(0, -(-(CLK_PS * cycle - RING_APPLY_PS) // RING_PS))


def clk_at(ring_cycle):
    """First clk cycle whose line is applied at or after ring line `ring_cycle`."""
    return -(-(RING_APPLY_PS + RING_PS * ring_cycle) // CLK_PS)


def transfer_cycle(node, start):
    """clk cycle in which the clk side carries out a transfer that a frame
    entering the ring at `start` opens in an idle node, from the interface
    specification's node timing and two-flop synchronizer."""
    decide = start + NODE_DELAY * HOPS[node] + 4
    request_ps = RING_EDGE_PS + RING_PS * decide
    first_edge = -(-(request_ps - CLK_PS // 2) // CLK_PS)
    return first_edge + 2


def scale_address(slice_, user, code):
    return (slice_ >> 1) << 6 | (slice_ & 1) << 5 | user << 2 | code


def slice_node(slice_):
    return "slice%d" % slice_


def to_byte(value):
    return max(-128, min(127, value)) & 0xFF


class Finger:
    """One finger of one user: its stream, channel and symbol samples."""

    def __init__(self, case, slice_, user, finger, gain, noisy=False, size=1.0, noise=None, full=False):
        self.case = case
        self.slice = slice_
        self.user = user
        self.finger = finger
        self.stream = 2 * slice_ + (finger >> 1 & 1)
        self.alpha = gain / 256.0

        # Size the channel so that the outer points use most of the 8 bits,
        # or the given fraction of that. A full channel takes the whole
        # range, still drawing its size so that the other draws stay put.
        rng = case.rng
        limit = 124.0 * 256.0 / (3.0 * math.sqrt(2.0) * gain)
        drawn = rng.uniform(0.55, 1.0)
        magnitude = limit * (1.0 if full else drawn) * size
        angle = rng.uniform(0.0, 2.0 * math.pi)
        self.channel = complex(magnitude * math.cos(angle), magnitude * math.sin(angle))
        self.noise = rng.uniform(3.0, 8.0)
        if noisy:
            self.noise = rng.uniform(25.0, 35.0)
        if noise is not None:
            self.noise = rng.uniform(*noise)

    def pilot(self, parity):
        rng = self.case.rng
        error = complex(rng.gauss(0.0, 0.02), rng.gauss(0.0, 0.02))
        estimate = self.channel * (1.0 + error)
        data = (int(round(estimate.imag)) & 0xFFFF) << 16 | (int(round(estimate.real)) & 0xFFFF)
        return 1 << 39 | (parity & 1) << 38 | self.finger << 35 | self.user << 32 | data

    def symbol(self, slot, n):
        rng = self.case.rng
        pair = word_pair(n)
        data = 0
        for half in range(2):
            point = self.case.point(self.slice, self.user, slot, n, 2 * pair + half)
            sample = point * self.channel * self.alpha
            sample_i = int(round(sample.real + rng.gauss(0.0, self.noise)))
            sample_q = int(round(sample.imag + rng.gauss(0.0, self.noise)))
            data |= (to_byte(sample_q) << 8 | to_byte(sample_i)) << (16 * half)
        return pair << 38 | self.finger << 35 | self.user << 32 | data


class RingOp:
    """One ring access, sent again for as long as it comes back busy."""

    def __init__(self, byte0, address, data, earliest, label, pinned=False, resend=True, tries=1):
        self.byte0 = byte0
        self.address = address
        self.data = data
        self.earliest = earliest
        self.label = label
        self.pinned = pinned
        self.resend = resend
        self.tries = tries
        self.attempts = []
        self.outcomes = []
        self.reply = None

    def frame(self):
        return [self.byte0, self.address, self.data >> 8 & 0xFF, self.data & 0xFF]

    @property
    def command(self):
        return self.byte0 >> 6

    def gap(self):
        """Ring cycles from one attempt to the next: a read waits for its
        transfer, a write for its busy frame to come back."""
        return 12 if self.command == READ else RING_DELAY + 4


class Probe:
    """Record what the model does inside a run, for the checks of a case:
    every slot as (slice, user, ridx, rcode, mask, seed, pick cycle), every
    symbol of the LLR units as (unit, user-code, noise before, noise sample,
    saturated, scale, LLR values), and every deskew read of a contributing
    finger that meets the write of its own address as (slice, finger, user,
    ridx, rcode, word). Each change of a user's flags is kept as (slice,
    user, first cycle, run, lead, ready), each sequence error as (slice,
    edge of its word, count before it), each overflow as (slice, edge of
    its word, user, finger, read index, ahead flag), and each slot's
    estimate updates as (slice, user, gain, [(finger, h_i, h_q)])."""

    def __init__(self):
        self.slots = []
        self.symbols = []
        self.collisions = []
        self.states = []
        self.sequence_errors = []
        self.overflows = []
        self.updates = []
        self.edge = None
        self.word = None

    def __enter__(self):
        self.combine = rake_model.Slice.combine
        self.clock = rake_model.LlrUnit.clock
        self.read_half = rake_model.Slice.read_half
        self.evaluate = rake_model.Slice.evaluate
        self.take_word = rake_model.Slice.take_word
        self.count = rake_model.Slice.count
        probe = self

        # A word written at the edge of the read went out at the port two
        # cycles before
        def read_half(slice_, slot, half, edge):
            address = slot.user * 64 + half * 32 + (slot.ridx & 31)
            for lane in range(rake_model.LANES):
                entry = slice_.sram[lane][address]
                finger = lane + 4 * half
                if entry is not None and slot.mask >> finger & 1 and entry[1] + 2 == edge:
                    probe.collisions.append((slice_.index, finger, slot.user, slot.ridx, slot.rcode, entry[0]))
            return probe.read_half(slice_, slot, half, edge)

        def combine(slice_, slot):
            probe.combine(slice_, slot)
            probe.slots.append((slice_.index, slot.user, slot.ridx, slot.rcode, slot.mask, slot.seed, slot.pick))
            probe.updates.append((slice_.index, slot.user, slot.gain,
                                  [(index % FINGERS, h_i, h_q) for index, h_i, h_q in slot.updates]))

        def clock(unit, edge, *others):
            band = unit.band
            if band is not None:
                scale, noise = unit.sram[band.address]
                if unit.pending is not None and unit.pending[0] == band.address and band.first:
                    scale = unit.pending[1]
                error_i = band.z_i - band.r * band.level_i
                error_q = band.z_q - band.r * band.level_q
                sample = (error_i * error_i + error_q * error_q) >> 4
                values = rake_model.axis_llrs(band.z_i, band.r) + rake_model.axis_llrs(band.z_q, band.r)
                probe.symbols.append((unit.index, band.address, noise, min(sample, 0xFFFF), sample > 0xFFFF,
                                      scale, values))
            return probe.clock(unit, edge, *others)

        # Flags set at an edge hold from the next cycle on
        def evaluate(slice_, user, edge):
            probe.evaluate(slice_, user, edge)
            probe.states.append((slice_.index, user, edge + 1, slice_.run[user], slice_.lead[user],
                                 slice_.ready[user]))

        # Sequence errors are counted only while a word is taken
        def take_word(slice_, edge, stream, word, *others):
            probe.edge = edge
            probe.word = word
            return probe.take_word(slice_, edge, stream, word, *others)

        def count(slice_, counter):
            if counter == rake_model.SEQUENCE_ERRORS:
                probe.sequence_errors.append((slice_.index, probe.edge, slice_.counters[counter]))
            if counter == rake_model.OVERFLOWS:
                user = probe.word >> 32 & 7
                finger = probe.word >> 35 & 7
                probe.overflows.append((slice_.index, probe.edge, user, finger, slice_.ridx[user],
                                        slice_.ahead[user * FINGERS + finger]))
            return probe.count(slice_, counter)

        rake_model.Slice.combine = combine
        rake_model.LlrUnit.clock = clock
        rake_model.Slice.read_half = read_half
        rake_model.Slice.evaluate = evaluate
        rake_model.Slice.take_word = take_word
        rake_model.Slice.count = count
        return self

    def __exit__(self, *failure):
        rake_model.Slice.combine = self.combine
        rake_model.LlrUnit.clock = self.clock
        rake_model.Slice.read_half = self.read_half
        rake_model.Slice.evaluate = self.evaluate
        rake_model.Slice.take_word = self.take_word
        rake_model.Slice.count = self.count
        return False


class Case:
    def __init__(self, name, seed, cycles):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.cycles = cycles
        self.ring_cycles = (CLK_PS * cycles - RING_APPLY_PS) // RING_PS
        self.rst = bytearray(b"\x01") * cycles
        self.words = [dict() for _ in range(2 * SLICES)]
        self.pending = [[] for _ in range(2 * SLICES)]
        self.sequence = 0
        self.ring_rst = bytearray(b"\x01") * self.ring_cycles
        self.ring_busy = bytearray(self.ring_cycles)
        self.ops = []
        self.points = {}
        self.levels = LEVELS
        self.notes = []
        self.checks = []
        self.result = None
        self.waits = []

        # Reset both domains at the start
        self.reset_main(0, 8)
        self.reset_ring(0, 2)

    # Resets

    def reset_main(self, start, length):
        for cycle in range(start, start + length):
            self.rst[cycle] = 0

    def reset_ring(self, start, length):
        """Hold rst_ring_n low for `length` lines and return the first line
        that the ring accepts again. The two lines after the release are
        still ignored, because the reset synchronizer releases the nodes
        at the second edge."""
        for cycle in range(start, start + length):
            self.ring_rst[cycle] = 0
        for cycle in range(start, min(start + length + 2, self.ring_cycles)):
            self.ring_busy[cycle] = 1
        return start + length + 2

    # Symbol streams

    def point(self, slice_, user, slot, n, code):
        key = (slice_, user, slot, n, code)
        if key not in self.points:
            self.points[key] = complex(self.rng.choice(self.levels), self.rng.choice(self.levels))
        return self.points[key]

    def place(self, stream, cycle, word):
        if cycle in self.words[stream]:
            raise ValueError("%s: stream %d cycle %d used twice" % (self.name, stream, cycle))
        if cycle >= self.cycles:
            raise ValueError("%s: stream %d cycle %d beyond the run" % (self.name, stream, cycle))
        self.words[stream][cycle] = word

    def release(self, stream, cycle, word, slack=DELIVERY_LIMIT):
        """Hand a word to the despreader queue of its stream: it goes out
        at `cycle` or within `slack` cycles after it."""
        self.sequence += 1
        heapq.heappush(self.pending[stream], (cycle, cycle + slack, self.sequence, word))

    def finger_slot(self, finger, slot, start, chip, first=0, last=SLOT_WORDS - 1, pilot=True,
                    slack=DELIVERY_LIMIT, delays=None, clock=None):
        """Release the pilot and words `first` to `last` of one finger's slot,
        whose pilot completes at cycle `start`, with `chip` cycles a chip.
        A `clock` gives instead the cycle of each chip after the pilot."""
        clock = clock or (lambda chips: start + int(round(chip * chips)))
        if pilot:
            self.release(finger.stream, clock(0), finger.pilot(slot & 1), slack)
        for n in range(first, last + 1):
            extra = delays(n) if delays else 0
            self.release(finger.stream, clock(word_chip(n)) + extra, finger.symbol(slot, n), slack)

    def deliver(self):
        """Send every released word in deadline order, one a cycle a stream."""
        for stream in range(2 * SLICES):
            queue = self.pending[stream]
            ready = []
            cycle = 0
            while queue or ready:
                if not ready:
                    cycle = max(cycle, queue[0][0])
                while queue and queue[0][0] <= cycle:
                    release, deadline, sequence, word = heapq.heappop(queue)
                    heapq.heappush(ready, (deadline, sequence, release, word))
                if cycle not in self.words[stream]:
                    deadline, sequence, release, word = heapq.heappop(ready)
                    if cycle > deadline:
                        raise ValueError("%s: stream %d word released at %d goes out at %d, after %d"
                                         % (self.name, stream, release, cycle, deadline))
                    self.place(stream, cycle, word)
                    self.waits.append((stream, release, cycle))
                cycle += 1
            self.pending[stream] = []

    # Register ring

    def ring_op(self, node, command, address, data=0, earliest=0, label="", **options):
        byte0 = command << 6 | HOPS[node] << 3
        op = RingOp(byte0, address, data, earliest, label or "%s %s 0x%02x" % (
            node, "write" if command == WRITE else "read", address), **options)
        if command == READ:
            op.tries = max(op.tries, 2)
        self.ops.append(op)
        return op

    def write(self, node, address, data, earliest=0, **options):
        return self.ring_op(node, WRITE, address, data, earliest, **options)

    def read(self, node, address, earliest=0, **options):
        return self.ring_op(node, READ, address, 0, earliest, **options)

    def raw_frame(self, byte0, address, data, earliest, label, **options):
        op = RingOp(byte0, address, data, earliest, label, resend=False, **options)
        self.ops.append(op)
        return op

    def free_at(self, start):
        return start + 4 <= self.ring_cycles and not any(self.ring_busy[start:start + 4])

    def occupy(self, op, start):
        for index, byte in enumerate(op.frame()):
            self.ring_busy[start + index] = 1
        op.attempts.append(start)

    def lay_out(self):
        """Give every attempt that has none yet the first free frame slot."""
        for op in self.ops:
            while len(op.attempts) < op.tries:
                start = op.earliest if not op.attempts else max(op.earliest, op.attempts[-1] + op.gap())
                if op.pinned and not op.attempts:
                    if not self.free_at(start):
                        raise ValueError("%s: pinned frame %s at ring cycle %d collides"
                                         % (self.name, op.label, start))
                else:
                    while not self.free_at(start):
                        start += 1
                        if start + 4 > self.ring_cycles:
                            raise ValueError("%s: no room on the ring for %s" % (self.name, op.label))
                self.occupy(op, start)

    def ring_bytes(self):
        data = {}
        for op in self.ops:
            for start in op.attempts:
                for index, byte in enumerate(op.frame()):
                    data[start + index] = byte
        return data

    # Lines and the model

    def stim_lines(self, cycles=None):
        """Lines of stim.hex. A stream that is not valid carries random data,
        and while rst_n is low the valid bits are random too, from a
        generator of its own so that the words stay as they are."""
        cycles = self.cycles if cycles is None else cycles
        garbage = random.Random(self.seed * 1000003 + 17)
        lines = []
        words = self.words
        for cycle in range(cycles):
            fill = garbage.getrandbits(328)
            if not self.rst[cycle]:
                lines.append(fill)
                continue
            line = 1 << 328 | fill & DATA_BITS
            for stream in range(2 * SLICES):
                word = words[stream].get(cycle)
                if word is not None:
                    line = line & ~(WORD_BITS << (40 * stream)) | 1 << (320 + stream) | word << (40 * stream)
            lines.append(line)
        return lines

    def ring_lines(self, ring_cycles=None):
        ring_cycles = self.ring_cycles if ring_cycles is None else ring_cycles
        data = self.ring_bytes()
        lines = []
        for cycle in range(ring_cycles):
            line = self.ring_rst[cycle] << 9
            if cycle in data:
                line |= 0x100 | data[cycle]
            lines.append(line)
        return lines

    def simulate(self, ring_cycles=None, probe=False):
        """Run the model. With `probe` the result also holds the slots and
        LLR unit symbols that the model went through."""
        ring_cycles = self.ring_cycles if ring_cycles is None else min(ring_cycles, self.ring_cycles)
        cycles = self.cycles if ring_cycles == self.ring_cycles else min(self.cycles, clk_at(ring_cycles) + 1)
        if not probe:
            return rake_model.simulate(self.stim_lines(cycles), self.ring_lines(ring_cycles))
        with Probe() as seen:
            result = rake_model.simulate(self.stim_lines(cycles), self.ring_lines(ring_cycles))
        result.slots = seen.slots
        result.symbols = seen.symbols
        result.collisions = seen.collisions
        result.states = seen.states
        result.sequence_errors = seen.sequence_errors
        result.overflows = seen.overflows
        result.updates = seen.updates
        return result

    def judge_ring(self, result):
        """Read each attempt's frame back from the ring output."""
        returned = dict(result.ring_out)
        for op in self.ops:
            op.outcomes = []
            for start in op.attempts:
                frame = [returned.get(start + RING_DELAY + index) for index in range(4)]
                if None in frame:
                    op.outcomes.append(("lost", None))
                elif frame[0] & DONE:
                    op.outcomes.append(("done", frame))
                elif frame[0] & BUSY:
                    op.outcomes.append(("busy", frame))
                else:
                    op.outcomes.append(("passed", frame))
            op.reply = next((frame for state, frame in op.outcomes if state == "done"), None)

    def settle_ring(self, rounds=40):
        """Send busy frames again, found by running the model, until every
        access that should complete has."""
        self.lay_out()
        for round_ in range(rounds):
            last = max((start for op in self.ops for start in op.attempts), default=0)
            result = self.simulate(last + RING_DELAY + 8)
            self.judge_ring(result)
            again = [op for op in self.ops if op.resend and op.command in (WRITE, READ)
                     and op.reply is None and op.outcomes and op.outcomes[-1][0] == "busy"]
            if not again:
                return
            for op in again:
                op.tries = len(op.attempts) + 1
                if op.tries > 16:
                    raise ValueError("%s: %s still busy after 16 frames" % (self.name, op.label))
            print("%s: round %d, %d busy frames sent again" % (self.name, round_ + 1, len(again)), flush=True)
            self.lay_out()
        raise ValueError("%s: ring accesses did not settle" % self.name)

    def check(self, text, test):
        """Keep a fact about the expected outputs that the run exists to show."""
        self.checks.append((text, test))

    def write_files(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "stim.hex"), "w") as handle:
            handle.writelines("%083x\n" % line for line in self.stim_lines())
        with open(os.path.join(folder, "ring.hex"), "w") as handle:
            handle.writelines("%03x\n" % line for line in self.ring_lines())
        print("%s: wrote %s and %s" % (self.name, os.path.join(folder, "stim.hex"), os.path.join(folder, "ring.hex")),
              flush=True)
        started = time.time()
        self.result = self.simulate(probe=True)
        self.judge_ring(self.result)
        rake_model.write_case(folder, self.result)
        print("%s: the model wrote llr.hex, ring_out.hex and meta.hex" % self.name, flush=True)
        for op in self.ops:
            if op.command == READ and op.reply:
                self.notes.append("%s at ring cycle %d: 0x%04x" % (op.label, op.attempts[-1], reply_value(op)))
            elif op.pinned or not op.resend or op.reply is None:
                self.notes.append("%s: %s" % (op.label, ", ".join(state for state, frame in op.outcomes)))
        print("%s: %d clk cycles, %d ring cycles, %d LLR words, %d ring bytes, model %.1f s"
              % (self.name, self.cycles, self.ring_cycles, len(self.result.llr),
                 len(self.result.ring_out), time.time() - started), flush=True)
        print("%s: status counters %s, skipped noise updates %s"
              % (self.name, self.result.counters, self.result.skips), flush=True)
        # Judge every check before failing, so that one miss hides no other
        missed = []
        for text, test in self.checks:
            if test(self.result):
                print("%s: shows that %s" % (self.name, text), flush=True)
            else:
                print("%s: does not show that %s" % (self.name, text), flush=True)
                missed.append(text)
        if missed:
            raise ValueError("%s: expected outputs do not show that %s" % (self.name, "; nor that ".join(missed)))

    # Building blocks of the runs

    def configure(self, start, writes, spacing=6):
        """Queue ring writes from ring cycle `start`, at least `spacing`
        cycles apart on one node, and return the cycle after the last."""
        last = {}
        end = start
        for node, address, data in writes:
            op = self.write(node, address, data, max(start, last.get(node, -spacing) + spacing))
            self.lay_out()
            last[node] = op.attempts[0]
            end = max(end, op.attempts[0] + 4)
        return end

    def read_block(self, start, reads, spacing=24):
        """Queue ring reads from ring cycle `start`, one node's reads
        `spacing` cycles apart so that each finds its own data in the read
        buffer, and return the list of reads."""
        last = {}
        ops = []
        for node, address in reads:
            op = self.read(node, address, max(start, last.get(node, -spacing) + spacing))
            self.lay_out()
            last[node] = op.attempts[0]
            ops.append(op)
        return ops

    def resend_at_once(self, ops, passes, delay=0):
        """Send each frame of `ops` again `delay` ring cycles after its last
        byte comes back busy (at once for 0), found by running the model,
        until it is done or has gone round `passes` times."""
        for op in ops:
            op.tries = len(op.attempts)
        while True:
            last = max(start for op in self.ops for start in op.attempts)
            self.judge_ring(self.simulate(last + RING_DELAY + 8))
            again = [op for op in ops if op.reply is None and op.outcomes[-1][0] == "busy"
                     and len(op.attempts) < passes]
            if not again:
                return
            for op in again:
                start = op.attempts[-1] + RING_DELAY + 4 + delay
                if not self.free_at(start):
                    raise ValueError("%s: no room on the ring for %s at ring cycle %d" % (self.name, op.label, start))
                self.occupy(op, start)
                op.tries += 1
            print("%s: %d busy reads sent again %d ring cycles after they came back"
                  % (self.name, len(again), delay), flush=True)

    def add_users(self, members, gains=(22, 34), scales=(80, 200), noisy=(), styles=None, full=False):
        """Make the fingers of users given as (slice, user, map) and return
        them with the ring writes of their gain factors and scales. Users
        in `noisy` get samples with so much noise that their noise average
        leaves 0. `styles` gives some users their own gain factor, scales
        of the four codes, channel size or noise range. With `full` every
        channel takes the whole sample range."""
        users = {}
        writes = []
        for slice_, user, finger_map in members:
            style = (styles or {}).get((slice_, user), {})
            gain = style.get("gain") or self.rng.randint(*gains)
            fingers = [Finger(self, slice_, user, finger, gain, (slice_, user) in noisy,
                              style.get("size", 1.0), style.get("noise"), full)
                       for finger in range(FINGERS)]
            users[slice_, user] = fingers
            writes.append((slice_node(slice_), GAIN_BASE + user, gain))
            if finger_map != 0xFF:
                writes.append((slice_node(slice_), MAP_BASE + user, finger_map))
            for code in range(4):
                scale = style["scales"][code] if "scales" in style else self.rng.randint(*scales)
                writes.append(("top", scale_address(slice_, user, code), scale))
        return users, interleave(writes)

    def trim(self, tail=64):
        """End the run `tail` cycles after the last word or ring frame."""
        last_word = max((max(words) for words in self.words if words), default=0)
        last_frame = max((start for op in self.ops for start in op.attempts), default=0)
        cycles = max(last_word + tail, clk_at(last_frame + RING_DELAY + 8) + 1)
        if cycles > self.cycles:
            raise ValueError("%s: needs %d cycles, has %d" % (self.name, cycles, self.cycles))
        self.cycles = cycles
        self.ring_cycles = (CLK_PS * cycles - RING_APPLY_PS) // RING_PS
        del self.rst[cycles:]
        del self.ring_rst[self.ring_cycles:]
        del self.ring_busy[self.ring_cycles:]


# Traffic and checks

def reply_value(op):
    return None if op.reply is None else op.reply[2] << 8 | op.reply[3]


def latencies(result):
    return {cycle - source for cycle, source, stream, data in result.llr}


def steps(words):
    """Cycles between consecutive words of a list."""
    return {later[0] - earlier[0] for earlier, later in zip(words, words[1:])}


def interleave(writes):
    """Alternate the top's writes with the slices' writes."""
    top = [write for write in writes if write[0] == "top"]
    others = [write for write in writes if write[0] != "top"]
    merged = []
    while top or others:
        if top:
            merged.append(top.pop(0))
        if others:
            merged.append(others.pop(0))
    return merged


def llr_rate(llr, stream, skipped=16):
    """Slice throughput of one LLR stream in Msym/s, as the testbench measures it."""
    cycles = [cycle for cycle, source, index, data in llr if index == stream][skipped:]
    if len(cycles) < 2:
        return 0.0
    return (len(cycles) - 1) / (cycles[-1] - cycles[0]) / 2.0 / (CLK_PS * 1e-6)


def paced_words(case, users, groups, start, words, period, slot=0, first_word=0, skip=None):
    """Send each user's words at one index every `period` cycles, its
    fingers back to back on both streams, users in turn, from index
    `first_word` on. With `period` 16 and 12 cycles a chip every word goes
    out 0 to 19 cycles after its chip. `skip` leaves out the words for which
    it is true, given the finger, the index and the cycle."""
    for step in range(words):
        n = first_word + step
        for slice_, group in groups.items():
            for order, user in enumerate(group):
                fingers = users[slice_, user]
                for half in range(2):
                    chosen = [finger for finger in fingers if (finger.finger >> 1 & 1) == half]
                    for index, finger in enumerate(chosen):
                        cycle = start + period * step + 4 * order + index
                        if skip is None or not skip(finger, n, cycle):
                            case.place(finger.stream, cycle, finger.symbol(slot, n))


def send_pilots(case, users, start, parity=0):
    """Send the pilots of the given users' fingers from `start`, one a
    cycle on each stream, and return the first free cycle."""
    cycles = {}
    for fingers in users.values():
        for finger in fingers:
            cycle = cycles.get(finger.stream, start)
            case.place(finger.stream, cycle, finger.pilot(parity))
            cycles[finger.stream] = cycle + 1
    return max(cycles.values())


def status_reads(slices):
    """Reads of every status counter of the given slices, node by node in turn."""
    return [(slice_node(slice_), address) for address in (SEQUENCE_ERRORS, MISSING_FINGERS, FORCED_READS, OVERFLOWS)
            for slice_ in slices]


def slice_words(result, slice_):
    """LLR words of one slice, in pick order. The slices that share an LLR
    stream deliver on opposite cycle parities: slices 0 and 2 on odd
    cycles while the top phase follows the first reset."""
    stream = slice_ >> 1
    parity = 1 - (slice_ & 1)
    return [(cycle, source, data) for cycle, source, index, data in result.llr
            if index == stream and cycle % 2 == parity]


def llr_corners(symbols, unit):
    """Whether one unit's LLR products saturate high and low, and stay
    inside the 8 bits with a scale of 0x2000 or more, both positive and
    negative, with bit 4 or 5 of the value set."""
    seen = set()
    for index, address, noise, sample, saturated, scale, values in symbols:
        if index != unit or scale is None:
            continue
        for value in values:
            product = (value * scale) >> 12
            if product > 127:
                seen.add("high")
            elif product < -128:
                seen.add("low")
            elif scale >= 0x2000 and value & 0x30:
                seen.add("inside, negative" if value < 0 else "inside, positive")
    return len(seen) == 4


def waits_for_finger(result, key, arrivals):
    """Whether the user reads each listed word after the given finger's
    word arrives, and with every finger."""
    reads = {}
    for slice_, user, ridx, rcode, mask, seed, pick in result.slots:
        if (slice_, user) == key and ridx in arrivals:
            reads.setdefault(ridx, []).append((pick, mask))
    return all(len(reads.get(n, ())) == 2 and all(pick > cycle and mask == 0xFF for pick, mask in reads[n])
               for n, cycle in arrivals.items())


def led_while_ready(result, key, since):
    """Steps of the user's read index after `since` before which the user
    was running, led and ready for more than the force wait, counted from
    the later of the previous step and the start of that state."""
    changes = [(cycle, run and lead and ready) for slice_, user, cycle, run, lead, ready in result.states
               if (slice_, user) == key]
    steps = [pick for slice_, user, ridx, rcode, mask, seed, pick in result.slots
             if (slice_, user) == key and rcode == 1]
    count = 0
    previous = None
    for pick in steps:
        began = None
        for cycle, state in changes:
            if cycle > pick:
                break
            if not state:
                began = None
            elif began is None:
                began = cycle
        if pick > since and previous is not None and began is not None \
                and pick - max(began, previous + 1) > rake_model.FORCE_WAIT:
            count += 1
        previous = pick
    return count


def last_sequence_error(result, slice_, before=None):
    """Whether a slice's last sequence error comes before the clk cycle
    `before`, and the counts that the events of its cycle found."""
    events = [(edge, count) for index, edge, count in result.sequence_errors if index == slice_]
    last = max(edge for edge, count in events)
    return (before is None or last < before), [count for edge, count in events if edge == last]


def run_through_slot(case, users, start, period, words, bursts=None):
    """Release each user's pilots and then its words, one index every
    `period` cycles for all users of a slice, through slot 0 and the first
    `words` words of slot 1, whose pilots take one index of their own.
    `bursts` maps a finger, as (slice, user, finger), to a range of steps
    that it releases all at once with the first of them. Those words keep
    their deadlines, so they stay in order and fill the free cycles of the
    stream."""
    groups = {}
    for slice_, user in users:
        groups.setdefault(slice_, []).append(user)
    for slice_, group in groups.items():
        for step in range(SLOT_WORDS + 2 + words):
            slot, n = (0, step - 1) if step <= SLOT_WORDS else (1, step - SLOT_WORDS - 2)
            for order, user in enumerate(group):
                for finger in users[slice_, user]:
                    offset = 4 * order + (finger.finger >> 2 << 1 | finger.finger & 1)
                    word = finger.pilot(slot) if n < 0 else finger.symbol(slot, n)
                    cycle = start + period * step + offset
                    burst = (bursts or {}).get((slice_, user, finger.finger), ())
                    if step in burst:
                        early = start + period * burst[0] + offset
                        case.release(finger.stream, early, word, slack=cycle + period - early)
                    else:
                        case.release(finger.stream, cycle, word, slack=period)


def moves_seen(result, users, words):
    """Whether every user read all of slot 0, both codes, and then the
    first `words` words of slot 1, the first of them as a seed slot."""
    seen = {}
    for slice_, user, ridx, rcode, mask, seed, pick in result.slots:
        if (slice_, user) in users:
            seen.setdefault((slice_, user), []).append((ridx, rcode, seed))
    for key in users:
        slots = seen.get(key, [])
        if len(slots) != 2 * (SLOT_WORDS + words) or slots[2 * SLOT_WORDS] != (0, 0, True):
            return False
    return True


def restarts_seen(result, reset, leaders):
    """After the reset, every user's first slot is a forced seed slot with
    its leader alone, and every other finger contributes later in the
    same slot period."""
    seen = {}
    for slice_, user, ridx, rcode, mask, seed, pick in result.slots:
        if pick > reset:
            seen.setdefault((slice_, user), []).append((ridx, rcode, mask))
    for key, leader in leaders.items():
        slots = seen.get(key)
        if not slots or slots[0] != (0, 0, 1 << leader.finger):
            return False
        later = 0
        for ridx, rcode, mask in slots[1:]:
            later |= mask
        if later != 0xFF:
            return False
    return True


def held_edges(node, start, reset_ps, release_ps, carried_ps):
    """clk_ring edges from the request of a transfer that a frame entering
    the ring at `start` opens in an idle node, to the clk edge at
    `carried_ps` that carries it out. None unless the request rises while
    rst_n is low."""
    decide = start + NODE_DELAY * HOPS[node] + 4
    request_ps = RING_EDGE_PS + RING_PS * decide
    if not reset_ps < request_ps < release_ps:
        return None
    return (carried_ps - RING_EDGE_PS) // RING_PS - decide


def acknowledge_seen(node, start):
    """clk_ring edge at which the ring side's first flop takes the
    acknowledge of a transfer that a frame entering the ring at `start`
    opens in an idle node."""
    acknowledge_ps = CLK_PS // 2 + CLK_PS * transfer_cycle(node, start)
    return -(-(acknowledge_ps - RING_EDGE_PS) // RING_PS)


def align(node, target, lowest):
    """Choose a ring start from `lowest` on and an even shift of the user's
    traffic so that a transfer to `node` is carried out exactly in cycle
    `target` plus the shift."""
    best = None
    for start in range(max(lowest, ring_at(target) - 12), ring_at(target) + 6):
        shift = transfer_cycle(node, start) - target
        if shift % 2 == 0 and (best is None or abs(shift) < abs(best[1])):
            best = (start, shift)
    return best


def spread_offsets(case, leader, lagger, chips=40):
    """Finger offsets in chips, on a grid of cycles at real chip timing,
    within `chips` chips, `leader` at 0 and `lagger` exactly `chips` behind."""
    offsets = [case.rng.randint(0, REAL_CHIP * chips) / REAL_CHIP for _ in range(FINGERS)]
    offsets[leader] = 0
    offsets[lagger] = chips
    return offsets


def chip_clock(origin, fast_chips, fast=12):
    """The cycle of a chip counted from `origin`: `fast` cycles a chip up to
    chip `fast_chips`, which shortens a slot that the test needs only
    near its end, and real chip timing after it."""
    def cycle(chip):
        if chip <= fast_chips:
            return origin + int(round(fast * chip))
        return origin + fast * fast_chips + int(round(REAL_CHIP * (chip - fast_chips)))
    return cycle


def run_user(case, fingers, timing, offsets, slots, last_words=SLOT_WORDS, dropped=(), stops=None, lost=None):
    """Release a user's fingers from slot 0 to slot `slots` - 1, the last
    slot up to word `last_words` - 1. `timing` gives the cycle of a chip
    counted from the user's first pilot, and `offsets` the lag of each
    finger in chips. Pilots listed in `dropped` as (finger, slot) are not
    sent, a finger in `stops` sends nothing from (slot, word) on, and one
    in `lost` skips (slot, word)."""
    stops = stops or {}
    for finger, offset in zip(fingers, offsets):
        for slot in range(slots):
            clock = lambda chips, first=offset + SLOT_CHIPS * slot: timing(first + chips)
            last = last_words - 1 if slot == slots - 1 else SLOT_WORDS - 1
            stop_slot, stop_word = stops.get(finger.finger, (slots, 0))
            if slot > stop_slot:
                break
            if slot == stop_slot:
                last = min(last, stop_word - 1)
            pilot = finger.pilot(slot & 1)
            if (finger.finger, slot) not in dropped and (slot < stop_slot or stop_word > 0):
                case.release(finger.stream, clock(0), pilot)
            skipped = lost.get(finger.finger) if lost else None
            if skipped and skipped[0] == slot:
                case.finger_slot(finger, slot, 0, 0, last=skipped[1] - 1, pilot=False, clock=clock)
                case.finger_slot(finger, slot, 0, 0, first=skipped[1] + 1, last=last, pilot=False, clock=clock)
            else:
                case.finger_slot(finger, slot, 0, 0, last=last, pilot=False, clock=clock)


# Clean channels

CLEAN_MAGNITUDE = 0.8
CLEAN_SPREAD = 600
CLEAN_SCALE = 0x4000
CLEAN_WORDS = 120
CLEAN_SETTLE = 4
HIGH_GAIN = 200
HIGH_SCALE = 0x0040
HIGH_ESTIMATE = 1800
HIGH_WORDS = 24


def clean_user(case, rng, slice_, user, gain, unit, start, words, points):
    """Release the pilots and words 0 to `words` - 1 of a user whose eight
    fingers see channels of magnitude 0.8 and no noise, at real chip
    timing and within 600 cycles of each other. A constellation unit is
    `unit` sample units, and each pilot carries 256 * unit / G times its
    channel, the estimate at which z = R * d. The points go into `points`
    under (slice, user, word, code). All draws come from `rng`, so that the
    run's other words stay as they were."""
    for finger in range(FINGERS):
        stream = 2 * slice_ + (finger >> 1 & 1)
        angle = rng.uniform(0.0, 2.0 * math.pi)
        channel = complex(CLEAN_MAGNITUDE * math.cos(angle), CLEAN_MAGNITUDE * math.sin(angle))
        estimate = 256.0 * unit / gain * channel
        if max(abs(estimate.real), abs(estimate.imag)) > 2047:
            raise ValueError("%s: the estimate of G %d does not fit 12 bits" % (case.name, gain))
        begin = start + rng.randint(0, CLEAN_SPREAD)
        case.release(stream, begin, rake_model.pilot_word(user, finger, 0, int(round(estimate.real)),
                                                          int(round(estimate.imag))))
        for n in range(words):
            pair = word_pair(n)
            data = 0
            for half in range(2):
                key = (slice_, user, n, 2 * pair + half)
                if key not in points:
                    points[key] = complex(rng.choice(LEVELS), rng.choice(LEVELS))
                sample = points[key] * unit * channel
                data |= (to_byte(int(round(sample.imag))) << 8 | to_byte(int(round(sample.real)))) << (16 * half)
            case.release(stream, begin + REAL_CHIP * word_chip(n), rake_model.symbol_word(user, finger, pair, data))


def wrong_decisions(result, points, settle):
    """For each user of `points`, the LLR words of slot 0 from word `settle`
    on and how many of their LLRs are 0 or have the sign of the other bit
    value than the transmitted point's."""
    counts = {}
    for (cycle, source, stream, data), label in zip(result.llr, result.labels):
        pick, slice_, user, ridx, rcode, rpar = label[2:]
        key = (slice_, user, ridx, rcode + 2 * word_pair(ridx))
        if key not in points or ridx < settle:
            continue
        point = points[key]
        bits = (point.real < 0, abs(point.real) > 2, point.imag < 0, abs(point.imag) > 2)
        words, wrong = counts.get((slice_, user), (0, 0))
        for index, bit in enumerate(bits):
            value = rake_model.SIGNED8[data >> (8 * index) & 0xFF]
            if value == 0 or (value < 0) != bit:
                wrong += 1
        counts[slice_, user] = (words + 1, wrong)
    return counts


def seed_llr(pilot, word, gain, scale):
    """LLR word of code 0 of `word` for a user with one finger in its seed
    slot, from the pilot's estimate, by the arithmetic of the Interface
    specification."""
    h_i = rake_model.sat(rake_model.signed(pilot & 0xFFFF, 16), 12)
    h_q = rake_model.sat(rake_model.signed(pilot >> 16 & 0xFFFF, 16), 12)
    s_i = rake_model.SIGNED8[word & 0xFF]
    s_q = rake_model.SIGNED8[word >> 8 & 0xFF]
    z_i = rake_model.sat((s_i * h_i + s_q * h_q) >> 6, 16)
    z_q = rake_model.sat((s_q * h_i - s_i * h_q) >> 6, 16)
    r = rake_model.usat((gain * (h_i * h_i + h_q * h_q) >> 8) >> 6, 16)
    values = rake_model.axis_llrs(z_i, r) + rake_model.axis_llrs(z_q, r)
    llr = 0
    for index, value in enumerate(values):
        llr |= rake_model.scaled_llr(value, scale) << (8 * index)
    return llr


def high_updates(result, key, lane=3):
    """Updates of the given lane's fingers of user `key` with the step for
    G from 128 on whose in-phase estimate lies outside -1,024 to 1,023."""
    return [(finger, h_i) for slice_, user, gain, updates in result.updates if (slice_, user) == key and gain >= 128
            for finger, h_i, h_q in updates if finger % rake_model.LANES == lane and not -1024 <= h_i < 1024]


# Full-rate traffic

# Users come in two groups of four, finger by finger, so that four users
# complete a word together and the reader never waits out the 8-cycle
# spacing of one user, not even after the last word
FULL_ORDER = [(user, finger) for group in ((0, 1, 2, 3), (4, 5, 6, 7))
              for finger in (0, 1, 4, 5) for user in group]
FULL_PERIOD = len(FULL_ORDER)


def full_rate(case, users, start, periods, shifts=()):
    """Send every finger of every user of every slice on both streams of its
    slice, one period after another from `start`. A period is (kind, slot,
    index, length): the pilots of the slot or word `index` of it, in
    FULL_ORDER, one a cycle on each stream, over `length` cycles. A period
    longer than FULL_PERIOD ends with cycles in which no stream is valid.
    Each (period, stream, cycles) in `shifts` moves that stream by `cycles`
    from that period on. Returns the cycle after the last period."""
    cycle = start
    delay = [0] * (2 * SLICES)
    for number, (kind, slot, n, length) in enumerate(periods):
        for period, stream, cycles in shifts:
            if period == number:
                delay[stream] += cycles
        for position, (user, finger) in enumerate(FULL_ORDER):
            for slice_ in range(SLICES):
                for half in range(2):
                    chosen = users[slice_, user][finger | half << 1]
                    word = chosen.pilot(slot & 1) if kind == "pilot" else chosen.symbol(slot, n)
                    case.place(chosen.stream, cycle + position + delay[chosen.stream], word)
        cycle += length
    return cycle


def all_valid_window(case):
    """The longest run of cycles in which every stream is valid, as the
    testbench finds it: (first cycle, cycles)."""
    best = (0, 0)
    first = None
    for cycle in range(case.cycles + 1):
        valid = cycle < case.cycles and case.rst[cycle] and all(cycle in words for words in case.words)
        if valid and first is None:
            first = cycle
        if not valid and first is not None:
            if cycle - first > best[1]:
                best = (first, cycle - first)
            first = None
    return best


def clean_reads(result):
    """Whether no slice saw a sequence error, a missing finger, a forced
    read or an overflow."""
    return all(counters == [0, 0, 0, 0] for counters in result.counters)


def ring_traffic(case, settings, begin, end, spacing=40):
    """Keep the ring busy from ring cycle `begin` to `end`. Each node in turn
    gets a write of a setting that it already holds, from `settings` as
    (node, address, data), or a read: a slice its gain factors, maps and
    status counters, the top the noise of its user-codes. Returns the
    accesses."""
    held = {}
    for node, address, data in settings:
        held.setdefault(node, []).append((address, data))
    readable = {slice_node(slice_): [GAIN_BASE + user for user in range(USERS)]
                + [MAP_BASE + user for user in range(USERS)]
                + [SEQUENCE_ERRORS, MISSING_FINGERS, FORCED_READS, OVERFLOWS] for slice_ in range(SLICES)}
    readable["top"] = [scale_address(slice_, user, code)
                       for user in range(USERS) for code in range(4) for slice_ in range(SLICES)]
    ops = []
    nodes = [slice_node(0), slice_node(1), "top", slice_node(2), slice_node(3)]
    step = 0
    while begin + spacing * step + 4 * len(nodes) < end:
        for index, node in enumerate(nodes):
            earliest = begin + spacing * step + 4 * index
            writes = held.get(node, [])
            if step % 2 == 0 and writes:
                address, data = writes[step // 2 % len(writes)]
                ops.append(case.write(node, address, data, earliest))
            else:
                addresses = readable[node]
                ops.append(case.read(node, addresses[step % len(addresses)], earliest))
        step += 1
    case.lay_out()
    return ops


# Runs

def case_workload():
    case = Case("workload", 101, 20000)
    members = [(slice_, user, 0xFF) for slice_ in range(SLICES) for user in range(USERS)]
    users, writes = case.add_users(members, full=True)
    end = case.configure(4, writes)

    # Pilots of all 32 fingers of every stream, then one word a cycle for
    # 200 words of random 16QAM
    start = clk_at(end + RING_DELAY) + 16
    sustained = [("pilot", 0, 0, FULL_PERIOD)] + [("word", 0, n, FULL_PERIOD) for n in range(200)]
    virus = full_rate(case, users, start, sustained, shifts=((0, 7, -1),))

    # The power virus follows without a break in the reads: 210 more words
    # on the outer points only. Stream 7 runs one cycle early up to here, so
    # that its one idle cycle ends the sustained part's run of valid cycles
    # and delays no read. The virus segment is then the longest such run,
    # and it starts with the pipelines and both LLR streams already full.
    case.levels = OUTER_LEVELS
    full_rate(case, users, virus, [("word", 0, n, FULL_PERIOD) for n in range(200, 410)])
    case.settle_ring()
    case.trim(200)
    case.check("both LLR streams carry at least 57.6 Msym/s a slice",
               lambda result: min(llr_rate(result.llr, 0), llr_rate(result.llr, 1)) >= 57.6)
    case.check("no read is forced", lambda result: all(counters[2] == 0 for counters in result.counters))

    def virus_window(result):
        first, length = all_valid_window(case)
        for stream in range(2):
            cycles = {cycle for cycle, source, index, data in result.llr if index == stream}
            if not all(cycle in cycles for cycle in range(first, first + length)):
                return False
        return first == virus and length == 210 * FULL_PERIOD
    case.check("the virus segment is the longest run with every stream valid, "
               "and both LLR streams are valid in every cycle of it", virus_window)
    return case


def build_virus(name, seed, periods, cycles=16000, shifts=()):
    """All users of every slice at full rate on the outer 16QAM points, with
    channels that take the whole sample range at random phases"""
    case = Case(name, seed, cycles)
    case.levels = OUTER_LEVELS
    members = [(slice_, user, 0xFF) for slice_ in range(SLICES) for user in range(USERS)]
    users, writes = case.add_users(members, full=True)
    end = case.configure(4, writes)
    start = clk_at(end + RING_DELAY) + 16
    full_rate(case, users, start, periods, shifts)
    return case, writes


def virus_checks(case, rate=True):
    def window_rate(result):
        first, length = all_valid_window(case)
        inside = [word for word in result.llr if first <= word[0] < first + length]
        return min(llr_rate(inside, 0), llr_rate(inside, 1)) >= 57.6
    if rate:
        case.check("both LLR streams carry at least 57.6 Msym/s a slice in the window", window_rate)
    case.check("every read has all fingers, and no word is lost or overwritten", clean_reads)


def case_virus_outer():
    periods = [("pilot", 0, 0, FULL_PERIOD)] + [("word", 0, n, FULL_PERIOD) for n in range(200)]
    case, writes = build_virus("virus_outer", 111, periods)
    case.settle_ring()
    case.trim(200)
    virus_checks(case)
    return case


def case_virus_ring():
    periods = [("pilot", 0, 0, FULL_PERIOD)] + [("word", 0, n, FULL_PERIOD) for n in range(200)]
    case, writes = build_virus("virus_ring", 111, periods)
    case.settle_ring()

    # Ring frames back to back through the whole window
    first, length = all_valid_window(case)
    settings = [write for write in writes if write[0] != "top"]
    ops = ring_traffic(case, settings, ring_at(first), ring_at(first + length) - RING_DELAY)
    case.settle_ring()
    case.trim(200)
    virus_checks(case)
    case.check("every ring access in the window completes",
               lambda result: all(op.reply is not None for op in ops))
    case.check("ring reads of port A skip noise updates in both units", lambda result: min(result.skips) > 0)
    return case


def case_virus_slot_edge():
    # Slot 0 up to word 1819 with a free cycle after every word, then the
    # window at full rate: the last 100 words of slot 0, the pilots of
    # slot 1 and its first 100 words. The pilots hold up the reads for
    # about one period, as at every slot boundary at full rate.
    periods = [("pilot", 0, 0, FULL_PERIOD + 1)]
    periods += [("word", 0, n, FULL_PERIOD + (1 if n < SLOT_WORDS - 100 else 0)) for n in range(SLOT_WORDS)]
    periods += [("pilot", 1, 0, FULL_PERIOD)] + [("word", 1, n, FULL_PERIOD) for n in range(100)]
    case, writes = build_virus("virus_slot_edge", 111, periods, cycles=80000)
    case.settle_ring()
    case.trim(200)
    virus_checks(case, rate=False)

    def moves_in_window(result):
        first, length = all_valid_window(case)
        seeds = {}
        for slice_, user, ridx, rcode, mask, seed, pick in result.slots:
            if seed:
                seeds.setdefault((slice_, user), []).append(pick)
        return len(seeds) == SLICES * USERS and all(len(picks) == 2 and first < picks[1] < first + length
                                                    for picks in seeds.values())
    case.check("every user moves to slot 1 and reads its seed slot inside the window", moves_in_window)
    return case


def case_virus_llr_busy():
    # Full rate from the pilots on, with the window's bounds set by one idle
    # cycle of one stream. Stream 7 runs one cycle early up to the window,
    # so that its idle cycle delays no read. Stream 6 then goes one cycle
    # late after the window, where the read that this costs is not seen.
    periods = [("pilot", 0, 0, FULL_PERIOD)] + [("word", 0, n, FULL_PERIOD) for n in range(280)]
    case, writes = build_virus("virus_llr_busy", 111, periods, shifts=((0, 7, -1), (41, 7, 1), (241, 6, 1)))
    case.settle_ring()
    case.trim(200)
    virus_checks(case)

    def busy_in_window(result):
        first, length = all_valid_window(case)
        for stream in range(2):
            cycles = {cycle for cycle, source, index, data in result.llr if index == stream}
            if not all(cycle in cycles for cycle in range(first, first + length)):
                return False
        return True
    case.check("both LLR streams are valid in every cycle of the window", busy_in_window)
    return case


def case_latency():
    case = Case("latency", 102, 16000)
    pairs = ((1, 6), (0, 3), (2, 7), (4, 5))
    members = []
    for slice_, (first_user, second_user) in enumerate(pairs):
        members += [(slice_, first_user, 0xFF), (slice_, second_user, 0x0F)]
    users, writes = case.add_users(members)
    end = case.configure(4, writes)

    # Real chip timing, one user word at a time in each slice. The SF4 word
    # that completes with an SF2 word is held back for 17 cycles, so that it
    # never waits for the SF2 word's second code.
    start = clk_at(end + RING_DELAY) + 16
    words = 48
    for slice_, pair in enumerate(pairs):
        for order, user in enumerate(pair):
            fingers = users[slice_, user][:8 if order == 0 else 4]
            begin = start + 7 * slice_ + 34 * order
            jitter = [case.rng.randint(0, 1) if n % 3 == 0 else 0 for n in range(words)]
            for finger in fingers:
                case.finger_slot(finger, 0, begin, REAL_CHIP, last=words - 1, slack=3,
                                 delays=lambda n: jitter[n] + (17 if n % 3 == 2 else 0))
    case.deliver()
    case.settle_ring()
    case.trim(100)
    case.check("every word takes 17 or 18 cycles for its first code and 25 or 26 for its second",
               lambda result: latencies(result) == {17, 18, 25, 26})
    return case


def case_four_users():
    case = Case("four_users", 103, 16000)
    groups = {0: (0, 2, 5, 7), 1: (1, 3, 4, 6), 2: (0, 1, 2, 3), 3: (4, 5, 6, 7)}
    members = [(slice_, user, 0xFF) for slice_, group in groups.items() for user in group]
    users, writes = case.add_users(members)
    end = case.configure(4, writes)

    # Four users a slice, each read every 8 cycles
    start = clk_at(end + RING_DELAY) + 16
    first = send_pilots(case, users, start) + 8
    paced_words(case, users, groups, first, 160, 16)
    tail = first + 16 * 160 + 40

    # Slice 0 alone goes on. User 7 sends one index every 32 cycles, and
    # its finger 2 sends each word 12 cycles after the other fingers, so
    # that every read waits for it.
    lagging = {}
    for step in range(12):
        n = 160 + step
        for half in range(2):
            chosen = [finger for finger in users[0, 7] if (finger.finger >> 1 & 1) == half and finger.finger != 2]
            for index, finger in enumerate(chosen):
                case.place(finger.stream, tail + 32 * step + index, finger.symbol(0, n))
        lagging[n] = tail + 32 * step + 12
        case.place(users[0, 7][2].stream, lagging[n], users[0, 7][2].symbol(0, n))

    # Users 1, 3, 4 and 6 of slice 0 join with fingers 0 and 2, so that all
    # eight users compete for the reader
    joining = {(0, user): 0x05 for user in (1, 3, 4, 6)}
    joined, join_writes = case.add_users([(0, user, finger_map) for (_, user), finger_map in joining.items()])
    settled = case.configure(ring_at(tail), join_writes)
    for key in joined:
        joined[key] = [finger for finger in joined[key] if joining[key] >> finger.finger & 1]
    contest = max(clk_at(settled + RING_DELAY) + 16, tail + 32 * 12 + 32)
    leader = users[0, 5][1]
    for n in range(160, 190):
        case.place(leader.stream, contest + 4 + n - 160, leader.symbol(0, n))
    rounds_start = send_pilots(case, joined, contest) + 36

    # The others keep two indices in hand and are ready at every turn.
    # User 5 gets each index just in time, together with word n + 30 of
    # its finger 1, so that this finger leads it while it is ready and
    # waits for its turn. The words move within the round, so that they
    # meet every position of the rotation.
    rounds = 16
    buffered = {(0, 0): 160, (0, 2): 160, (0, 7): 172}
    buffered.update({key: 0 for key in joined})
    for key, base in buffered.items():
        fingers = joined.get(key) or users[key]
        for step in range(rounds + 2):
            released = max(rounds_start + 32 * (step - 2), contest + 8)
            for finger in fingers:
                case.release(finger.stream, released, finger.symbol(0, base + step), slack=64)
    for step in range(rounds):
        cycle = rounds_start + 32 * step + 5 * step % 16
        for half in range(2):
            chosen = [finger for finger in users[0, 5] if (finger.finger >> 1 & 1) == half]
            for index, finger in enumerate(chosen):
                n = 160 + step + (30 if finger is leader else 0)
                case.place(finger.stream, cycle + index, finger.symbol(0, n))
    case.deliver()

    case.settle_ring()
    case.trim(100)
    case.check("every slice picks in every phase cycle after the first rotation",
               lambda result: min(llr_rate([word for word in result.llr if word[0] < tail], stream)
                                  for stream in range(2)) >= 57.5)
    case.check("user 7 of slice 0 reads every word of its lagging finger 2 with all fingers, once it is there",
               lambda result: waits_for_finger(result, (0, 7), lagging))
    case.check("user 5 of slice 0 is led and ready for more than %d cycles before %d of its index steps, "
               "and no read of slice 0 is forced or misses a finger" % (rake_model.FORCE_WAIT, rounds // 4),
               lambda result: led_while_ready(result, (0, 5), rounds_start) >= rounds // 4
               and result.counters[0][1:3] == [0, 0])
    return case


def case_few_users():
    case = Case("few_users", 104, 16000)
    groups = {0: (3,), 1: (1, 6), 2: (0, 4, 7), 3: (2, 5)}
    maps = {(3, 2): 0x81, (3, 5): 0x3C}
    members = [(slice_, user, maps.get((slice_, user), 0xFF)) for slice_, group in groups.items() for user in group]
    users, writes = case.add_users(members)
    end = case.configure(4, writes)

    # One to three users a slice, each read every 8 cycles. User 2 of
    # slice 3 sends only its two mapped fingers, user 5 all eight.
    users[3, 2] = [finger for finger in users[3, 2] if maps[3, 2] >> finger.finger & 1]
    start = clk_at(end + RING_DELAY) + 16
    first = send_pilots(case, users, start) + 8
    paced_words(case, users, groups, first, 120, 16)
    case.settle_ring()

    # A new scale for code 2 of the lone user of slice 0, carried out after
    # the user has started and before the band register holds its first
    # code-2 symbol, which takes it as a merged write
    before = slice_words(case.simulate(), 0)
    band = before[4][0] - 4
    start_cycle = next(start for start in range(ring_at(band) - 30, ring_at(band))
                       if band - 12 <= transfer_cycle("top", start) <= band - 2 and case.free_at(start))
    case.write("top", scale_address(0, 3, 2), 0x0400, start_cycle, pinned=True,
               label="scale merged into the first code-2 symbol")
    case.settle_ring()
    case.trim(100)
    case.check("the scale write after the start is merged into the first code-2 symbol",
               lambda result: slice_words(result, 0)[4][2] != before[4][2]
               and slice_words(result, 0)[:4] == before[:4])
    case.check("every word of every user is read without a forced read",
               lambda result: len(result.llr) == 8 * 120 * 2
               and all(counters[2] == 0 for counters in result.counters))
    case.check("a user alone in its slice is read every 8 cycles",
               lambda result: steps(slice_words(result, 0)) == {8})
    return case


def build_slot_boundary(shifts, pins):
    case = Case("slot_boundary", 105, 90000)
    probes = {0: 2, 1: 5, 2: 0, 3: 6}
    users, writes = case.add_users([(slice_, user, 0xFF) for slice_, user in probes.items()], noisy={(1, 5)})
    end = case.configure(4, writes)

    # One user a slice, whose fingers span 40 chips across the boundary
    # from slot 0 to slot 1, at real chip timing from chip 2300 of slot 0
    # on and at 12-cycle chips before. Its lagging finger sends the pilot of
    # slot 1 nine cycles after its last word of slot 0, or where it is
    # pinned.
    start = clk_at(end + RING_DELAY) + 32
    laggers = {}
    for slice_, user in probes.items():
        fingers = users[slice_, user]
        leader, lagger = case.rng.sample(range(FINGERS), 2)
        laggers[slice_] = lagger
        offsets = spread_offsets(case, leader, lagger)
        timing = chip_clock(start + 150 * slice_ + shifts.get(slice_, 0), 2300)
        for finger, offset in zip(fingers, offsets):
            case.finger_slot(finger, 0, 0, 0, clock=lambda chips, offset=offset: timing(offset + chips))
            pilot = finger.pilot(1)
            boundary = timing(offset + SLOT_CHIPS)
            if finger.finger == lagger:
                at = pins.get(("pilot", slice_), boundary + 9)
                case.release(finger.stream, at, pilot, slack=0)
            else:
                case.release(finger.stream, boundary, pilot)
            case.finger_slot(finger, 1, 0, 0, last=59, pilot=False,
                             clock=lambda chips, offset=offset: timing(offset + SLOT_CHIPS + chips))
    case.deliver()

    # Settings for slot 1, written in the middle of slot 0: slice 0 drops
    # a finger from its map, slice 3 changes its gain factor, and a scale
    # for slice 1 waits as pending for the first code-0 symbol of slot 1
    middle = ring_at(start + 12 * SLOT_CHIPS // 2)
    case.write("slice0", MAP_BASE + probes[0], 0xFF & ~(1 << (laggers[0] ^ 1)), middle)
    case.write("slice3", GAIN_BASE + probes[3], 41, middle + 8)
    case.write("top", scale_address(1, probes[1], 0), 0x0222, middle + 16, label="scale pending for slot 1")

    # Accesses pinned next to the boundary
    for (kind, slice_), start_cycle in pins.items():
        address = scale_address(slice_, probes[slice_], 0)
        if kind == "gain":
            case.write(slice_node(slice_), GAIN_BASE + probes[slice_], 47, start_cycle,
                       pinned=True, resend=False, label="gain at the move of slice %d" % slice_)
        if kind == "scale":
            case.write("top", address, 333, start_cycle,
                       pinned=True, resend=False, label="scale at the first symbol of slice %d" % slice_)
        if kind == "noise":
            case.read("top", address, start_cycle, pinned=True, label="noise read at the merged write of slice %d" % slice_)
    case.lay_out()
    return case, probes


def case_slot_boundary():
    # Find each slice's boundary without the pinned writes
    case, probes = build_slot_boundary({}, {})
    case.settle_ring()
    result = case.simulate()
    moves = {}
    for slice_ in range(SLICES):
        words = slice_words(result, slice_)
        if len(words) != 2 * (SLOT_WORDS + 60):
            raise ValueError("slot_boundary: slice %d delivered %d words" % (slice_, len(words)))
        moves[slice_] = (words[2 * SLOT_WORDS - 1][0] - 15, words[2 * SLOT_WORDS][0] - 4)

    # Slice 0: gain write carried out in the cycle of the move, so it waits
    # for the next boundary. Slice 1: noise read in the cycle of the merged
    # write of its pending scale, 3 cycles after the band holds the first
    # code-0 symbol of slot 1, so the read waits one cycle. Slice 2: scale
    # write one cycle before the band holds that symbol, so it is merged
    # there. Slice 3: in that cycle itself, so it misses the merge and stays
    # pending.
    lowest = max(start for op in case.ops for start in op.attempts) + 40
    targets = {0: ("gain", "slice0", moves[0][0]), 1: ("noise", "top", moves[1][1] + 3),
               2: ("scale", "top", moves[2][1] - 1), 3: ("scale", "top", moves[3][1])}
    shifts = {}
    pins = {}
    for slice_, (kind, node, target) in targets.items():
        start_cycle, shift = align(node, target, lowest)
        shifts[slice_] = shift
        pins[kind, slice_] = start_cycle
        pins["pilot", slice_] = moves[slice_][0] + shift - 1
        case.notes.append("slice %d: move at cycle %d, %s transfer at cycle %d"
                          % (slice_, moves[slice_][0] + shift, kind, target + shift))

    case2, probes = build_slot_boundary(shifts, pins)
    case2.notes = case.notes
    case2.settle_ring()
    result = case2.simulate()
    for slice_ in range(SLICES):
        words = slice_words(result, slice_)
        move = words[2 * SLOT_WORDS - 1][0] - 15
        if move != moves[slice_][0] + shifts[slice_]:
            raise ValueError("slot_boundary: slice %d moved at %d, not %d"
                             % (slice_, move, moves[slice_][0] + shifts[slice_]))
    case2.read_block(ring_at(max(max(words) for words in case2.words)) + 40, status_reads(range(SLICES)))
    case2.settle_ring()
    case2.trim(100)
    case2.check("the 40-chip spread costs no missing finger, forced read or overflow",
                lambda result: all(counters == [0, 0, 0, 0] for counters in result.counters))
    return case2


def last_slot_masks(result, slice_, user):
    """Contributing masks of one user's reads from its last seed slot on."""
    masks = []
    for index, chosen, ridx, rcode, mask, seed, pick in result.slots:
        if (index, chosen) == (slice_, user):
            masks = [] if seed else masks
            masks.append(mask)
    return masks


def case_pilot_loss():
    case = Case("pilot_loss", 106, 130000)
    members = [(0, 1, 0xFF), (1, 5, 0xFF), (2, 7, 0xFF), (3, 3, 0xFF), (3, 6, 0xFF)]
    users, writes = case.add_users(members)
    end = case.configure(4, writes)

    # Three slots, the last one cut short, at real chip timing from chip
    # 2200 of slot 0 on and at 12-cycle chips before, so that every loss
    # and stop falls in real time. Every slice loses, on each stream, the
    # pilot of one finger for slot 1 or 2, whose first word then finds the
    # finger's count full, and a word of another finger, so that its next
    # word has the wrong pair bit. Slice 1's finger 4 stops late in slot 0
    # and slice 3's finger 2 of user 3 in the middle of slot 1. The stopped
    # finger of slice 1 keeps its sync flag, its parity and a count above
    # the read index, so in slot 2 only its old flag keeps it out of the
    # reads.
    start = clk_at(end + RING_DELAY) + 32
    fast_chips = 2200
    plans = {
        (0, 1): dict(dropped={(3, 1), (4, 2)}, lost={1: (0, 1801), 6: (1, 1000)}),
        (1, 5): dict(stops={4: (0, 1750)}, dropped={(0, 1), (7, 2)}, lost={5: (1, 301), 3: (0, 1702)}),
        (2, 7): dict(dropped={(2, 1), (1, 2)}, lost={5: (0, 1720), 7: (1, 800)}),
        (3, 3): dict(stops={2: (1, 900)}),
        (3, 6): dict(dropped={(4, 1), (3, 2)}, lost={0: (0, 1780), 7: (1, 1500)}),
    }
    errors = [0] * SLICES
    for index, (key, plan) in enumerate(plans.items()):
        offsets = [case.rng.randint(0, REAL_CHIP * 12) / REAL_CHIP for _ in range(FINGERS)]
        timing = chip_clock(start + 97 * index, fast_chips)

        # Fingers that rejoin at a pilot get the largest lag, so that each
        # user's lead comes from a finger that keeps its place. The dense
        # run covers a rejoining finger that leads.
        rejoining = set(plan.get("lost", {})) | {finger for finger, slot in plan.get("dropped", ())}
        for finger in rejoining:
            offsets[finger] = max(offsets)
        run_user(case, users[key], timing, offsets, 3, 60, **plan)
        errors[key[0]] += len(plan.get("dropped", ())) + len(plan.get("lost", {}))

        # Symbol words of fingers without a pilot yet, which are dropped
        # without a count, and words and pilots on the wrong stream, which
        # are counted
        for finger in users[key][:4]:
            begin = timing(offsets[finger.finger])
            case.release(finger.stream, begin - 300, finger.symbol(0, 2), slack=200)
            case.release(finger.stream, begin - 290, finger.symbol(0, 0), slack=200)
        for finger, chip in ((users[key][1], 400), (users[key][2], 2400)):
            case.release(finger.stream ^ 1, timing(chip), finger.symbol(0, 600), slack=200)
            case.release(finger.stream ^ 1, timing(chip + 100), finger.pilot(1), slack=200)
            errors[key[0]] += 2

    # Pairs of words on the wrong stream, one on each stream of a slice in
    # the same cycle, so that the sequence error counter takes two events
    # at once and passes 32 before its first read
    timing = chip_clock(start, fast_chips)
    for slice_ in range(SLICES):
        key = next(key for key in plans if key[0] == slice_)
        crossed = (users[key][0], users[key][2])
        for index in range(17):
            cycle = timing(1000 + 2 * index) + slice_
            for finger in crossed:
                case.place(finger.stream ^ 1, cycle, finger.symbol(0, 900 + index))
        errors[slice_] += 34
    case.deliver()

    # Status counters after the losses of slot 0, in slot 1 and at the end
    blocks = [case.read_block(ring_at(timing(chip)), status_reads(range(SLICES)))
              for chip in (fast_chips + 300, SLOT_CHIPS + 200, 2 * SLOT_CHIPS + 87)]
    last_read = blocks[2][0]

    # Fill the sequence error counter of slice 0 from chip 300 of slot 1 on,
    # with a word on the wrong stream on each of its streams in cycles that
    # both have free. One more such word then comes alone, after the other
    # errors and before the last read. Only a single event meets the
    # one-event saturation at full scale, and the read shows it only while
    # nothing else is counted after it.
    pairs = (0xFFFF - errors[0] + 1) // 2
    closing = transfer_cycle("slice0", last_read.attempts[0]) - 100
    free = [cycle for cycle in range(timing(SLOT_CHIPS + 300), closing)
            if cycle not in case.words[0] and cycle not in case.words[1]]
    if len(free) <= pairs:
        raise ValueError("pilot_loss: %d free cycles in slice 0, %d needed" % (len(free), pairs + 1))
    crossed = (users[0, 1][0], users[0, 1][2])
    for index, cycle in enumerate(free[:pairs]):
        for finger in crossed:
            case.place(finger.stream ^ 1, cycle, finger.symbol(1, index % SLOT_WORDS))
    case.place(crossed[0].stream ^ 1, free[-1], crossed[0].symbol(2, 0))
    errors[0] += 2 * pairs + 1
    print("pilot_loss: %d paired words on the wrong stream in slice 0 from cycle %d to %d, the lone one at %d"
          % (pairs, free[0], free[pairs - 1], free[-1]), flush=True)

    case.settle_ring()
    case.trim(100)
    case.check("every slice counts its lost pilots, lost words and words on the wrong stream as sequence errors",
               lambda result: [counters[0] for counters in result.counters]
               == [min(count, 0xFFFF) for count in errors])
    case.check("the last sequence error of slice 0 comes alone at full scale before the last read, which returns 0xFFFF",
               lambda result: last_sequence_error(result, 0, transfer_cycle("slice0", last_read.attempts[-1]))
               == (True, [0xFFFF]) and reply_value(last_read) == 0xFFFF)
    case.check("every sequence error counter reads between 32 and 63 at its first read",
               lambda result: all(32 <= reply_value(op) < 64 for op in blocks[0][:SLICES]))
    case.check("the stopped finger of slice 1 is missing from every read of slot 2",
               lambda result: len(last_slot_masks(result, 1, 5)) > 8
               and not any(mask >> 4 & 1 for mask in last_slot_masks(result, 1, 5)))
    case.check("every slice reads with missing fingers, and nothing overflows",
               lambda result: all(counters[2] > 0 and counters[3] == 0 for counters in result.counters))
    return case


def build_overwrite(meetings=()):
    case = Case("overwrite", 107, 30000)
    members = [(0, 0, 0xFF), (1, 1, 0xFF), (2, 5, 0xFF), (3, 7, 0xFF)]
    users, writes = case.add_users(members)
    end = case.configure(4, writes)

    # Real chip timing for 300 words. Slice 0: finger 6 lags by 50 chips.
    # Slice 1: finger 1 jumps 45 chips ahead after word 120 and sends the
    # words it skipped at once, so that it alone leads its user. Slice 2:
    # finger 1 drifts from 30 to 50 chips behind. Slice 3 stays within the
    # bound.
    start = clk_at(end + RING_DELAY) + 32
    words = 300
    for slice_, user in ((0, 0), (1, 1), (2, 5), (3, 7)):
        offsets = [case.rng.randint(0, REAL_CHIP * 8) for _ in range(FINGERS)]
        origin = start + 41 * slice_
        for finger, offset in zip(users[slice_, user], offsets):
            begin = origin + offset
            delays = None
            slack = DELIVERY_LIMIT
            if slice_ == 0 and finger.finger == 6:
                begin = origin + REAL_CHIP * 50
            if slice_ == 1 and finger.finger == 1:
                jump = REAL_CHIP * 45
                delays = lambda n, jump=jump, begin=begin: (
                    0 if n <= 120 else max(-jump, REAL_CHIP * (word_chip(120) - word_chip(n))))
                slack = 2000
            if slice_ == 2 and finger.finger == 1:
                begin = origin + REAL_CHIP * 30
                delays = lambda n: REAL_CHIP * 20 * min(n, 240) // 240
            case.release(finger.stream, begin, finger.pilot(0))
            if slice_ == 0 and finger.finger in (3, 7):
                meet_reads(case, finger, begin, words, meetings)
            else:
                case.finger_slot(finger, 0, begin, REAL_CHIP, last=words - 1, pilot=False, slack=slack,
                                 delays=delays)
    case.deliver()

    case.read_block(ring_at(start + REAL_CHIP * word_chip(words - 1)) + 200, status_reads(range(SLICES)))
    return case


def meet_reads(case, finger, begin, words, meetings):
    """Send a finger of SRAM 3 at real chip timing, except that for each
    meeting (n, pick) word n + 32 goes out so that its write falls in the
    cycle in which the pick reads word n of the finger's half. The words
    before it go out in every second cycle before that, interleaved with
    the other finger of the SRAM, and never earlier than at their own
    chips, so that the lead and the pick stay as they were."""
    due = {}
    for target, pick in meetings:
        for n in range(target + 1, target + 33):
            due[n] = pick - 1 + (finger.finger >> 2) - 2 * (target + 32 - n)
    for n in range(words):
        cycle = begin + REAL_CHIP * word_chip(n)
        if n in due and due[n] < cycle:
            case.release(finger.stream, due[n], finger.symbol(0, n), slack=0)
        else:
            case.release(finger.stream, cycle, finger.symbol(0, n))


def meetings_seen(result, meetings):
    """Whether the reads of every meeting word of slice 0's user for its
    first code return the words that fingers 3 and 7 write in that cycle."""
    seen = {(ridx, finger) for slice_, finger, user, ridx, rcode, word in result.collisions
            if (slice_, user, rcode) == (0, 0, 0)}
    return all((target, 3) in seen and (target, 7) in seen for target, pick in meetings)


def case_overwrite():
    # Fingers 3 and 7 of slice 0 meet the reads of their addresses at four
    # words. Each meeting takes the pick cycle from a run with the meetings
    # so far, and a word whose meeting cannot be placed is passed over.
    meetings = []
    target = 125
    result = build_overwrite().simulate(probe=True)
    while len(meetings) < 4:
        if target > 267:
            raise ValueError("overwrite: only %d reads of slice 0 meet their writes" % len(meetings))
        picks = {ridx: pick for slice_, user, ridx, rcode, mask, seed, pick in result.slots
                 if (slice_, user, rcode) == (0, 0, 0) and mask >> 3 & mask >> 7 & 1}
        trial = meetings + [(target, picks.get(target))]
        try:
            outcome = build_overwrite(trial).simulate(probe=True) if target in picks else None
        except ValueError:
            outcome = None
        if outcome and meetings_seen(outcome, trial):
            meetings = trial
            result = outcome
            target += 33
        else:
            target += 1
    case = build_overwrite(meetings)
    for target, pick in meetings:
        case.notes.append("slice 0: the reads of word %d in cycles %d and %d meet their writes"
                          % (target, pick + 1, pick + 2))
    case.settle_ring()
    before, after, in_flight = overwrite_in_flight(case)
    case.settle_ring()
    case.trim(100)
    case.check("slices 0 to 2 force reads and slice 3 does not",
               lambda result: [counters[2] > 0 for counters in result.counters] == [True, True, True, False])
    case.check("the finger that jumps ahead overflows its ring", lambda result: result.counters[1][3] > 0)
    case.check("reads in slice 0 return the words written to their addresses in the same cycle",
               lambda result: meetings_seen(result, meetings) and result.counters[0][0] == 0)

    def counted_in_flight(result):
        taken = {ridx for slice_, finger, user, ridx, rcode, word in result.collisions
                 if (slice_, finger, user, rcode) == (0, 4, in_flight, 1)}
        print("overwrite: %d code-1 reads of user %d take finger 4's word 32 places on, overflow counter "
              "0x%04x before and 0x%04x after" % (len(taken), in_flight, reply_value(before), reply_value(after)),
              flush=True)
        return taken == set(range(20)) and reply_value(after) - reply_value(before) == 20
    case.check("20 code-1 reads in flight take the word that overwrites theirs, and the overflow counter counts "
               "each of these overwrites once", counted_in_flight)
    return case


def overwrite_in_flight(case, user=1):
    """A read in flight meets the overwrite. User `user` of slice 0 has
    fingers 0 and 4, finger 4 sends words 0 to 31 one a cycle and finger 0
    one word every 16 cycles. Finger 4's word m from 32 to 51 is at the west
    edge in the cycle of the code-1 pick of index m - 32. Returns the reads
    of slice 0's overflow counter before and after, and the user."""
    users, writes = case.add_users([(0, user, 0x11)])
    cursor = case.configure(max(op.attempts[-1] for op in case.ops) + 24, writes)
    before = case.read("slice0", OVERFLOWS, cursor + 8, label="overflows before the reads in flight")
    case.settle_ring()
    leader, lagger = users[0, user][4], users[0, user][0]
    start = max(clk_at(before.attempts[-1] + RING_DELAY + 8), max(max(words) for words in case.words if words) + 100)
    case.place(leader.stream, start, leader.pilot(0))
    case.place(lagger.stream, start + 1, lagger.pilot(0))
    for n in range(32):
        case.place(leader.stream, start + 2 + n, leader.symbol(0, n))
    for n in range(52):
        case.place(lagger.stream, start + 40 + 16 * n, lagger.symbol(0, n))

    # Place the overwriting words in the pick cycles of a run without them
    def picks():
        return {ridx: pick for slice_, chosen, ridx, rcode, mask, seed, pick in case.simulate(probe=True).slots
                if (slice_, chosen, rcode) == (0, user, 1)}
    planned = picks()
    for m in range(32, 52):
        case.place(leader.stream, planned[m - 32], leader.symbol(0, m))
    if any(picks()[ridx] != pick for ridx, pick in planned.items()):
        raise ValueError("%s: the overwriting words move the picks of user %d" % (case.name, user))
    after = case.read("slice0", OVERFLOWS, ring_at(start + 40 + 16 * 52) + 20,
                      label="overflows after the reads in flight")
    return before, after, user


BURST_WORDS = 48
BURST_FORCED = {2: 5, 3: 4}
BURST_REJOINS = ((1, 0, 0, 1780, 0), (1, 5, 5, 1780, 12))
BURST_SLACK = 200
BURST_STOPPED = {(3, 4), (3, 5)}


def build_dense(target):
    case = Case("dense", 109, 60000)
    members = [(slice_, user, 0xFF) for slice_ in range(SLICES) for user in range(USERS)]
    users, writes = case.add_users(members)
    end = case.configure(4, writes)

    # Every finger of every user completes its first 48 words on the same
    # chips, at real chip timing. In slice 0 one finger of user 0 leads its
    # user by 40 chips and one of user 4 by 38 chips, which keeps their
    # words on the same chips. The despreader sends the leaders first and
    # the other fingers of these two users last in every burst. In slice 3
    # finger 7 of users 4 and 5 stops after word 9, which forces both users,
    # and their words go last in every burst.
    start = clk_at(end + RING_DELAY) + 32 + REAL_CHIP * 40
    burst_chip = word_chip(BURST_WORDS - 1)
    leaders = {(0, 0): (0, 40), (0, 4): (2, 38)}
    ranked = []
    for slice_ in range(SLICES):
        for user in range(USERS):
            for finger in users[slice_, user]:
                lead = leaders.get((slice_, user))
                if (slice_, user) in BURST_STOPPED:
                    ranked.append((20, 0, finger))
                elif lead is None:
                    ranked.append((1, 0, finger))
                elif finger.finger == lead[0]:
                    ranked.append((0, lead[1], finger))
                else:
                    ranked.append((3 + user, 0, finger))
    ranked.sort(key=lambda entry: entry[0])
    for rank, chips, finger in ranked:
        last = 9 if (finger.slice, finger.user) in BURST_STOPPED and finger.finger == 7 else BURST_WORDS - 1
        case.finger_slot(finger, 0, start - REAL_CHIP * chips, REAL_CHIP, last=last,
                         slack=1 if rank == 0 else BURST_SLACK)

    # Slices 2 and 3: five and four users keep one finger each, 0 or 2,
    # whose user is then forced at every word. The leaders send word
    # target + 30 as late as the delivery bound allows, and words target + 31
    # and target + 32 on their chip in the reverse order, so that the user
    # forced last gets its word target + 32 first.
    more = target + 40 - BURST_WORDS
    for slice_, count in BURST_FORCED.items():
        kept = [users[slice_, user][2 * (user & 1)] for user in range(count)]
        for n in range(BURST_WORDS, BURST_WORDS + more):
            cycle = start + REAL_CHIP * word_chip(n)
            for user, finger in enumerate(kept):
                rank = (count - 1 - user) // 2
                if n == target + 30:
                    case.release(finger.stream, cycle + DELIVERY_LIMIT - rank, finger.symbol(0, n), slack=0)
                elif n in (target + 31, target + 32) and word_chip(n) == word_chip(target + 32):
                    case.release(finger.stream, cycle + 2 * rank + n - target - 31, finger.symbol(0, n), slack=0)
                else:
                    case.release(finger.stream, cycle, finger.symbol(0, n), slack=BURST_SLACK)

    # Slice 1: users 0 and 5 go on through slot 0 at 12-cycle chips and at
    # real chip timing from chip 2300 on, into slot 1. After the burst the
    # other fingers of each user fall 40 chips behind its leader, finger 0
    # or 5, which then loses word 1780 and rejoins at its pilot of slot 1
    # while the user still reads slot 0. User 5 sends 12 cycles after user 0.
    def timing(chip):
        if chip <= burst_chip:
            return start + REAL_CHIP * chip
        fast = start + REAL_CHIP * burst_chip + 12 * (min(chip, 2300) - burst_chip)
        return fast + REAL_CHIP * max(0, chip - 2300)

    for slice_, user, leader, lost, delay in BURST_REJOINS:
        for finger in users[slice_, user]:
            lag = 0 if finger.finger == leader else 40

            def clock(chips, lag=lag, delay=delay):
                return timing(chips + (lag if chips > burst_chip else 0)) + delay
            for n in range(BURST_WORDS, SLOT_WORDS):
                if (finger.finger, n) != (leader, lost):
                    case.release(finger.stream, clock(word_chip(n)), finger.symbol(0, n), slack=BURST_SLACK)
            case.release(finger.stream, clock(SLOT_CHIPS), finger.pilot(1), slack=BURST_SLACK)
            case.finger_slot(finger, 1, 0, 0, last=99, pilot=False, slack=BURST_SLACK,
                             clock=lambda chips, clock=clock: clock(SLOT_CHIPS + chips))
    case.deliver()

    # Overflow counters of slices 2 and 3 after the burst, before the five
    # and four users are forced, and every status counter at the end
    blocks = [case.read_block(ring_at(start + REAL_CHIP * (burst_chip + 4)),
                              [(slice_node(slice_), OVERFLOWS) for slice_ in BURST_FORCED]),
              case.read_block(ring_at(max(max(words) for words in case.words if words)) + 40,
                              status_reads(range(SLICES)))]
    return case, start, blocks


def case_dense():
    target = 84
    case, start, blocks = build_dense(target)
    case.settle_ring()
    case.trim(100)
    burst_end = start + REAL_CHIP * (word_chip(BURST_WORDS - 1) + 10)
    after_burst = {slice_: op for slice_, op in zip(BURST_FORCED, blocks[0])}

    # The densest bursts, on the streams of slices 1 and 2, where no
    # finger goes out of turn
    def densest(result):
        released = {}
        for stream, release, cycle in case.waits:
            if stream in (2, 3, 4, 5):
                released.setdefault((stream, release), []).append(cycle - release)
        largest = max(len(waits) for waits in released.values())
        latest = max(max(waits) for waits in released.values())
        case.notes.append("densest burst: %d words on one stream, the last out %d cycles after its chip"
                          % (largest, latest))
        return largest == 2 * 4 * USERS and latest == largest - 1 > DELIVERY_LIMIT

    def burst_masks(result, slice_, user):
        return [slot[4] for slot in result.slots if slot[:2] == (slice_, user) and slot[6] < burst_end]

    def forced_together(result, slice_, count):
        picks = [slot[6] for slot in result.slots
                 if slot[0] == slice_ and slot[1] < count and slot[2:4] == (target, 0)]
        return len(picks) == count and max(picks) - min(picks) == 2 * (count - 1)

    def rejoin_slots(result, slice_, user):
        slots = [slot for slot in result.slots if slot[:2] == (slice_, user)]
        seeds = [index for index, slot in enumerate(slots) if slot[5]]
        return len(seeds) == 2 and len(slots) - seeds[1] == 200 and all(slot[4] == 0xFF for slot in slots[seeds[1]:])

    # Find the cycle in which each leader's pilot of slot 1 goes out
    rejoined_at = {}
    for slice_, user, leader, lost, delay in BURST_REJOINS:
        stream = 2 * slice_ + (leader >> 1 & 1)
        header = 1 << 7 | 1 << 6 | leader << 3 | user
        rejoined_at[slice_, user] = next(cycle for cycle, word in case.words[stream].items() if word >> 32 == header)

    def ready_without_leader(result, slice_, user, leader, least=60):
        """Whether at least `least` reads of slot 0 follow the leader's pilot
        of slot 1, each without the leader and with the user ready in the
        pick cycle."""
        changes = [(cycle, ready) for index, member, cycle, run, lead, ready in result.states
                   if (index, member) == (slice_, user)]
        slots = [slot for slot in result.slots if slot[:2] == (slice_, user)]
        seeds = [index for index, slot in enumerate(slots) if slot[5]]
        reads = [slot for slot in slots[:seeds[-1]] if slot[6] > rejoined_at[slice_, user]]
        for slot in reads:
            ready = False
            for cycle, state in changes:
                if cycle > slot[6]:
                    break
                ready = state
            if not ready or slot[4] >> leader & 1:
                return False
        return len(reads) >= least

    case.check("a stream takes 64 words that complete on one chip, the last of them 63 cycles after it",
               densest)
    case.check("the bursts cost no missing finger, also with a finger 38 chips ahead of the last words",
               lambda result: all(mask == 0xFF for slice_ in range(SLICES) for user in range(USERS)
                                  if (slice_, user) != (0, 0) and (slice_, user) not in BURST_STOPPED
                                  for mask in burst_masks(result, slice_, user)))
    case.check("a finger 40 chips ahead of the last words of a burst forces reads of its user",
               lambda result: any(mask != 0xFF for mask in burst_masks(result, 0, 0)))
    case.check("two forced users whose words go out last in every burst overwrite unread words",
               lambda result: reply_value(after_burst[3]) > 0)
    case.check("five users of slice 2 and four of slice 3 are forced at once at word %d" % target,
               lambda result: all(forced_together(result, slice_, count) for slice_, count in BURST_FORCED.items()))
    case.check("the five forced users of slice 2 overflow once, and the four of slice 3 not at all",
               lambda result: result.counters[2][3] == reply_value(after_burst[2]) + 1
               and result.counters[3][3] == reply_value(after_burst[3]))
    case.check("after the leaders of slice 1 rejoin, their users read slot 1 with all fingers and nothing overflows",
               lambda result: all(rejoin_slots(result, slice_, user) for slice_, user, *rest in BURST_REJOINS)
               and result.counters[1][3] == 0)
    case.check("after its pilot of slot 1, each leader of slice 1 is left out of at least 60 reads of slot 0, "
               "for all of which its user is ready",
               lambda result: all(ready_without_leader(result, slice_, user, leader)
                                  for slice_, user, leader, *rest in BURST_REJOINS))
    return case


def case_ring():
    case = Case("ring", 108, 40000)
    groups = {0: (2, 6), 1: (0, 5), 2: (3, 4), 3: (1, 7)}
    members = [(slice_, user, 0xFF) for slice_, group in groups.items() for user in group]

    # Corners of the LLR units in both of them. Small channels give small
    # LLR values, which large scales leave unsaturated. Samples of pure noise
    # give slicer errors that saturate the noise sample, and the noise
    # average then climbs through many values to 65535. Full-size channels
    # with the largest scales saturate the LLRs both ways.
    small = (0x2800, 0x3400, 0x0C00, 0x8600)
    styles = {
        (0, 2): dict(gain=64, size=0.3, scales=small),
        (0, 6): dict(gain=1, noise=(70.0, 100.0), scales=(0xFFFF, 0x2A00, 0x0100, 0x9000)),
        (1, 0): dict(scales=(0xFFFF, 0x8001, 0x4000, 0x2C00)),
        (2, 3): dict(gain=1, noise=(70.0, 100.0), scales=(0x0001, 0x3000, 0xFFFF, 0x0A00)),
        (2, 4): dict(gain=96, size=0.25, scales=small),
        (3, 7): dict(scales=(0xFFFF, 0xC000, 0x7FFF, 0x1000)),
    }
    users, writes = case.add_users(members, noisy={(1, 5), (3, 1)}, styles=styles)

    # Scales of every user-code while all users are idle, then traffic:
    # two users a slice, each read every 8 cycles, so that port A of each
    # state SRAM carries a noise write in about half of the cycles
    busy_users = {(slice_, user) for slice_, user, _ in members}
    for slice_ in range(SLICES):
        for user in range(USERS):
            if (slice_, user) not in busy_users:
                for code in range(4):
                    writes.append(("top", scale_address(slice_, user, code), case.rng.randint(1, 0xFFFF)))
    end = case.configure(4, interleave(writes))
    start = clk_at(end + RING_DELAY) + 16
    first = send_pilots(case, users, start) + 8
    paced_words(case, users, groups, first, 1500, 16)
    ring_start = ring_at(first) + 40

    # Every slice register: settings, read-only and unused addresses. The
    # first writes of each slice follow each other closely, so that some
    # come back busy and are sent again.
    slice_writes = []
    for slice_ in range(SLICES):
        node = slice_node(slice_)
        for user in range(USERS):
            slice_writes.append((node, GAIN_BASE + user, case.rng.randint(0, 0xFFFF)))
            slice_writes.append((node, MAP_BASE + user, case.rng.randint(1, 0xFFFF)))
        for address in (SEQUENCE_ERRORS, MISSING_FINGERS, FORCED_READS, OVERFLOWS, 0x14, 0x80, 0xFF):
            slice_writes.append((node, address, case.rng.randint(1, 0xFFFF)))
    cursor = case.configure(ring_start, slice_writes[:12], spacing=4)
    cursor = case.configure(cursor, slice_writes[12:], spacing=6)
    slice_reads = [(slice_node(slice_), address) for address in
                   list(range(0x10)) + [SEQUENCE_ERRORS, MISSING_FINGERS, FORCED_READS, OVERFLOWS, 0x14, 0x80, 0xFF]
                   for slice_ in range(SLICES)]

    # Noise of every user-code and the skip counters, between the slice reads
    top_reads = [("top", address) for address in list(range(0x80)) + [SKIP_BASE, SKIP_BASE + 1]]
    noise_reads = case.read_block(cursor + 8, top_reads, spacing=16)
    reads = case.read_block(cursor + 8, slice_reads, spacing=24)

    # Frames that no node takes: hop counts beyond the last node, commands
    # 0 and 3, frames already marked done or busy
    cursor = max(op.attempts[-1] for op in case.ops) + 8
    raw = [(WRITE << 6 | 5 << 3, 0x01, 0x1234), (READ << 6 | 6 << 3, 0x10, 0), (WRITE << 6 | 7 << 3, 0x08, 0xABCD),
           (0 << 6 | 2 << 3, 0x05, 0x5555), (3 << 6 | 4 << 3, 0x06, 0xAAAA), (WRITE << 6 | DONE, 0x00, 0x0042),
           (READ << 6 | 2 << 3 | BUSY, 0x11, 0), (WRITE << 6 | 1 << 3 | 1, 0x02, 0x0077)]
    for index, (byte0, address, data) in enumerate(raw):
        case.raw_frame(byte0, address, data, cursor + 4 * index, "frame 0x%02x" % byte0, pinned=True)
    case.lay_out()

    # Noise of the jammed users once their averages have settled
    cursor += 4 * len(raw) + 40
    jammed = [("top", scale_address(slice_, user, code)) for slice_, user in ((0, 6), (2, 3)) for code in range(4)]
    settled = case.read_block(max(cursor, ring_at(first + 16 * 1000)), jammed, spacing=16)
    case.settle_ring()

    # A lone read to each node, sent again long after each busy pass: the
    # read buffer keeps the data until the read comes back for it
    cursor = max(op.attempts[-1] for op in case.ops) + 40
    written = {(op.frame()[0], op.address): op.data & 0xFF for op in case.ops
               if op.command == WRITE and op.reply is not None}
    lone = []
    for index, (node, address, delay) in enumerate(LATE_READS):
        op = case.read(node, address, cursor + 12 * index, pinned=True, resend=False,
                       label="%s read 0x%02x sent again %d ring cycles late" % (node, address, delay))
        op.tries = 1
        case.lay_out()
        lone.append((op, delay, written.get((WRITE << 6 | HOPS[node] << 3, address))))
    for delay in sorted({delay for node, address, delay in LATE_READS}):
        case.resend_at_once([op for op, late, value in lone if late == delay], LATE_PASSES, delay)

    # Skip counters once more. Then a scale write to a running user-code,
    # which stays pending, and a second one, whose transfer waits for the
    # pending register, so that a read finds the top busy.
    cursor = max(op.attempts[-1] for op in case.ops) + 40
    case.read_block(cursor, [("top", SKIP_BASE), ("top", SKIP_BASE + 1)], spacing=16)
    case.write("top", scale_address(1, 5, 3), 0x0321, cursor + 40, label="scale write held pending")
    case.write("top", scale_address(0, 4, 0), 0x0456, cursor + 60, label="scale write behind it")
    waiting = case.read("top", SKIP_BASE, cursor + 80, resend=False, label="read while the top waits")
    case.lay_out()
    case.settle_ring()

    # Two reads in flight to one node, the second 6, 7, 8 or 11 ring cycles
    # after the first, each sent again as soon as it comes back busy. Two
    # nodes take their pairs at a time, and a pass takes 29 ring cycles, so
    # the four frames of a group keep their places on the ring.
    held = {(op.frame()[0], op.address): op.data & 0xFF for op in case.ops
            if op.command == WRITE and op.reply is not None}
    pairs = [("slice1", SEQUENCE_ERRORS, MAP_BASE + 5, 6), ("slice0", OVERFLOWS, GAIN_BASE + 6, 7),
             ("slice2", MISSING_FINGERS, MAP_BASE + 3, 8), ("slice3", FORCED_READS, GAIN_BASE + 1, 11)]
    cursor = max(op.attempts[-1] for op in case.ops) + 40
    flights = []
    for index, (node, first_address, second_address, spacing) in enumerate(pairs):
        begin = cursor + index // 2 * (FLIGHT_PASSES * (RING_DELAY + 4) + 8) + index % 2 * 12
        reads = [case.read(node, address, begin + offset, pinned=True, resend=False,
                           label="%s read 0x%02x in flight with another" % (node, address))
                 for address, offset in ((first_address, 0), (second_address, spacing))]
        for op in reads:
            op.tries = 1
        case.lay_out()
        flights.append((node, spacing, reads, held.get((WRITE << 6 | HOPS[node] << 3, second_address))))
    case.resend_at_once([op for node, spacing, reads, value in flights for op in reads], FLIGHT_PASSES)
    case.trim(100)
    case.check("noise samples saturate in both units, from many different noise averages",
               lambda result: all(len({noise for index, address, noise, sample, saturated, scale, values
                                       in result.symbols if index == unit and saturated}) >= 100 for unit in range(2)))
    case.check("the jammed users' noise averages settle near 65535",
               lambda result: all(reply_value(op) >= 0xF000 for op in settled))
    case.check("LLR products saturate both ways, and small values stay inside the range under large scales",
               lambda result: all(llr_corners(result.symbols, unit) for unit in range(2)))
    case.check("ring reads of port A skip noise updates in both units",
               lambda result: min(result.skips) > 0 and all(reply_value(op) for op in noise_reads[-2:]))
    case.check("the noisy users' noise averages leave 0",
               lambda result: any(reply_value(op) for op in noise_reads[:-2]))
    case.check("the top answers busy behind a pending scale",
               lambda result: [state for state, frame in waiting.outcomes] == ["busy", "busy"])

    def flights_done(result):
        for node, spacing, reads, value in flights:
            passes = ["done at pass %d" % len(op.attempts) if op.reply else "not done in %d passes" % len(op.attempts)
                      for op in reads]
            print("ring: %s, reads 0x%02x and 0x%02x %d ring cycles apart: %s"
                  % (node, reads[0].address, reads[1].address, spacing, ", ".join(passes)), flush=True)
        return all(op.reply is not None and len(op.attempts) <= FLIGHT_BOUND
                   for node, spacing, reads, value in flights for op in reads) \
            and all(reply_value(reads[1]) == value for node, spacing, reads, value in flights)
    case.check("two reads in flight to one node, each sent again as soon as it comes back busy, are done within "
               "%d passes, and a gain or map read returns the value written" % FLIGHT_BOUND, flights_done)

    def late_done(result):
        for op, delay, value in lone:
            print("ring: %s: %s" % (op.label, ", ".join(state for state, frame in op.outcomes)), flush=True)
        return all([state for state, frame in op.outcomes] == ["busy", "done"]
                   and (op.byte0 >> 3 & 7 == HOPS["top"] or reply_value(op) == value) for op, delay, value in lone)
    case.check("a lone read to each node, sent again from %d to %d ring cycles after it comes back busy, is done "
               "on its second pass, and a gain or map read returns the value written"
               % (min(delay for node, address, delay in LATE_READS), max(delay for node, address, delay in LATE_READS)),
               late_done)
    return case


def case_ring_reset():
    case = Case("ring_reset", 109, 30000)
    groups = {0: (0, 3), 1: (2, 7), 2: (1, 6), 3: (4, 5)}
    members = [(slice_, user, 0xFF) for slice_, group in groups.items() for user in group]
    users, writes = case.add_users(members)

    # Users on clean channels, one a slice with G from 64 to 255 and one in
    # slice 0 with G of 1, whose samples take 8 units a constellation unit
    # so that its estimate fits 12 bits
    clean = {(0, 6): (64, 24.0), (1, 4): (100, 24.0), (2, 3): (130, 24.0), (3, 2): (255, 24.0), (0, 7): (1, 8.0)}
    for (slice_, user), (gain, unit) in clean.items():
        writes.append((slice_node(slice_), GAIN_BASE + user, gain))
        writes += [("top", scale_address(slice_, user, code), CLEAN_SCALE) for code in range(4)]
    end = case.configure(4, writes)

    # Pilots now, traffic through the whole run once its length is known
    start = clk_at(end + RING_DELAY) + 16
    first = send_pilots(case, users, start) + 8

    # Traffic goes on through the trials, one index every 32 cycles a user.
    # One gain write a trial, with rst_ring_n falling at each offset from
    # the cycle in which the node opens the transfer, then a read-back.
    # Three more trials cut a read transfer.
    cursor = ring_at(first) + 20
    trials = [("write", offset) for offset in range(-1, 10)] + [("read", offset) for offset in (1, 3, 5)]
    outcomes = []
    for index, (kind, offset) in enumerate(trials):
        slice_ = index % SLICES
        node = slice_node(slice_)
        user = groups[slice_][index // SLICES % 2]
        if kind == "write":
            op = case.write(node, GAIN_BASE + user, 0x20 + index, cursor, pinned=True, resend=False,
                            label="gain write cut at offset %d" % offset)
        else:
            op = case.read(node, SEQUENCE_ERRORS + index % 4, cursor, pinned=True, resend=False, tries=1,
                           label="read cut at offset %d" % offset)
        case.lay_out()
        opened = cursor + NODE_DELAY * HOPS[node] + 4
        accepted = case.reset_ring(opened + offset, 2)
        back = case.read(node, GAIN_BASE + user, accepted + 12, label="gain read-back after offset %d" % offset)
        case.lay_out()
        if kind == "write":
            outcomes.append((op.data, back))
        cursor = max(op.attempts[-1] for op in case.ops) + 24

    # A reset alone in the middle of ring traffic to every node, and a
    # write in the first line that the ring accepts after it
    traffic = [(slice_node(slice_), GAIN_BASE + groups[slice_][0], 0x70 + slice_) for slice_ in range(SLICES)]
    traffic.append(("top", scale_address(0, 5, 1), 0x0155))
    cursor = case.configure(cursor, traffic, spacing=6)
    accepted = case.reset_ring(cursor + 2, 3)
    case.write("slice0", MAP_BASE + 1, 0x5A, accepted, pinned=True, label="write in the first line after the reset")
    case.lay_out()
    case.read_block(accepted + 40, [("slice0", MAP_BASE + 1)] + [(slice_node(slice_), GAIN_BASE + groups[slice_][0])
                                                                   for slice_ in range(SLICES)])
    case.settle_ring()
    last = clk_at(max(op.attempts[-1] for op in case.ops) + RING_DELAY + 8)
    paced_words(case, users, groups, first, (last - first) // 32 + 4, 32)

    # The clean users run 120 words alongside, from their own draws
    points = {}
    draws = random.Random(case.seed * 1000003 + 29)
    for (slice_, user), (gain, unit) in clean.items():
        clean_user(case, draws, slice_, user, gain, unit, start, CLEAN_WORDS, points)
    case.deliver()
    case.settle_ring()

    # A scale write that the top has taken (done) and whose transfer waits
    # for the pending register when rst_ring_n falls alone. Users 0 and 5
    # of slice 2 are idle with map 0x01 and G 16. User 0 starts on a pilot,
    # so scale A for its code 0 waits in the pending register for its first
    # symbol, and scale B for code 0 of idle user 5 waits for A.
    node = "slice2"
    waiting, later = 0, 5
    settings = [(node, MAP_BASE + user, 0x01) for user in (waiting, later)]
    settings += [(node, GAIN_BASE + user, 16) for user in (waiting, later)]
    settings += [("top", scale_address(2, user, code), 0x1000) for user in (waiting, later) for code in range(4)]

    # Alongside, user 2 of slice 0 runs with G of 200, whose settled
    # estimates are below 40. Its fingers 3 and 7, which share lane 3,
    # take pilots with an in-phase estimate of 1,800, so that their first
    # updates with the step for G from 128 on stay above 1,023.
    high = (0, 2)
    settings += [("slice0", GAIN_BASE + high[1], HIGH_GAIN)]
    settings += [("top", scale_address(*high, code), HIGH_SCALE) for code in range(4)]
    cursor = case.configure(max(op.attempts[-1] for op in case.ops) + 24, settings)
    case.settle_ring()
    first_finger = Finger(case, 2, waiting, 0, 16)
    second_finger = Finger(case, 2, later, 0, 16)
    begin = max(clk_at(max(op.attempts[-1] for op in case.ops) + RING_DELAY + 8),
                max(max(words) for words in case.words if words) + 40)
    case.place(first_finger.stream, begin, first_finger.pilot(0))
    scale_a = case.write("top", scale_address(2, waiting, 0), 0x2000, ring_at(begin) + 4, pinned=True,
                         resend=False, label="scale A, pending for the first symbol")
    case.lay_out()
    scale_b = case.write("top", scale_address(2, later, 0), 0x0600, scale_a.attempts[0] + 16, pinned=True,
                         resend=False, label="scale B, waiting for the pending register")
    case.lay_out()

    # Reset the ring once frame B is back. User 0's first words then free
    # the pending register, and user 5 starts well after that.
    accepted = case.reset_ring(scale_b.attempts[0] + RING_DELAY + 6, 2)
    resumed = clk_at(accepted) + 8
    for n in range(3):
        case.place(first_finger.stream, resumed + 16 * n, first_finger.symbol(0, n))
    pilot = second_finger.pilot(0)
    word = second_finger.symbol(0, 0)
    case.place(second_finger.stream, resumed + 200, pilot)
    for n in range(3):
        case.place(second_finger.stream, resumed + 208 + 16 * n, word if n == 0 else second_finger.symbol(0, n))
    expected = seed_llr(pilot, word, 16, 0x0600)
    unchanged = seed_llr(pilot, word, 16, 0x1000)
    if expected == unchanged:
        raise ValueError("ring_reset: scales 0x0600 and 0x1000 give the same LLR word")

    # Draw the fingers of the high estimates last, so that every other
    # word keeps its draws
    high_fingers = [Finger(case, *high, finger, HIGH_GAIN) for finger in range(FINGERS)]
    for finger in high_fingers:
        estimate_q = int(round(finger.channel.imag))
        estimate_i = HIGH_ESTIMATE if finger.finger & 3 == 3 else int(round(finger.channel.real))
        case.place(finger.stream, begin + finger.finger // 4 * 2 + finger.finger % 2,
                   rake_model.pilot_word(high[1], finger.finger, 0, estimate_i, estimate_q))
    paced_words(case, {high: high_fingers}, {0: (high[1],)}, begin + 8, HIGH_WORDS, 16)

    case.settle_ring()
    case.trim(100)
    case.check("some cut gain writes complete and some are lost",
               lambda result: len({reply_value(back) == data for data, back in outcomes}) == 2)

    def decisions_right(result):
        counts = wrong_decisions(result, points, CLEAN_SETTLE)
        for (slice_, user), (gain, unit) in clean.items():
            words, wrong = counts.get((slice_, user), (0, 0))
            print("ring_reset: G %d, slice %d user %d: %d of %d LLRs of %d words wrong"
                  % (gain, slice_, user, wrong, 4 * words, words), flush=True)
        return all(counts.get(key) == (2 * (CLEAN_WORDS - CLEAN_SETTLE), 0) for key in clean)
    case.check("on clean channels with G of 1, 64, 100, 130 and 255 every LLR from word %d on has the sign "
               "of its bit" % CLEAN_SETTLE, decisions_right)

    def scale_kept(result):
        words = [data for (cycle, source, stream, data), label in zip(result.llr, result.labels)
                 if label[3:7] == (2, later, 0, 0)]
        print("ring_reset: first code-0 LLR word of user 5 of slice 2 %s, 0x%08x expected (0x%08x with the old "
              "scale)"
              % ("0x%08x" % words[0] if words else "missing", expected, unchanged), flush=True)
        return [state for state, frame in scale_a.outcomes + scale_b.outcomes] == ["done", "done"] \
            and words[:1] == [expected]
    case.check("a scale write taken before rst_ring_n alone is carried out, so the first code-0 LLR word of the "
               "user is 0x%08x, scaled by 0x0600" % expected, scale_kept)

    def high_seen(result):
        updates = high_updates(result, high)
        print("ring_reset: lane 3 of user 2 of slice 0 updates %d in-phase estimates to values outside -1,024 to "
              "1,023, from %d to %d" % (len(updates), min((h for f, h in updates), default=0),
                                        max((h for f, h in updates), default=0)), flush=True)
        return len(updates) >= 8 and all(-2048 < h_i < 2047 for finger, h_i in updates)
    case.check("lane 3 of user 2 of slice 0 updates at least 8 in-phase estimates to values outside -1,024 to "
               "1,023, none saturated, with G of %d" % HIGH_GAIN, high_seen)
    return case


def case_clk_reset():
    case = Case("clk_reset", 110, 30000)
    members = [(slice_, user, 0xFF) for slice_ in range(SLICES) for user in range(USERS)]
    users, writes = case.add_users(members)
    end = case.configure(4, writes)
    everyone = {slice_: tuple(range(USERS)) for slice_ in range(SLICES)}

    # Start the users of every slice one at a time, each by a pilot on
    # stream 1 alone: user 0 with parity 0, the others with parity 1. Each
    # user's leader is a stream-1 finger, and later leads the restart.
    start = clk_at(end + RING_DELAY) + 16
    leaders = {key: fingers[(2, 3, 6, 7)[key[1] % 4]] for key, fingers in users.items()}
    for (slice_, user), fingers in users.items():
        at = start + 5 * user
        parity = 0 if user == 0 else 1
        leader = leaders[slice_, user]
        case.place(leader.stream, at, leader.pilot(parity))
        for half in range(2):
            others = [finger for finger in fingers if (finger.finger >> 1 & 1) == half and finger is not leader]
            for index, finger in enumerate(others):
                case.place(finger.stream, at + 1 + index, finger.pilot(parity))
    first = start + 5 * USERS + 8

    # Traffic of all 32 users, one index every 40 cycles a user. rst_n
    # falls in the middle of index 10, and the words go on for two more
    # indices after it. Every finger that was in sync thus sends symbol
    # words before its next pilot, the first of them with index 1 or 2
    # modulo 3, so that a finger still in sync would see a pair bit error.
    period = 40
    stale = 10
    reset = first + period * stale + 12
    case.reset_main(reset, 6)
    accepted = reset + 6 + 2
    restart_parity = {user: 0 if user == 0 else 1 for user in range(USERS)}
    for slice_ in range(SLICES):
        leader = leaders[slice_, USERS - 1]
        case.place(leader.stream, accepted, leader.pilot(restart_parity[USERS - 1]))
    paced_words(case, users, everyone, first, stale + 3, period,
                skip=lambda finger, n, cycle: cycle >= accepted and finger is leaders[finger.slice, USERS - 1]
                or (cycle == accepted and finger.stream & 1))

    # Send a scale write that waits in the pending register when the reset
    # comes, and a gain write that the slice takes just before the reset
    # and carries out after it
    case.write("top", scale_address(0, 0, 1), 0x0777, ring_at(reset) - 20, label="scale write pending at the reset")
    gain_start = next(start for start in range(ring_at(reset) - 12, ring_at(reset) + 2)
                      if reset + 1 <= transfer_cycle("slice1", start) <= reset + 4)
    case.write("slice1", GAIN_BASE + 3, 0x66, gain_start, pinned=True, label="gain write during the reset")
    case.lay_out()

    # Send a second gain write during the reset. The node answers busy
    # while the clk logic is in reset, so the write is taken only when it
    # is sent again after the release.
    carried_ps = CLK_PS * (reset + 6 + 4) + CLK_PS // 2
    late_node, late_start = next((node, start) for node in ("slice0", "slice2", "slice3")
                                 for start in range(ring_at(reset) - 30, ring_at(reset) + 2)
                                 if held_edges(node, start, CLK_PS * reset, CLK_PS * (reset + 6), carried_ps) in (1, 3)
                                 and case.free_at(start))
    case.write(late_node, GAIN_BASE + 4, 0x55, late_start, pinned=True, label="gain write late in the reset")
    case.lay_out()

    # Restart the users from 7 down to 0, user 7 by the pilot in the first
    # accepted line. Each leader sends its pilot and 32 words, so that the
    # user is forced to read index 0 with the leader alone. The other
    # fingers send their pilots afterwards and then catch up, so that their
    # first slots use the running estimates, which the reset cleared.
    blocks = first + period * (stale + 3)
    for order, user in enumerate(range(USERS - 1, -1, -1)):
        block = blocks + 33 * order
        for slice_ in range(SLICES):
            leader = leaders[slice_, user]
            if user != USERS - 1:
                case.place(leader.stream, block, leader.pilot(restart_parity[user]))
            for n in range(32):
                case.place(leader.stream, block + 1 + n, leader.symbol(1, n))
            for finger in users[slice_, user]:
                if finger is not leader:
                    case.release(finger.stream, block + 80, finger.pilot(restart_parity[user]), slack=4000)
                    for n in range(32):
                        case.release(finger.stream, block + 81 + n, finger.symbol(1, n), slack=4000)
    case.deliver()

    # Then all fingers in step again
    caught_up = max(max(words) for words in case.words) + 24
    paced_words(case, users, everyone, caught_up, 12, period, slot=1, first_word=32)

    # Settings and counters after the reset
    after = ring_at(caught_up + period * 12)
    reads = [(slice_node(slice_), address) for slice_ in range(SLICES)
             for address in (GAIN_BASE + 5, MAP_BASE + 5, SEQUENCE_ERRORS, MISSING_FINGERS, FORCED_READS, OVERFLOWS)]
    reads += [("slice1", GAIN_BASE + 3), (late_node, GAIN_BASE + 4)]
    checked = case.read_block(after, reads)
    case.write("top", scale_address(2, 5, 2), 0x0123, after + 8, label="scale write after the reset")
    case.settle_ring()

    # Read the noise of the user-codes whose scales the next reset meets
    kept = [(0, 3, 1), (3, 6, 0)]
    cursor = max(op.attempts[-1] for op in case.ops) + 40
    noise_before = case.read_block(cursor, [("top", scale_address(*key)) for key in kept], spacing=16)
    case.settle_ring()

    # rst_n low for 16 ring cycles with rst_ring_n high, and writes to every
    # node, each decided at one of the 4th to 10th clk_ring edges after the
    # fall. A node that has a frame already gets another only where no
    # other node's frame fits.
    fall = clk_at(max(op.attempts[-1] for op in case.ops) + 60)
    first_edge = -(-(CLK_PS * fall - RING_EDGE_PS) // RING_PS)
    case.reset_main(fall, clk_at(first_edge + 16) - fall)
    nodes = ["slice0", "slice1", "top", "slice2", "slice3"]
    in_reset = []
    for offset in range(4, 11):
        fitting = [node for node in nodes if case.free_at(first_edge + offset - 1 - NODE_DELAY * HOPS[node] - 4)]
        fresh = [node for node in fitting if node not in [frame[0] for frame in in_reset]]
        if not fitting:
            continue
        node = (fresh or fitting)[0]
        start = first_edge + offset - 1 - NODE_DELAY * HOPS[node] - 4
        if node == "top":
            key = kept[[frame[0] for frame in in_reset].count("top")]
            op = case.write(node, scale_address(*key), 0x0ABC, start, pinned=True, resend=False,
                            label="scale write at edge %d of rst_n" % offset)
        else:
            user = [frame[0] for frame in in_reset].count(node)
            op = case.write(node, GAIN_BASE + user, 0x40 + offset, start, pinned=True, resend=False,
                            label="gain write at edge %d of rst_n" % offset)
        case.lay_out()
        in_reset.append((node, offset, op))
    case.notes.append("writes during rst_n: " + ", ".join("%s at edge %d" % frame[:2] for frame in in_reset))
    if sorted({frame[0] for frame in in_reset}) != sorted(nodes):
        raise ValueError("clk_reset: not every node gets a write during rst_n")

    # Read back what those writes would have changed
    released = max(clk_at(max(op.attempts[-1] for op in case.ops) + RING_DELAY), clk_at(first_edge + 16)) + 40
    backs = []
    for node, offset, op in in_reset:
        backs.append(case.read(node, op.address, ring_at(released), label="%s read-back after rst_n" % node))
        case.lay_out()
    case.settle_ring()

    # A gain read that the clk side carries out just before rst_n falls.
    # rst_n falls 1 ns after the ring side's second flop has taken the
    # acknowledge, so the read buffer is filled at the next clk_ring edge,
    # before the clk side can carry the read out again after a release 4
    # cycles later. The frame is sent again until it is done.
    cursor = max(op.attempts[-1] for op in case.ops) + 40
    case.write("slice2", GAIN_BASE + 3, 167, cursor, label="gain 167 before the cut read")
    case.settle_ring()
    start = max(op.attempts[-1] for op in case.ops) + 40
    cut = case.read("slice2", GAIN_BASE + 3, start, pinned=True, label="gain read cut by rst_n")
    case.lay_out()
    seen_ps = RING_EDGE_PS + RING_PS * acknowledge_seen("slice2", start)
    cut_fall = (seen_ps + RING_PS + 1000) // CLK_PS + 1
    case.reset_main(cut_fall, 4)
    case.notes.append("rst_n falls %.1f ns after the ring side first takes the acknowledge"
                      % ((CLK_PS * cut_fall - seen_ps) / 1000.0))
    case.settle_ring()

    # A gain write to slice 0 whose request rises at the last clk_ring edge
    # before rst_n falls. The reset is as long as it takes for the clk side
    # to carry the write out an odd number of clk_ring edges after the
    # request, so that the node must hold the direction unchanged over
    # edges without a transfer start.
    start = max(op.attempts[-1] for op in case.ops) + 40
    held = case.write("slice0", GAIN_BASE + 2, 0x5A, start, pinned=True, resend=False,
                      label="gain write held over rst_n")
    case.lay_out()
    decide = start + NODE_DELAY * HOPS["slice0"] + 4
    request_ps = RING_EDGE_PS + RING_PS * decide
    held_fall = request_ps // CLK_PS + 1

    def edges_held(length):
        carried_ps = CLK_PS * (held_fall + length + 4) + CLK_PS // 2
        return (carried_ps - RING_EDGE_PS) // RING_PS - decide

    held_length = next(length for length in range(4, 16) if edges_held(length) % 2)
    case.reset_main(held_fall, held_length)
    case.notes.append("rst_n falls %.1f ns after the request of the held write, stays low for %d cycles, and the "
                      "write is carried out %d clk_ring edges after its request"
                      % ((CLK_PS * held_fall - request_ps) / 1000.0, held_length, edges_held(held_length)))
    held_back = case.read("slice0", GAIN_BASE + 2, ring_at(held_fall + held_length) + 20,
                          label="gain read after the held write")
    case.settle_ring()
    case.trim(100)
    case.check("settings return to their reset values, except the writes held over the reset",
               lambda result: [reply_value(op) for op in checked[:2]] == [64, 0xFF]
               and [reply_value(op) for op in checked[-2:]] == [0x66, 0x55])
    case.check("symbol words of fingers that were in sync before the reset count no sequence error",
               lambda result: [reply_value(op) for op in checked[2:-2:6]] == [0] * SLICES)
    case.check("every user restarts with its leader alone in the seed slot and every other finger later in the slot",
               lambda result: restarts_seen(result, accepted, leaders))

    def refused_in_reset(result):
        before = {op.address: reply_value(op) for op in noise_before}
        for (node, offset, op), back in zip(in_reset, backs):
            print("clk_reset: %s %s: %s, read back 0x%04x%s"
                  % (node, op.label, ", ".join(state for state, frame in op.outcomes), reply_value(back),
                     " (noise 0x%04x before)" % before[op.address] if node == "top" else ""), flush=True)
        return all(0 < value for value in before.values()) \
            and all([state for state, frame in op.outcomes] == ["busy"] for node, offset, op in in_reset) \
            and all(reply_value(back) == (before[op.address] if node == "top" else 64)
                    for (node, offset, op), back in zip(in_reset, backs))
    case.check("writes to every node between the 4th and 10th clk_ring edge after rst_n falls come back busy and "
               "are not carried out: gains read 64 and the scales' user-codes keep their noise", refused_in_reset)

    def cut_read(result):
        print("clk_reset: gain read cut by rst_n: %s, data 0x%04x"
              % (", ".join(state for state, frame in cut.outcomes), reply_value(cut)), flush=True)
        return reply_value(cut) in (167, 64)
    case.check("a gain read carried out just before rst_n completes with 167 or the reset value 64", cut_read)
    case.check("a gain write whose request rises just before rst_n falls is done and carried out after the release",
               lambda result: [state for state, frame in held.outcomes] == ["done"] and reply_value(held_back) == 0x5A)
    return case


def case_idle():
    case = Case("idle", 111, 90000)
    members = [(0, 1, 0xFF), (1, 2, 0x7F), (2, 0, 0xFF)]
    users, writes = case.add_users(members, noisy={(0, 1)})

    # Settings of idle users take effect at once
    writes.append(("slice2", MAP_BASE + 0, 0x3C))
    end = case.configure(4, interleave(writes))

    # User 1 of slice 0 and user 2 of slice 1 run 100 words, then user 1
    # stops. User 2 stays running on the words of finger 7, which is not
    # in its map, one every 20,000 cycles. Finger 7 is on stream 1, so the
    # words of that stream alone must keep the user running.
    start = clk_at(end + RING_DELAY) + 16
    running = {key: users[key] for key in ((0, 1), (1, 2))}
    first = send_pilots(case, running, start) + 8
    paced_words(case, running, {0: (1,), 1: (2,)}, first, 100, 16)
    last_word = first + 16 * 100
    keeper = users[1, 2][7]
    for index in range(4):
        case.place(keeper.stream, last_word + 20000 * (index + 1), keeper.symbol(0, 100 + index))

    # While user 1 waits out its slot period, six or seven other users of
    # every slice run through a whole slot into the next one, one index
    # every 36 cycles each. User 6 of slice 1 stays idle for the scale write
    # below. The others stop well before user 1 goes idle, so that port A is
    # free for the pending scale by then. Finger 3 of user 7 of slice 1
    # and finger 1 of user 6 of slice 0 send their last 31 words of slot 0,
    # their pilots and 40 words of slot 1 as fast as the stream allows.
    # Each goes ahead with the pilot and then overwrites words that the
    # user has not yet read. The reader is then in the last 32 words of
    # slot 0, where the limit of a finger that is ahead is ridx - 1888.
    movers = {(slice_, user, 0xFF) for slice_ in range(SLICES) for user in range(USERS)}
    movers -= {(0, 1, 0xFF), (1, 2, 0xFF), (1, 6, 0xFF), (2, 0, 0xFF), (3, 5, 0xFF)}
    moving, mover_writes = case.add_users(sorted(movers))
    settled = case.configure(ring_at(start), mover_writes)
    burst = range(SLOT_WORDS - 30, SLOT_WORDS + 42)
    bursts = {(1, 7, 3): burst, (0, 6, 1): burst}
    run_through_slot(case, moving, clk_at(settled + RING_DELAY) + 16, 36, 60, bursts)

    # User 5 of slice 3 reads fingers 0 and 1, one index every 24 cycles,
    # which the picks left by the movers allow. A slower pace would let the
    # rejoined finger's lead force reads between the words of finger 0.
    # Finger 1 loses word 1889, so that word 1890 breaks its pair order,
    # then takes the pilot of slot 1 and sends 45 words of that slot as fast
    # as its stream allows. Its words 32 to 44 overwrite words 0 to 12 of
    # slot 1 long before the reader moves there, and finger 0 completes
    # slot 0 and sends the first 45 words of slot 1.
    rejoining, rejoin_writes = case.add_users([(3, 5, 0x03)])
    begin = clk_at(case.configure(settled + 12, rejoin_writes) + RING_DELAY) + 16
    steady, rejoiner = rejoining[3, 5][:2]
    burst = 45
    pace = 24
    for finger in (steady, rejoiner):
        case.release(finger.stream, begin, finger.pilot(0))
    for n in range(SLOT_WORDS):
        case.release(steady.stream, begin + pace * (n + 1), steady.symbol(0, n), slack=4)
        if n <= 1890 and n != 1889:
            case.release(rejoiner.stream, begin + pace * (n + 1), rejoiner.symbol(0, n), slack=4)
    case.release(steady.stream, begin + pace * SLOT_WORDS + pace // 2, steady.pilot(1), slack=4)
    for n in range(burst):
        case.release(steady.stream, begin + pace * (SLOT_WORDS + 1 + n), steady.symbol(1, n), slack=4)
    rejoined_at = begin + pace * 1892
    case.release(rejoiner.stream, rejoined_at, rejoiner.pilot(1), slack=400)
    ahead = [rejoiner.symbol(1, n) for n in range(burst)]
    for n, word in enumerate(ahead):
        case.release(rejoiner.stream, rejoined_at + 2 + 2 * n, word, slack=400)
    broken = begin + pace * 1891
    rejoin_before = case.read("slice3", OVERFLOWS, ring_at(begin + pace * 1800), label="overflows before the rejoin")
    case.lay_out()
    case.deliver()

    # A scale write for the stopped user waits as pending until the user
    # goes idle. A second one for the same LLR unit waits behind it, and
    # the top answers busy meanwhile.
    quiet = max(ring_at(last_word) + 60, settled + 40)
    case.read("top", scale_address(0, 1, 0), quiet, label="noise of the stopped user")
    case.lay_out()
    case.write("top", scale_address(0, 1, 0), 0x0B0B, quiet + 40, label="scale write held until idle")
    case.write("top", scale_address(1, 6, 1), 0x0C0C, quiet + 60, label="scale write behind it")
    waiting = case.read("top", SKIP_BASE, quiet + 400, resend=False, label="read while the top waits")
    case.lay_out()

    # After the slot period the user is idle: the pending scale goes in
    # directly, and a new gain factor applies at once
    idle_at = last_word + IDLE_CYCLES + 400
    case.write("slice0", GAIN_BASE + 1, 0x30, ring_at(idle_at))
    released = case.read_block(ring_at(idle_at) + 20, [("top", scale_address(0, 1, 0)),
                                                        ("top", scale_address(1, 6, 1))])
    restart = clk_at(max(op.attempts[-1] for op in case.ops) + RING_DELAY) + 40

    # Start user 1 again, and user 0 of slice 2, which was idle throughout.
    # That user gets two pilots in one cycle, parity 1 on stream 0 and
    # parity 0 on stream 1, so it starts with parity 1, and the finger on
    # stream 1 then sends a pilot of parity 1. User 2 of slice 1, still
    # running, goes on from word 100 with its mapped fingers.
    fresh = {key: users[key] for key in ((0, 1), (2, 0))}
    fresh[2, 0] = [finger for finger in fresh[2, 0] if 0x3C >> finger.finger & 1]
    second = send_pilots(case, {(0, 1): fresh[0, 1]}, restart, parity=1) + 8
    stream0 = [finger for finger in fresh[2, 0] if not finger.finger >> 1 & 1]
    stream1 = [finger for finger in fresh[2, 0] if finger.finger >> 1 & 1]
    case.place(stream0[0].stream, restart, stream0[0].pilot(1))
    case.place(stream1[0].stream, restart, stream1[0].pilot(0))
    case.place(stream0[1].stream, restart + 1, stream0[1].pilot(1))
    case.place(stream1[1].stream, restart + 1, stream1[1].pilot(1))
    case.place(stream1[0].stream, restart + 2, stream1[0].pilot(1))
    paced_words(case, fresh, {0: (1,), 2: (0,)}, second, 40, 16)
    paced_words(case, {(1, 2): users[1, 2][:7]}, {1: (2,)}, second, 40, 16, first_word=100)

    # Status counters of every slice at the end
    counted = case.read_block(ring_at(second + 16 * 40) + 20, status_reads(range(SLICES)))
    case.settle_ring()
    case.trim(100)
    case.check("the top answers busy while the scale waits for its user to go idle",
               lambda result: [state for state, frame in waiting.outcomes] == ["busy", "busy"])
    case.check("the user started by pilots of both parities in one cycle is read",
               lambda result: sum(1 for slot in result.slots if slot[:2] == (2, 0)) == 80)
    case.check("every other user moves from slot 0 to slot 1 and reads its first 60 words there",
               lambda result: moves_seen(result, moving, 60))
    case.check("the released scale writes clear the noise",
               lambda result: [reply_value(op) for op in released] == [0, 0])
    case.check("the user kept running by stream 1 alone reads 40 more words after the slot period",
               lambda result: [slot[2:4] for slot in result.slots if slot[:2] == (1, 2)][-80:]
               == [(n, rcode) for n in range(100, 140) for rcode in (0, 1)])
    case.check("the finger that goes ahead in slice 1 overflows, and the read-back shows it",
               lambda result: 0 < result.counters[1][3] == reply_value(counted[3 * SLICES + 1]))

    def ahead_near_end(result):
        late = [ridx for slice_, edge, user, finger, ridx, ahead in result.overflows
                if (slice_, user, finger) == (0, 6, 1) and ahead and ridx >= SLOT_WORDS - rake_model.RING_WORDS]
        print("idle: finger 1 of user 6 of slice 0 overflows %d times while ahead with ridx from %d to %d, "
              "and the counter reads %d"
              % (len(late), min(late, default=0), max(late, default=0), reply_value(counted[3 * SLICES])), flush=True)
        return len(late) >= 8 and result.counters[0][3] == reply_value(counted[3 * SLICES]) \
            and result.counters[0][3] >= len(late)
    case.check("the finger that goes ahead on stream 0 of slice 0 overflows at least 8 times while its user reads "
               "the last %d words of slot 0, and the read-back counts them" % rake_model.RING_WORDS, ahead_near_end)

    def rejoin_counted(result):
        slots = [slot for slot in result.slots if slot[:2] == (3, 5)]
        seeds = [index for index, slot in enumerate(slots) if slot[5]]
        taken = [slot for slot in slots[seeds[-1]:] if slot[4] >> 1 & 1 and slot[2] < 13]
        written = next(cycle for cycle, word in case.words[rejoiner.stream].items() if word == ahead[-1])
        rise = reply_value(counted[3 * SLICES + 3]) - reply_value(rejoin_before)
        print("idle: slice 3 user 5 reads %d times from places that finger 1's words 32 to 44 overwrote, "
              "and its overflow counter rises by %d" % (len(taken), rise), flush=True)
        return transfer_cycle("slice3", rejoin_before.attempts[-1]) < broken \
            and len(seeds) == 2 and len(taken) == 26 and written < slots[seeds[-1]][6] and rise >= 13
    case.check("a rejoined finger's words 32 to 44 of the next slot overwrite its words 0 to 12, which the user "
               "reads 26 times after its slot move, and the overflow counter counts at least these 13 overwrites",
               rejoin_counted)
    return case


CASES = {
    "workload": case_workload,
    "latency": case_latency,
    "four_users": case_four_users,
    "few_users": case_few_users,
    "slot_boundary": case_slot_boundary,
    "pilot_loss": case_pilot_loss,
    "overwrite": case_overwrite,
    "dense": case_dense,
    "ring": case_ring,
    "ring_reset": case_ring_reset,
    "clk_reset": case_clk_reset,
    "idle": case_idle,
    "virus_outer": case_virus_outer,
    "virus_ring": case_virus_ring,
    "virus_slot_edge": case_virus_slot_edge,
    "virus_llr_busy": case_virus_llr_busy,
}


def main(argv):
    parser = argparse.ArgumentParser(description="Write the test cases and their expected outputs.")
    parser.add_argument("names", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--folder", default=HERE, help="where the case folders go")
    options = parser.parse_args(argv)
    names = options.names or list(CASES)
    for name in names:
        if name not in CASES:
            parser.error("unknown run %s" % name)
    for name in names:
        started = time.time()
        print("%s: building" % name, flush=True)
        case = CASES[name]()
        case.write_files(os.path.join(options.folder, name))
        for note in case.notes:
            print("%s: %s" % (name, note))
        print("%s: done in %.1f s" % (name, time.time() - started), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
