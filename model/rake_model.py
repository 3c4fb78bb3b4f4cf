#!/usr/bin/env python3
# Rake demodulator reference model

import os
import sys
import time
from collections import deque

CLK_PERIOD_PS = 8680
CLK_EDGE_PS = 4340
RING_PERIOD_PS = 50000
RING_APPLY_PS = 1111
RING_EDGE_PS = 26111

SLICES = 4
USERS = 8
FINGERS = 8
LANES = 4
SLOT_WORDS = 1920
RING_WORDS = 32
IDLE_CYCLES = 76800
FORCE_WAIT = 24
SLOT_SPACING = 8
GAIN_RESET = 64
MAP_RESET = 0xFF
COUNTER_MAX = 0xFFFF

RING_WRITE = 1
RING_READ = 2
DONE_BIT = 0x04
BUSY_BIT = 0x02

SEQUENCE_ERRORS = 0
MISSING_FINGERS = 1
FORCED_READS = 2
OVERFLOWS = 3

NEVER = 1 << 62
SIGNED8 = [value - 256 if value & 0x80 else value for value in range(256)]


class ModelError(Exception):
    pass


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    low = -high - 1
    if value < low:
        return low
    return value


def usat(value, bits):
    if value < 0:
        return 0
    high = (1 << bits) - 1
    return high if value > high else value


def signed(value, bits):
    if value >> (bits - 1) & 1:
        return value - (1 << bits)
    return value


def slicer(value, reference):
    # level, sign bit, outer bit
    if value >= 2 * reference:
        return 3, 0, 1
    if value >= 0:
        return 1, 0, 0
    if value >= -2 * reference:
        return -1, 1, 0
    return -3, 1, 1


def update_shift(gain):
    if gain >= 128:
        return 12
    if gain >= 64:
        return 11
    return 10


def axis_llrs(value, reference):
    magnitude = abs(value)
    if magnitude <= 2 * reference:
        sign_llr = value
    elif value > 0:
        sign_llr = 2 * (value - reference)
    else:
        sign_llr = 2 * (value + reference)
    return sign_llr, 2 * reference - magnitude


def scaled_llr(value, scale):
    return sat((value * scale) >> 12, 8) & 0xFF


# Stimulus encoding for test generators

def symbol_word(user, finger, pair, data):
    return (pair & 1) << 38 | (finger & 7) << 35 | (user & 7) << 32 | (data & 0xFFFFFFFF)


def pilot_word(user, finger, parity, estimate_i, estimate_q):
    data = (estimate_q & 0xFFFF) << 16 | (estimate_i & 0xFFFF)
    return 1 << 39 | (parity & 1) << 38 | (finger & 7) << 35 | (user & 7) << 32 | data


def stim_line(rst_n=1, words=None):
    line = (rst_n & 1) << 328
    for stream, word in (words or {}).items():
        line |= 1 << (320 + stream) | (word & 0xFFFFFFFFFF) << (40 * stream)
    return line


def ring_line(rst_ring_n=1, byte=None):
    line = (rst_ring_n & 1) << 9
    if byte is not None:
        line |= 0x100 | (byte & 0xFF)
    return line


def frame_bytes(command, hop, address, data=0):
    return [(command & 3) << 6 | (hop & 7) << 3, address & 0xFF, data >> 8 & 0xFF, data & 0xFF]


class Slot:
    __slots__ = ("pick", "user", "ridx", "rcode", "rpar", "gain", "mask", "seed", "words",
                 "estimate_i", "estimate_q", "source", "cmb", "updates")


class Combined:
    __slots__ = ("slice", "user", "code", "address", "first", "z_i", "z_q", "r",
                 "level_i", "level_q", "source", "label")


