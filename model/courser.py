# Courser-CSD reference model

import math

import numpy as np

CHANNELS = 12
BINS = 256
PAIRS = 128
SPAN_PASSES = 128
QUIET_PASSES = 32
HOP_MASK = (1 << 20) - 1
COUNTER_MAX = 0xFFFF
ALL_CHANNELS = 15

DECAY_RATIO = 1 - 1 / 256
DECAY_DEFAULT = 12031

TAG_HEADER = 12
TAG_PAYLOAD = 13
TAG_END = 14
TAG_IDLE = 15

OP_REGISTER_WRITE = 1
OP_TABLE_WRITE = 2
OP_READBACK = 3
PAYLOAD_WORDS = {OP_REGISTER_WRITE: 1, OP_TABLE_WRITE: 2, OP_READBACK: 0}
ARGUMENT_MASK = {OP_REGISTER_WRITE: 0x0FF, OP_TABLE_WRITE: 0x1FF, OP_READBACK: 0x0FF}

REG_ID = 0x00
REG_CONTROL = 0x01
REG_DECAY = 0x02
REG_THRESHOLD = 0x10
REG_STATUS = 0x20
REG_LOST_HOPS = 0x21
REG_RESTARTS = 0x22
REG_MALFORMED = 0x23
REG_TABLE_DISCARDS = 0x24
REG_RECORD_DROPS = 0x25
REG_DETECTIONS = 0x26
PART_ID = 0xC5D0

REC_DETECTION = 0
REC_RESTART = 1
REC_READBACK = 2
REC_LOST_HOP = 3

CAUSE_CORE_RESET = 0
CAUSE_LOST_HOP = 1
CAUSE_LINK_RESET = 2
CAUSE_ENGINE_START = 3

ARMED = "armed"
TRACK = "track"
HOLDOFF = "holdoff"


# Integer helpers

def rnd14(value):
    return (value + (1 << 13)) >> 14