class RingNode:
    """One node of the register ring, clk_ring side."""

    def __init__(self):
        # Transfer holding registers have no reset
        self.held_write = 0
        self.held_address = 0
        self.held_data = 0
        self.clear()

    def clear(self):
        self.in_valid = 0
        self.in_data = 0
        self.position = 0
        self.frame = [0, 0, 0]
        self.out_valid = 0
        self.out_data = 0
        self.out_rest = []
        self.request = 0
        self.ack_meta = 0
        self.ack_sync = 0
        self.buffer = None
        self.collected = False
        self.loaded = None

    def clock(self, in_valid, in_data, port, ready):
        request = self.request
        ack_sync = self.ack_sync
        idle = not request and not ack_sync and ready
        self.loaded = None
        self.collected = False

        # Decide a frame when byte 3 is in the input register
        if self.in_valid:
            if self.position < 3:
                self.frame[self.position] = self.in_data
            else:
                self.loaded = self.decide(self.in_data, idle)

        # Finish a transfer once the acknowledge is seen. The read buffer
        # keeps its data until its read collects it.
        if request and ack_sync:
            self.request = 0
        if request and ack_sync and not self.held_write:
            self.buffer = (self.held_address, port.read_data)
        elif self.collected:
            self.buffer = None

        # Shift the output register
        if self.loaded is not None:
            self.out_valid = 1
            self.out_data = self.loaded[0]
            self.out_rest = self.loaded[1:]
        elif self.out_rest:
            self.out_valid = 1
            self.out_data = self.out_rest.pop(0)
        else:
            self.out_valid = 0
            self.out_data = 0

        # Count byte positions over consecutive valid bytes only
        if in_valid:
            self.position = (self.position + 1) & 3 if self.in_valid else 0
        self.in_valid = in_valid
        self.in_data = in_data if in_valid else 0
        self.ack_sync = self.ack_meta
        self.ack_meta = port.ack

    def decide(self, last_byte, idle):
        header, address, data_high = self.frame
        data_low = last_byte
        command = header >> 6
        hop = header >> 3 & 7
        status = header & (DONE_BIT | BUSY_BIT)
        if hop or status or command not in (RING_WRITE, RING_READ):
            if hop:
                header -= 1 << 3
            return [header, address, data_high, data_low]

        # Take a write
        if command == RING_WRITE:
            if idle:
                self.start(1, address, data_high << 8 | data_low)
                header |= DONE_BIT
            else:
                header |= BUSY_BIT
            return [header, address, data_high, data_low]

        # Take a read. A miss starts a transfer only into an empty buffer.
        if self.buffer is not None and self.buffer[0] == address:
            data = self.buffer[1]
            self.collected = True
            return [header | DONE_BIT, address, data >> 8 & 0xFF, data & 0xFF]
        if idle and self.buffer is None:
            self.start(0, address, 0)
        return [header | BUSY_BIT, address, data_high, data_low]

    def start(self, write, address, data):
        self.request = 1
        self.held_write = write
        self.held_address = address
        self.held_data = data


class RingPort:
    """The clk side of a ring node's transfer."""

    def __init__(self):
        # The read data register has no reset
        self.read_data = 0
        self.clear()

    def clear(self):
        self.request_meta = 0
        self.request_sync = 0
        self.ack = 0
        self.write_open = 0

    def active(self):
        """Whether the register bus carries a transfer in this cycle."""
        return (self.request_sync and not self.ack) or self.write_open

    def clock(self, done, data, node):
        if self.request_sync and not self.ack:
            if done:
                self.ack = 1
                if not node.held_write:
                    self.read_data = data
            elif node.held_write:
                self.ack = 1
                self.write_open = 1
        elif self.write_open:
            if done:
                self.write_open = 0
        elif not self.request_sync:
            self.ack = 0
        self.request_sync = self.request_meta
        self.request_meta = node.request


class Slice:
    """One rake_slice: deskew buffer, finger and user state, scheduler, datapath."""

    def __init__(self, index):
        self.index = index
        self.node = RingNode()
        self.port = RingPort()
        # Deskew SRAMs keep their contents through resets
        self.sram = [[None] * 512 for _ in range(LANES)]
        self.clear()

    def clear(self):
        fingers = USERS * FINGERS
        self.sync = [0] * fingers
        self.par = [0] * fingers
        self.cnt = [0] * fingers
        self.ahead = [0] * fingers
        self.old = [0] * fingers
        self.seed_i = [0] * fingers
        self.seed_q = [0] * fingers
        self.estimate_i = [0] * fingers
        self.estimate_q = [0] * fingers

        self.run = [0] * USERS
        self.run_bits = 0
        self.rpar = [0] * USERS
        self.ridx = [0] * USERS
        self.rcode = [0] * USERS
        self.idle_deadline = [0] * USERS
        self.idle_check = NEVER
        self.last_pick = [-NEVER] * USERS
        self.last_step = (-NEVER, 0, 0)
        self.streak_start = [None] * USERS
        self.streak_end = [None] * USERS
        self.ready = [False] * USERS
        self.lead = [False] * USERS
        self.has = [0] * USERS

        self.gain_shadow = [GAIN_RESET] * USERS
        self.map_shadow = [MAP_RESET] * USERS
        self.gain = [GAIN_RESET] * USERS
        self.map = [MAP_RESET] * USERS
        self.stale = set()

        self.counters = [0] * 4
        self.pointer = 0
        self.in_words = None
        self.pin_writes = []
        self.slots = deque()
        self.phase = 0
        self.idle_output = 0
        self.dirty = set()
        self.stepped = set()
        self.port.clear()

    def count(self, counter):
        if self.counters[counter] < COUNTER_MAX:
            self.counters[counter] += 1

    # Register bus

    def read_register(self, address):
        if address < 8:
            return self.gain_shadow[address]
        if address < 16:
            return self.map_shadow[address - 8]
        if 16 <= address < 20:
            return self.counters[address - 16]
        return 0

    def write_register(self, address, data):
        if address < 16:
            user = address & 7
            if address < 8:
                self.gain_shadow[user] = data & 0xFF
            else:
                self.map_shadow[user] = data & 0xFF
            if (self.gain_shadow[user], self.map_shadow[user]) != (self.gain[user], self.map[user]):
                self.stale.add(user)

    # Scheduler

    def forced(self, user, cycle):
        start = self.streak_start[user]
        if start is not None:
            return cycle - start >= FORCE_WAIT
        end = self.streak_end[user]
        return end is not None and end[0] == cycle and cycle - end[1] >= FORCE_WAIT

    def choose(self, cycle):
        ready_user = None
        for step in range(USERS):
            user = (self.pointer + step) & 7
            if not self.run[user] or cycle < self.last_pick[user] + SLOT_SPACING:
                continue
            if self.forced(user, cycle):
                return user
            if ready_user is None and self.ready[user]:
                ready_user = user
        return ready_user

    def evaluate(self, user, edge):
        rpar = self.rpar[user]
        ridx = self.ridx[user]
        finger_map = self.map[user]
        has = 0
        rejoined = 0
        lead = False
        if self.run[user]:
            base = user * FINGERS
            for finger in range(FINGERS):
                i = base + finger
                if not self.sync[i] or self.old[i]:
                    continue
                if self.ahead[i]:
                    has |= 1 << finger
                    position = self.cnt[i] + SLOT_WORDS
                elif self.par[i] == rpar:
                    position = self.cnt[i]
                    if position > ridx:
                        has |= 1 << finger
                else:
                    # A finger that rejoined at the pilot of the next slot
                    # has no word of this slot left to give. It leads with
                    # its new words, and readiness does not wait for it.
                    rejoined |= 1 << finger
                    position = self.cnt[i] + SLOT_WORDS
                if finger_map >> finger & 1 and position > ridx + 30:
                    lead = True
        ready = finger_map != 0 and (has | rejoined) & finger_map == finger_map
        self.has[user] = has
        self.ready[user] = ready
        self.lead[user] = lead

        # Track the force count as a run of cycles
        condition = bool(self.run[user]) and lead and not ready
        start = self.streak_start[user]
        if user in self.stepped:
            self.streak_start[user] = edge + 1 if condition else None
            self.streak_end[user] = None
        elif condition:
            if start is None:
                self.streak_start[user] = edge + 1
        elif start is not None:
            self.streak_end[user] = (edge + 1, start)
            self.streak_start[user] = None

    # Input register

    def take_word(self, edge, stream, word, moved_user, moved_rpar, pilots, starts):
        user = word >> 32 & 7
        finger = word >> 35 & 7
        if finger >> 1 & 1 != stream:
            self.count(SEQUENCE_ERRORS)
            return
        pair = word >> 38 & 1
        i = user * FINGERS + finger
        self.idle_deadline[user] = edge + IDLE_CYCLES
        self.dirty.add(user)

        # Pilot word
        if word >> 39:
            data = word & 0xFFFFFFFF
            self.seed_i[i] = sat(signed(data & 0xFFFF, 16), 12)
            self.seed_q[i] = sat(signed(data >> 16, 16), 12)
            rpar = moved_rpar if user == moved_user else self.rpar[user]
            # A finger is ahead only if it wrote the whole slot being read
            complete = (self.sync[i] and not self.old[i] and self.par[i] == rpar
                        and self.cnt[i] == SLOT_WORDS)
            self.par[i] = pair
            self.cnt[i] = 0
            self.sync[i] = 1
            self.old[i] = 0
            if self.run[user]:
                self.ahead[i] = 1 if pair != rpar and complete else 0
            else:
                self.ahead[i] = 0
                if user not in starts:
                    starts[user] = pair
            pilots[i] = pair
            return

        # Symbol word
        if not self.sync[i]:
            return
        count = self.cnt[i]
        if count == SLOT_WORDS or pair != (1 if count % 3 == 2 else 0):
            self.sync[i] = 0
            self.count(SEQUENCE_ERRORS)
            return
        address = user * 64 + (finger >> 2) * 32 + (count & 31)
        self.pin_writes.append((finger & 3, address, (word & 0xFFFFFFFF, edge - 1)))
        self.cnt[i] = count + 1

        # Flag a write past the reader's ring. A finger that rejoined
        # writes the next slot, which the reader has not started, and an old
        # finger is never read. The second half of a pick that stepped ridx
        # in the last cycle reads the SRAM in the cycle of this write.
        if self.run[user] and not self.old[i]:
            step_edge, step_user, step_mask = self.last_step
            position = count
            if step_edge == edge - 1 and step_user == user and finger >= LANES and step_mask >> finger & 1:
                position += 1
            if self.ahead[i]:
                limit = self.ridx[user] + RING_WORDS - SLOT_WORDS
            elif self.par[i] != self.rpar[user]:
                limit = RING_WORDS
            else:
                limit = self.ridx[user] + RING_WORDS
            if position >= limit:
                self.count(OVERFLOWS)

    # Datapath

    def read_half(self, slot, half, edge):
        address = slot.user * 64 + half * 32 + (slot.ridx & 31)
        for lane in range(LANES):
            finger = lane + half * LANES
            entry = self.sram[lane][address]
            if not slot.mask >> finger & 1:
                continue
            if entry is None:
                raise ModelError(
                    "cycle %d: slice %d user %d finger %d reads word %d of its deskew ring, "
                    "which was never written" % (edge, self.index, slot.user, finger, slot.ridx))
            slot.words[finger] = entry[0]
            if entry[1] > slot.source:
                slot.source = entry[1]

    def take_estimates(self, slot, half):
        base = slot.user * FINGERS
        for finger in range(half * LANES, half * LANES + LANES):
            if slot.seed:
                slot.estimate_i[finger] = self.seed_i[base + finger]
                slot.estimate_q[finger] = self.seed_q[base + finger]
            else:
                slot.estimate_i[finger] = self.estimate_i[base + finger]
                slot.estimate_q[finger] = self.estimate_q[base + finger]

    def combine(self, slot):
        shift = 16 * slot.rcode
        mask = slot.mask
        samples = []
        sum_i = sum_q = amplitude = 0
        for finger in range(FINGERS):
            if not mask >> finger & 1:
                continue
            word = slot.words[finger]
            sample_i = SIGNED8[word >> shift & 0xFF]
            sample_q = SIGNED8[word >> (shift + 8) & 0xFF]
            h_i = slot.estimate_i[finger]
            h_q = slot.estimate_q[finger]
            sum_i += sample_i * h_i + sample_q * h_q
            sum_q += sample_q * h_i - sample_i * h_q
            amplitude += h_i * h_i + h_q * h_q
            samples.append((finger, sample_i, sample_q, h_i, h_q))

        # Slice against the scaled 16QAM reference
        gain = slot.gain
        reference = (gain * amplitude) >> 8
        level_i, sign_i, outer_i = slicer(sum_i, reference)
        level_q, sign_q, outer_q = slicer(sum_q, reference)

        # Update the contributing fingers with a step normalized by G
        power = level_i * level_i + level_q * level_q
        shift = update_shift(gain)
        base = slot.user * FINGERS
        updates = []
        for finger, sample_i, sample_q, h_i, h_q in samples:
            product_i = sample_i * level_i + sample_q * level_q
            product_q = sample_q * level_i - sample_i * level_q
            error_i = 256 * product_i - gain * h_i * power
            error_q = 256 * product_q - gain * h_q * power
            updates.append((base + finger, sat(h_i + (error_i >> shift), 12), sat(h_q + (error_q >> shift), 12)))
        slot.updates = updates

        pair = 1 if slot.ridx % 3 == 2 else 0
        word = Combined()
        word.slice = self.index
        word.user = slot.user
        word.code = slot.rcode + 2 * pair
        word.address = (self.index & 1) << 5 | slot.user << 2 | word.code
        word.first = slot.ridx == 0 or slot.ridx == 2
        word.z_i = sat(sum_i >> 6, 16)
        word.z_q = sat(sum_q >> 6, 16)
        word.r = usat(reference >> 6, 16)
        word.level_i = level_i
        word.level_q = level_q
        # A forced slot can lose its last contributing finger to a sequence error
        word.source = slot.source if slot.source >= 0 else slot.pick
        word.label = (slot.pick, self.index, slot.user, slot.ridx, slot.rcode, slot.rpar)
        slot.cmb = word

    # Clock edge

    def clock(self, edge, words, phase_in):
        node = self.node
        port = self.port

        # Carry out a ring transfer at once
        bus_done = False
        bus_data = 0
        bus_write = None
        if port.active():
            bus_done = True
            if node.held_write:
                bus_write = (node.held_address, node.held_data)
            else:
                bus_data = self.read_register(node.held_address)

        # Write the deskew words registered at the last edge
        if self.pin_writes:
            sram = self.sram
            for lane, address, entry in self.pin_writes:
                sram[lane][address] = entry
            self.pin_writes = []

        # Pick a user slot
        pick = None
        moved_user = -1
        moved_rpar = 0
        if self.phase and self.run_bits:
            pick = self.choose(edge)
            if pick is not None and self.rcode[pick] and self.ridx[pick] == SLOT_WORDS - 1:
                moved_user = pick
                moved_rpar = self.rpar[pick] ^ 1

        # Update fingers from the input register
        pilots = {}
        starts = {}
        if self.in_words:
            for stream, word in self.in_words:
                self.take_word(edge, stream, word, moved_user, moved_rpar, pilots, starts)

        # Apply the pick
        new_slot = None
        if pick is not None:
            user = pick
            ridx = self.ridx[user]
            rcode = self.rcode[user]
            mask = self.map[user] & self.has[user]
            new_slot = Slot()
            new_slot.pick = edge
            new_slot.user = user
            new_slot.ridx = ridx
            new_slot.rcode = rcode
            new_slot.rpar = self.rpar[user]
            new_slot.gain = self.gain[user]
            new_slot.mask = mask
            new_slot.seed = ridx == 0 and rcode == 0
            new_slot.words = [0] * FINGERS
            new_slot.estimate_i = [0] * FINGERS
            new_slot.estimate_q = [0] * FINGERS
            new_slot.source = -1
            if mask != self.map[user]:
                self.count(MISSING_FINGERS)
            if not self.ready[user]:
                self.count(FORCED_READS)
            self.last_pick[user] = edge
            self.pointer = (user + 1) & 7
            self.dirty.add(user)
            if not rcode:
                self.rcode[user] = 1
            else:
                self.rcode[user] = 0
                self.stepped.add(user)
                self.last_step = (edge, user, mask)
                if user == moved_user:
                    self.ridx[user] = 0
                    self.rpar[user] = moved_rpar
                    base = user * FINGERS
                    for i in range(base, base + FINGERS):
                        if i in pilots:
                            continue
                        if self.par[i] == moved_rpar:
                            self.ahead[i] = 0
                        else:
                            self.old[i] = 1
                    self.gain[user] = self.gain_shadow[user]
                    self.map[user] = self.map_shadow[user]
                    self.stale.discard(user)
                else:
                    self.ridx[user] = ridx + 1

        # Settings follow the shadow while a user is idle
        if self.stale:
            for user in list(self.stale):
                if not self.run[user]:
                    self.gain[user] = self.gain_shadow[user]
                    self.map[user] = self.map_shadow[user]
                    self.stale.discard(user)
                    self.dirty.add(user)

        # Start idle users on their pilots
        for user, parity in starts.items():
            self.run[user] = 1
            self.run_bits |= 1 << user
            self.rpar[user] = parity
            self.ridx[user] = 0
            self.rcode[user] = 0
            base = user * FINGERS
            for i in range(base, base + FINGERS):
                if pilots.get(i) != parity:
                    self.old[i] = 1
            if self.idle_deadline[user] < self.idle_check:
                self.idle_check = self.idle_deadline[user]

        # Stop users without words for a slot period
        if edge >= self.idle_check:
            next_check = NEVER
            for user in range(USERS):
                if not self.run[user]:
                    continue
                if self.idle_deadline[user] <= edge:
                    self.run[user] = 0
                    self.run_bits &= ~(1 << user)
                    self.dirty.add(user)
                elif self.idle_deadline[user] < next_check:
                    next_check = self.idle_deadline[user]
            self.idle_check = next_check

        # Apply a ring write
        if bus_write is not None:
            self.write_register(*bus_write)

        # Advance the slot pipeline
        slots = self.slots
        if slots and slots[0].pick + 10 == edge:
            done = slots.popleft()
            for i, value_i, value_q in done.updates:
                self.estimate_i[i] = value_i
                self.estimate_q[i] = value_q
        for slot in slots:
            stage = edge - slot.pick
            if stage == 1:
                self.read_half(slot, 0, edge)
            elif stage == 2:
                self.read_half(slot, 1, edge)
                self.take_estimates(slot, 0)
            elif stage == 3:
                self.take_estimates(slot, 1)
                self.combine(slot)
        if new_slot is not None:
            slots.append(new_slot)

        port.clock(bus_done, bus_data, node)
        self.in_words = words
        self.phase = phase_in
        self.idle_output = ~self.run_bits & 0xFF

        # Refresh readiness of changed users
        if self.dirty:
            for user in self.dirty:
                self.evaluate(user, edge)
            self.dirty.clear()
            self.stepped.clear()

    def delivery(self, edge):
        """The combined word at the slice outputs in cycle edge, if any."""
        if self.slots and self.slots[0].pick + 10 == edge:
            return self.slots[0].cmb
        return None