def rnd15(value):
    return (value + (1 << 14)) >> 15


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_complex(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def unpack_complex(word):
    return signed(word >> 16, 16), signed(word, 16)


def round_half_up(value):
    return math.floor(value + 0.5)


# Table contents

def table_words():
    words = [0] * 512
    for m in range(64):
        angle = 2 * math.pi * m / 256
        real = round_half_up(DECAY_RATIO * math.cos(angle) * 2**14)
        imag = round_half_up(DECAY_RATIO * math.sin(angle) * 2**14)
        words[m] = pack_complex(real, imag)
    for p in range(256):
        angle = 2 * math.pi * p / 256
        real = sat(round_half_up(math.cos(angle) * 2**14), 16)
        imag = sat(round_half_up(math.sin(angle) * 2**14), 16)
        words[256 + p] = pack_complex(real, imag)
    return words


def decay_value():
    return round_half_up(DECAY_RATIO**256 * 32768)


# Bus words and packets

def sample_word(channel, i, q):
    return channel, ((i & 0xFF) << 8) | (q & 0xFF)


def packet(opcode, argument, payload=()):
    header = (opcode << 12) | argument
    check = header
    words = [(TAG_HEADER, header)]
    for value in payload:
        words.append((TAG_PAYLOAD, value))
        check ^= value
    words.append((TAG_END, check))
    return words


def register_write(address, value):
    return packet(OP_REGISTER_WRITE, address, [value])


def table_write(address, word):
    return packet(OP_TABLE_WRITE, address, [word >> 16, word & 0xFFFF])


def readback(address):
    return packet(OP_READBACK, address)


# Records

def detection_record(channel, hop, bin_index, direction, frac, magnitude):
    return ((REC_DETECTION << 62) | (channel << 58) | ((hop & HOP_MASK) << 38) | (bin_index << 30)
            | (direction << 29) | (frac << 21) | (magnitude >> 11))


def restart_record(channel, hop, cause, count):
    return (REC_RESTART << 62) | (channel << 58) | ((hop & HOP_MASK) << 38) | (cause << 36) | count


def readback_record(address, value):
    return (REC_READBACK << 62) | (address << 48) | value


def lost_hop_record(channel, hop, count):
    return (REC_LOST_HOP << 62) | (channel << 58) | ((hop & HOP_MASK) << 38) | count


def decode_record(record):
    kind = record >> 62
    fields = {"type": kind}
    if kind == REC_READBACK:
        fields["addr"] = (record >> 48) & 0xFF
        fields["value"] = record & 0xFFFF
        return fields
    fields["chan"] = (record >> 58) & 0xF
    fields["hop"] = (record >> 38) & HOP_MASK
    if kind == REC_DETECTION:
        fields["bin"] = (record >> 30) & 0xFF
        fields["dir"] = (record >> 29) & 1
        fields["frac"] = (record >> 21) & 0xFF
        fields["mag"] = record & 0x1FFFFF
    elif kind == REC_RESTART:
        fields["cause"] = (record >> 36) & 3
        fields["count"] = record & 0xFFFF
    else:
        fields["count"] = record & 0xFFFF
    return fields


def arrival(fields):
    offset = fields["frac"] / 256
    position = fields["bin"] + (offset if fields["dir"] else -offset)
    return (-position) % 256


# Refinement

def refine(left, peak, right):
    a = math.isqrt(peak)
    b = math.isqrt(max(left, right))
    direction = 1 if right > left else 0
    frac = (256 * b) // (a + b)
    return direction, frac


# Per-channel state

class Channel:
    def __init__(self, index):
        self.index = index
        self.clear_time_base()
        self.delay = np.zeros((PAIRS, 4), dtype=np.int64)
        self.bins_re = np.zeros(BINS, dtype=np.int64)
        self.bins_im = np.zeros(BINS, dtype=np.int64)
        self.restart()

    def clear_time_base(self):
        self.frequency = 0
        self.phase = 0
        self.parity = 0
        self.hop = 0
        self.even = (0, 0)
        self.even_kept = False
        self.last_hop_ready = False

    def restart(self):
        self.fresh = True
        self.fill = 0
        self.last_hop_ready = False
        self.state = ARMED
        self.best = None
        self.span = 0
        self.quiet = 0


class Peak:
    def __init__(self, hop, bin_index, magnitude, left, right):
        self.hop = hop
        self.bin = bin_index
        self.magnitude = magnitude
        self.left = left
        self.right = right


# Chip model

class Courser:
    def __init__(self, lost=()):
        self.lost = set(lost)
        self.records = []
        self.passes = 0
        self.issue_hops = []
        self.table = [0] * 512
        self.twiddles = None
        self.run = 0
        self.decay = 0
        self.thresholds = [0xFFFF] * CHANNELS
        self.counters = {
            REG_LOST_HOPS: 0,
            REG_RESTARTS: 0,
            REG_MALFORMED: 0,
            REG_TABLE_DISCARDS: 0,
            REG_RECORD_DROPS: 0,
            REG_DETECTIONS: 0,
        }
        self.packet_open = False
        self.table_held = False
        self.channels = [Channel(c) for c in range(CHANNELS)]
        self.restart_all(CAUSE_CORE_RESET)

    # Bus input

    def feed(self, words):
        for tag, data in words:
            self.word(tag, data)
        return self.records

    def word(self, tag, data):
        if tag < CHANNELS:
            self.sample(tag, data)
        elif tag == TAG_HEADER:
            self.header(data)
        elif tag == TAG_PAYLOAD:
            self.payload(data)
        elif tag == TAG_END:
            self.end(data)

    def link_reset(self):
        if self.packet_open:
            self.count(REG_MALFORMED)
            self.packet_open = False
        for channel in self.channels:
            channel.clear_time_base()
        self.restart_all(CAUSE_LINK_RESET)

    # Counters and restarts

    def count(self, address):
        value = min(self.counters[address] + 1, COUNTER_MAX)
        self.counters[address] = value
        return value

    def restart_all(self, cause):
        # Drop the even samples held now, which may have been dechirped during a table load
        for channel in self.channels:
            channel.restart()
            channel.even_kept = False
        self.records.append(restart_record(ALL_CHANNELS, 0, cause, self.count(REG_RESTARTS)))

    def lose_pair(self, channel, hop):
        self.records.append(lost_hop_record(channel.index, hop, self.count(REG_LOST_HOPS)))
        channel.restart()
        count = self.count(REG_RESTARTS)
        self.records.append(restart_record(channel.index, hop, CAUSE_LOST_HOP, count))

    # Packets

    def header(self, data):
        if self.packet_open:
            self.count(REG_MALFORMED)
        opcode = data >> 12
        argument = data & 0xFFF
        self.packet_open = True
        self.packet_words = [data]
        self.packet_bad = opcode not in PAYLOAD_WORDS or argument & ~ARGUMENT_MASK[opcode]

    def payload(self, data):
        if not self.packet_open:
            self.count(REG_MALFORMED)
            return
        self.packet_words.append(data)

    def end(self, data):
        if not self.packet_open:
            self.count(REG_MALFORMED)
            return
        self.packet_open = False
        words = self.packet_words
        check = 0
        for value in words:
            check ^= value
        opcode = words[0] >> 12
        if self.packet_bad or len(words) - 1 != PAYLOAD_WORDS[opcode] or data != check:
            self.count(REG_MALFORMED)
            return
        argument = words[0] & 0xFFF
        if opcode == OP_REGISTER_WRITE:
            self.write_register(argument, words[1])
        elif opcode == OP_TABLE_WRITE:
            self.write_table(argument, (words[1] << 16) | words[2])
        else:
            self.records.append(readback_record(argument, self.read_register(argument)))

    # Registers and table

    def hold_table(self, held=True):
        # The model has no cycles, so the caller marks the table writes that meet a BIST run. In the
        # chip these are the writes whose end words come from one clk cycle before STATUS bit 1
        # rises to two cycles before it falls.
        self.table_held = held

    def write_register(self, address, value):
        if address == REG_CONTROL:
            run = value & 1
            starting = run and not self.run
            self.run = run
            if starting:
                self.restart_all(CAUSE_ENGINE_START)
        elif address == REG_DECAY:
            self.decay = value & 0x7FFF
        elif REG_THRESHOLD <= address < REG_THRESHOLD + CHANNELS:
            self.thresholds[address - REG_THRESHOLD] = value

    def read_register(self, address):
        if address == REG_ID:
            return PART_ID
        if address == REG_CONTROL:
            return self.run
        if address == REG_DECAY:
            return self.decay
        if REG_THRESHOLD <= address < REG_THRESHOLD + CHANNELS:
            return self.thresholds[address - REG_THRESHOLD]
        if address == REG_STATUS:
            return self.run
        return self.counters.get(address, 0)

    def write_table(self, address, word):
        if self.run or self.table_held:
            self.count(REG_TABLE_DISCARDS)
            return
        self.table[address] = word
        self.twiddles = None

    def twiddle_arrays(self):
        if self.twiddles is None:
            base = np.array([unpack_complex(self.table[m]) for m in range(64)], dtype=np.int64)
            real = base[:, 0]
            imag = base[:, 1]

            # Rotate by j per quarter: (a + jb) j = -b + ja
            quarters_re = [real, -imag, -real, imag]
            quarters_im = [imag, real, -imag, -real]
            self.twiddles = (np.concatenate(quarters_re), np.concatenate(quarters_im))
        return self.twiddles

    # Dechirp and pass setup

    def sample(self, index, data):
        channel = self.channels[index]
        xi = signed(data >> 8, 8)
        xq = signed(data, 8)
        cr, ci = unpack_complex(self.table[256 + channel.phase])
        yi = sat(rnd14(xi * cr + xq * ci), 8)
        yq = sat(rnd14(xq * cr - xi * ci), 8)
        channel.phase = (channel.phase + channel.frequency) & 0xFF
        channel.frequency = (channel.frequency + 1) & 0xFF

        if channel.parity == 0:
            channel.even = (yi, yq)
            channel.even_kept = True
            channel.parity = 1
            return
        channel.parity = 0
        hop = channel.hop
        channel.hop += 1
        if self.run and channel.even_kept:
            self.complete_pair(channel, hop, channel.even + (yi, yq))
        else:
            channel.last_hop_ready = False

    def complete_pair(self, channel, hop, pair):
        if (channel.index, hop) in self.lost:
            if not channel.last_hop_ready:
                raise ValueError(f"pair {hop} of channel {channel.index} has no waiting hop before it")
            self.lose_pair(channel, hop)
            return

        slot = hop % PAIRS
        new = np.array(pair, dtype=np.int64)
        if channel.fill >= PAIRS:
            oldest = channel.delay[slot]
        else:
            oldest = np.zeros(4, dtype=np.int64)
        terms = new - rnd15(self.decay * oldest)
        channel.delay[slot] = new
        channel.fill = min(channel.fill + 1, PAIRS)
        channel.last_hop_ready = True

        # Leave the hop waiting when the next pair is to be lost, since it is discarded then
        if (channel.index, hop + 1) in self.lost:
            return
        self.bin_pass(channel, hop, terms)

    # Bin update and detection

    def bin_pass(self, channel, hop, terms):
        w_re, w_im = self.twiddle_arrays()
        d1_re, d1_im, d0_re, d0_im = (int(t) for t in terms)
        if channel.fresh:
            x_re = np.zeros(BINS, dtype=np.int64)
            x_im = np.zeros(BINS, dtype=np.int64)
            channel.fresh = False
        else:
            x_re = channel.bins_re
            x_im = channel.bins_im

        y_re = rnd14(w_re * x_re - w_im * x_im) + d1_re
        y_im = rnd14(w_re * x_im + w_im * x_re) + d1_im
        x_re = sat(rnd14(w_re * y_re - w_im * y_im) + d0_re, 16)
        x_im = sat(rnd14(w_re * y_im + w_im * y_re) + d0_im, 16)
        channel.bins_re = x_re
        channel.bins_im = x_im
        self.passes += 1
        self.pass_hop = hop

        magnitude = x_re * x_re + x_im * x_im
        left = np.roll(magnitude, 1)
        right = np.roll(magnitude, -1)
        candidates = ((magnitude >> 15) > self.thresholds[channel.index]) & (magnitude > left)
        candidates &= magnitude >= right
        peak = None
        if candidates.any():
            indices = np.flatnonzero(candidates)
            k = int(indices[np.argmax(magnitude[indices])])
            peak = Peak(hop, k, int(magnitude[k]), int(left[k]), int(right[k]))
        self.track(channel, peak)

    def track(self, channel, peak):
        if channel.state == ARMED:
            if peak is not None:
                channel.best = peak
                channel.span = 1
                channel.state = TRACK
        elif channel.state == TRACK:
            channel.span += 1
            if peak is not None and peak.magnitude > channel.best.magnitude:
                channel.best = peak
            if channel.span == SPAN_PASSES:
                self.detect(channel, channel.best)
                channel.state = HOLDOFF
                channel.quiet = 0
        else:
            channel.quiet = 0 if peak is not None else channel.quiet + 1
            if channel.quiet == QUIET_PASSES:
                channel.state = ARMED

    def detect(self, channel, peak):
        direction, frac = refine(peak.left, peak.magnitude, peak.right)
        self.count(REG_DETECTIONS)
        self.issue_hops.append((channel.index, self.pass_hop))
        self.records.append(detection_record(channel.index, peak.hop, peak.bin, direction, frac,
                                             peak.magnitude))