class LlrUnit:
    """One max-log LLR unit of the top with its user-code state SRAM."""

    def __init__(self, index):
        self.index = index
        # State words {scale, noise}, None where unknown; kept through resets
        self.sram = [[None, None] for _ in range(64)]
        self.clear()

    def clear(self):
        self.band = None
        self.pending = None
        self.skips = 0
        self.outputs = deque()
        self.noise_writes = deque()

    def clock(self, edge, read_request, idle_registers, band_next, record):
        band = self.band
        port_b = -1
        release = False

        # Read the state word and work out the LLRs
        if band is not None:
            address = band.address
            port_b = address
            scale, noise = self.sram[address]
            pending = self.pending
            merged = pending is not None and pending[0] == address and band.first
            if merged:
                scale = pending[1]
                release = True
            if scale is None:
                raise ModelError(
                    "cycle %d: LLR of user-code 0x%02x (slice %d, user %d, code %d) needs a scale "
                    "that was never written" % (edge, self.index << 6 | address, band.slice,
                                                band.user, band.code))
            sign_i, outer_i = axis_llrs(band.z_i, band.r)
            sign_q, outer_q = axis_llrs(band.z_q, band.r)
            llr = (scaled_llr(outer_q, scale) << 24 | scaled_llr(sign_q, scale) << 16
                   | scaled_llr(outer_i, scale) << 8 | scaled_llr(sign_i, scale))
            self.outputs.append((edge + 3, llr, band.source, band.label))
            new_noise = None
            if noise is not None:
                error_i = band.z_i - band.r * band.level_i
                error_q = band.z_q - band.r * band.level_q
                sample = usat((error_i * error_i + error_q * error_q) >> 4, 16)
                new_noise = noise + ((sample - noise) >> 4)
            self.noise_writes.append((edge + 3, address, new_noise, scale if merged else None))

        # Port A in priority order
        write = None
        if self.noise_writes and self.noise_writes[0][0] == edge:
            write = self.noise_writes.popleft()
        granted = False
        if write is not None and write[3] is not None:
            self.sram[write[1]] = [write[3], write[2]]
        elif read_request:
            granted = True
            if write is not None and self.skips < COUNTER_MAX:
                self.skips += 1
        elif write is not None:
            self.sram[write[1]][1] = write[2]
        elif self.pending is not None:
            address, scale = self.pending
            slice_index = 2 * self.index + (address >> 5)
            user = address >> 2 & 7
            if idle_registers[slice_index] >> user & 1 and address != port_b:
                self.sram[address] = [scale, 0]
                release = True
        if release:
            self.pending = None

        # Output register
        if self.outputs and self.outputs[0][0] == edge:
            _, llr, source, label = self.outputs.popleft()
            record(edge + 1, source, self.index, llr, label)

        self.band = band_next
        return granted


class TopLevel:
    """The top of rake_top: phase register, LLR units and the top ring node."""

    def __init__(self):
        self.node = RingNode()
        self.port = RingPort()
        self.units = [LlrUnit(0), LlrUnit(1)]
        self.clear()

    def clear(self):
        self.phase = 0
        self.idle_registers = [0] * SLICES
        self.read_issued = False
        self.read_address = 0
        self.read_value = None
        self.port.clear()
        for unit in self.units:
            unit.clear()

    def clock(self, edge, slices, record):
        node = self.node
        port = self.port
        issued = self.read_issued
        self.read_issued = False

        # Register bus of the top
        done = False
        data = 0
        load = None
        read_unit = None
        if port.active():
            address = node.held_address
            if node.held_write:
                if address < 0x80:
                    unit = self.units[address >> 6]
                    if unit.pending is None:
                        load = (unit, (address & 63, node.held_data))
                        done = True
                else:
                    done = True
            elif address < 0x80:
                if issued:
                    if self.read_value is None:
                        raise ModelError(
                            "cycle %d: ring read of the noise of user-code 0x%02x, which was "
                            "never written as a whole word" % (edge, self.read_address))
                    done = True
                    data = self.read_value
                else:
                    read_unit = self.units[address >> 6]
            elif address in (0x80, 0x81):
                done = True
                data = self.units[address & 1].skips
            else:
                done = True

        # LLR units and their band registers
        for unit in self.units:
            first = slices[2 * unit.index].delivery(edge)
            second = slices[2 * unit.index + 1].delivery(edge)
            if first is not None and second is not None:
                raise ModelError("cycle %d: slices %d and %d deliver to LLR unit %d in one cycle"
                                 % (edge, 2 * unit.index, 2 * unit.index + 1, unit.index))
            granted = unit.clock(edge, read_unit is unit, self.idle_registers,
                                 first if first is not None else second, record)
            if granted:
                self.read_issued = True
                self.read_address = node.held_address
                self.read_value = unit.sram[node.held_address & 63][1]

        if load is not None:
            load[0].pending = load[1]
        port.clock(done, data, node)

        for index, slice_ in enumerate(slices):
            self.idle_registers[index] = slice_.idle_output


class Result:
    def __init__(self, clk_cycles, ring_cycles):
        self.clk_cycles = clk_cycles
        self.ring_cycles = ring_cycles
        self.llr = []
        # Pick of each LLR word: (cycle, stream, pick cycle, slice, user,
        # ridx, rcode, rpar), for the placement check
        self.labels = []
        self.ring_out = []
        self.frames = []
        self.counters = []
        self.skips = []


class RakeModel:
    """rake_top: four slices, the top and the ring, on both clocks."""

    def __init__(self, stim, ring, verbose=False):
        if not stim or stim[0] >> 328 & 1:
            raise ModelError("line 0 of the clk stimulus must assert rst_n")
        if not ring or ring[0] >> 9 & 1:
            raise ModelError("line 0 of the ring stimulus must assert rst_ring_n")
        self.stim = stim
        self.ring = ring
        self.verbose = verbose
        self.slices = [Slice(index) for index in range(SLICES)]
        self.top = TopLevel()
        self.nodes = [self.slices[0].node, self.slices[1].node, self.top.node,
                      self.slices[2].node, self.slices[3].node]
        self.ports = [self.slices[0].port, self.slices[1].port, self.top.port,
                      self.slices[2].port, self.slices[3].port]
        self.result = Result(len(stim), len(ring))
        self.clk_meta = 0
        self.clk_held = 0
        self.clk_in_reset = False
        self.ring_meta = 0
        self.ring_held = 0
        self.ring_in_reset = False
        # Every level's ready synchronizer on clk_ring, reset by rst_n
        self.ready_meta = 0
        self.ready_held = 0

    def record_llr(self, cycle, source, stream, data, label):
        if cycle < self.result.clk_cycles:
            self.result.llr.append((cycle, source, stream, data))
            self.result.labels.append((cycle, stream) + label)

    # clk domain

    def clk_apply(self, cycle):
        if not self.stim[cycle] >> 328 & 1:
            if not self.clk_in_reset:
                self.top.clear()
                for slice_ in self.slices:
                    slice_.clear()
                self.clk_in_reset = True
            self.clk_meta = 0
            self.clk_held = 0
            self.ready_meta = 0
            self.ready_held = 0
        else:
            self.clk_in_reset = False

    def clk_edge(self, edge):
        line = self.stim[edge]
        if not line >> 328 & 1:
            return
        if not self.clk_held:
            self.clk_held = self.clk_meta
            self.clk_meta = 1
            return

        phase = self.top.phase
        self.top.clock(edge, self.slices, self.record_llr)
        valid = line >> 320 & 0xFF
        for index, slice_ in enumerate(self.slices):
            words = None
            bits = valid >> (2 * index) & 3
            if bits:
                words = []
                base = 80 * index
                if bits & 1:
                    words.append((0, line >> base & 0xFFFFFFFFFF))
                if bits & 2:
                    words.append((1, line >> (base + 40) & 0xFFFFFFFFFF))
            slice_.clock(edge, words, phase ^ (index & 1))
        self.top.phase = phase ^ 1

    # clk_ring domain

    def ring_apply(self, cycle):
        if not self.ring[cycle] >> 9 & 1:
            if not self.ring_in_reset:
                for node in self.nodes:
                    node.clear()
                self.ring_in_reset = True
            self.ring_meta = 0
            self.ring_held = 0
        else:
            self.ring_in_reset = False

    def ring_edge(self, edge):
        # Step the ready synchronizer, which rst_ring_n does not reset
        ready = self.ready_held
        if not self.clk_in_reset:
            self.ready_held = self.ready_meta
            self.ready_meta = 1

        line = self.ring[edge]
        if not line >> 9 & 1:
            return
        if not self.ring_held:
            self.ring_held = self.ring_meta
            self.ring_meta = 1
            return

        nodes = self.nodes
        for index in range(len(nodes) - 1, 0, -1):
            nodes[index].clock(nodes[index - 1].out_valid, nodes[index - 1].out_data, self.ports[index], ready)
        nodes[0].clock(line >> 8 & 1, line & 0xFF, self.ports[0], ready)

        last = nodes[-1]
        result = self.result
        if last.out_valid and edge + 1 < result.ring_cycles:
            result.ring_out.append((edge + 1, last.out_data))
        if last.loaded is not None and edge + 1 < result.ring_cycles:
            result.frames.append((edge + 1, list(last.loaded)))

    # Both clocks in time order

    def run(self):
        clk_cycles = len(self.stim)
        ring_events = 2 * len(self.ring)
        ring_event = 0
        started = time.time()

        def ring_until(limit):
            nonlocal ring_event
            while ring_event < ring_events:
                cycle, half = divmod(ring_event, 2)
                moment = RING_PERIOD_PS * cycle + (RING_EDGE_PS if half else RING_APPLY_PS)
                if moment >= limit:
                    return
                if half:
                    self.ring_edge(cycle)
                else:
                    self.ring_apply(cycle)
                ring_event += 1

        for cycle in range(clk_cycles):
            ring_until(CLK_PERIOD_PS * cycle)
            self.clk_apply(cycle)
            ring_until(CLK_PERIOD_PS * cycle + CLK_EDGE_PS)
            self.clk_edge(cycle)
            if self.verbose and cycle and cycle % 10000 == 0:
                print("rake_model: cycle %d of %d, %d LLR words, %d ring bytes, %.1f s"
                      % (cycle, clk_cycles, len(self.result.llr), len(self.result.ring_out),
                         time.time() - started), flush=True)
        ring_until(NEVER)

        result = self.result
        result.counters = [list(slice_.counters) for slice_ in self.slices]
        result.skips = [unit.skips for unit in self.top.units]
        return result


def simulate(stim, ring, verbose=False):
    """Run the model on stimulus lines given as integers, as in stim.hex and ring.hex."""
    return RakeModel(stim, ring, verbose).run()


def read_hex(path):
    values = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def write_case(folder, result):
    with open(os.path.join(folder, "llr.hex"), "w") as handle:
        for cycle, source, stream, data in result.llr:
            handle.write("%025x\n" % (cycle << 68 | source << 36 | stream << 32 | data))
    with open(os.path.join(folder, "ring_out.hex"), "w") as handle:
        for cycle, byte in result.ring_out:
            handle.write("%010x\n" % (cycle << 8 | byte))
    with open(os.path.join(folder, "meta.hex"), "w") as handle:
        for value in (result.clk_cycles, result.ring_cycles, len(result.llr), len(result.ring_out)):
            handle.write("%08x\n" % value)


def run_case(folder, verbose=True):
    stim = read_hex(os.path.join(folder, "stim.hex"))
    ring = read_hex(os.path.join(folder, "ring.hex"))
    if verbose:
        print("rake_model: %s, %d clk cycles, %d ring cycles" % (folder, len(stim), len(ring)), flush=True)
    started = time.time()
    result = simulate(stim, ring, verbose)
    write_case(folder, result)
    if verbose:
        print("rake_model: %d LLR words, %d ring bytes in %.1f s"
              % (len(result.llr), len(result.ring_out), time.time() - started))
        for index, counters in enumerate(result.counters):
            print("rake_model: slice %d sequence errors %d, missing finger slots %d, "
                  "forced reads %d, overflows %d" % (index, *counters))
        print("rake_model: skipped noise updates %d and %d" % tuple(result.skips))
    return result


def main(argv):
    if len(argv) != 2:
        print("usage: rake_model.py tests/cases/NAME", file=sys.stderr)
        return 2
    try:
        run_case(argv[1])
    except ModelError as error:
        print("rake_model: ERROR %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
