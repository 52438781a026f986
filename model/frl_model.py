#!/usr/bin/env python3
"""frl_bridge reference model"""

import argparse
import os
import random
import sys
from collections import deque

# Field arithmetic

PRIMITIVE = 0x11D
GENERATOR = (15, 54, 120, 64)

EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= PRIMITIVE
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


MUL_G3, MUL_G2, MUL_G1, MUL_G0 = ([gf_mul(coef, x) for x in range(256)] for coef in GENERATOR)

# Character format

TYPE_VIDEO = 1
TYPE_PACKET = 2
TYPE_CONTROL = 3

BLOCK = 255
PAYLOAD_POSITIONS = 251
GROUP_LAST_START = 247
SEEDS = (0xFFFF, 0xEEEE, 0xDDDD, 0xCCCC)

GAP = 0x0000
LINE_START = 0x1000
FRAME_START = 0x2000


def scramble_step(state):
    bit = ((state >> 15) ^ (state >> 4) ^ (state >> 3) ^ (state >> 2)) & 1
    return ((state << 1) & 0xFFFF) | bit


def scramble_advance_slow(state):
    for _ in range(16):
        state = scramble_step(state)
    return state


# Build the 16-step advance as two byte tables, because the step is linear
ADVANCE_LOW = [scramble_advance_slow(x) for x in range(256)]
ADVANCE_HIGH = [scramble_advance_slow(x << 8) for x in range(256)]


def scramble_advance(state):
    return ADVANCE_LOW[state & 0xFF] ^ ADVANCE_HIGH[state >> 8]


class RsEncoder:
    def __init__(self):
        self.remainder = [0, 0, 0, 0]

    def data(self, symbol):
        r0, r1, r2, r3 = self.remainder
        f = symbol ^ r3
        self.remainder = [MUL_G0[f], r0 ^ MUL_G1[f], r1 ^ MUL_G2[f], r2 ^ MUL_G3[f]]

    def parity(self):
        r0, r1, r2, r3 = self.remainder
        self.remainder = [0, r0, r1, r2]
        return r3


class LaneEncoder:
    """Block position, RS parity and scrambling of the four lanes."""

    def __init__(self):
        self.position = 0
        self.start_block()

    def start_block(self):
        self.code_a = [RsEncoder() for _ in range(4)]
        self.code_b = [RsEncoder() for _ in range(4)]
        self.state = list(SEEDS)

    def encode(self, kind, payloads=None):
        if self.position >= PAYLOAD_POSITIONS:
            if kind != TYPE_VIDEO or payloads is not None:
                raise ValueError("position %d takes parity" % self.position)
            payloads = [(self.code_b[lane].parity() << 8) | self.code_a[lane].parity()
                        for lane in range(4)]
        else:
            for lane in range(4):
                self.code_a[lane].data(payloads[lane] & 0xFF)
                self.code_b[lane].data(payloads[lane] >> 8)
        chars = []
        for lane in range(4):
            chars.append((kind << 16) | (payloads[lane] ^ self.state[lane]))
            self.state[lane] = scramble_advance(self.state[lane])
        self.position += 1
        if self.position == BLOCK:
            self.position = 0
            self.start_block()
        return chars


# Pixels, interleave and quads

def pixel(y, c):
    return (c << 10) | y


def link_columns(link, k):
    base = 8 * k + 2 * (link & 1)
    return (base, base + 1, base + 4, base + 5)


def sdi_words(line_even, line_odd, number, words=960):
    """Four links of SDI words for one 8K line pair, given as lists of (Y, C)."""
    links = []
    for link in range(4):
        source = line_even if link < 2 else line_odd
        stream = []
        for k in range(words):
            word = number << 80
            for index, column in enumerate(link_columns(link, k)):
                y, c = source[column]
                word |= pixel(y, c) << (20 * index)
            stream.append(word)
        links.append(stream)
    return links


def deinterleave(links, words=960):
    """Rebuild the two 8K lines from the four link streams."""
    width = 8 * words
    lines = [[None] * width, [None] * width]
    for link in range(4):
        target = lines[link >> 1]
        for k in range(words):
            word = links[link][k]
            for index, column in enumerate(link_columns(link, k)):
                field = (word >> (20 * index)) & 0xFFFFF
                target[column] = (field & 0x3FF, field >> 10)
    return lines


def mean(a, b):
    return (a + b + 1) >> 1


def quads_from_read(pixels):
    """Four quads from word k of the four buffers (bits [79:0] of each)."""
    quads = []
    for q in range(4):
        top = pixels[q & 1]
        bottom = pixels[2 + (q & 1)]
        first = 2 * (q >> 1)
        fields = []
        for source in (top, bottom):
            for index in (first, first + 1):
                fields.append((source >> (20 * index)) & 0xFFFFF)
        y00, y01, y10, y11 = (f & 0x3FF for f in fields)
        cb = mean(fields[0] >> 10, fields[2] >> 10)
        cr = mean(fields[1] >> 10, fields[3] >> 10)
        quads.append(y00 | y01 << 10 | y10 << 20 | y11 << 30 | cb << 40 | cr << 50)
    return quads


def quad_from_lines(line_even, line_odd, pair):
    """Quad of column pair `pair` computed straight from the 8K lines."""
    left = 2 * pair
    y00, c00 = line_even[left]
    y01, c01 = line_even[left + 1]
    y10, c10 = line_odd[left]
    y11, c11 = line_odd[left + 1]
    return (y00 | y01 << 10 | y10 << 20 | y11 << 30
            | mean(c00, c10) << 40 | mean(c01, c11) << 50)


def video_payloads(quad):
    return [(quad >> (16 * lane)) & 0xFFFF for lane in range(4)]


def packet_payloads(packet, index):
    return [(packet >> (64 * index + 16 * lane)) & 0xFFFF for lane in range(4)]


def control_payloads(value):
    return [value] * 4


# Decoder

def syndromes(symbols):
    """Syndromes at alpha^0..alpha^3 of a codeword sent highest degree first."""
    result = []
    for j in range(4):
        root = EXP[j]
        acc = 0
        for symbol in symbols:
            acc = gf_mul(acc, root) ^ symbol
        result.append(acc)
    return result


class StreamDecoder:
    """Descramble, check and classify the character times of the four lanes."""

    def __init__(self):
        self.position = 0
        self.state = list(SEEDS)
        self.block = []
        self.blocks_checked = 0
        self.blocks_failed = []
        self.errors = []
        self.events = []
        self.packet_chars = []

    def lane_words(self, words):
        # Skip idle words, then split each lane word into its two characters
        if all(word == 0 for word in words):
            return
        for shift in (0, 18):
            self.character([(word >> shift) & 0x3FFFF for word in words])

    def character(self, chars):
        kinds = {char >> 16 for char in chars}
        payloads = []
        for lane in range(4):
            payloads.append((chars[lane] & 0xFFFF) ^ self.state[lane])
            self.state[lane] = scramble_advance(self.state[lane])
        position = self.position
        self.block.append(payloads)
        if len(kinds) != 1:
            self.errors.append("position %d: lanes carry different types" % position)
        kind = chars[0] >> 16
        self.classify(position, kind, payloads)
        self.position += 1
        if self.position == BLOCK:
            self.check_block()
            self.position = 0
            self.state = list(SEEDS)
            self.block = []

    def classify(self, position, kind, payloads):
        if position >= PAYLOAD_POSITIONS:
            if kind != TYPE_VIDEO:
                self.errors.append("position %d: parity with type %d" % (position, kind))
            return
        if kind == TYPE_VIDEO:
            if payloads[3] >> 12:
                self.errors.append("position %d: video bits [63:60] set" % position)
            quad = payloads[0] | payloads[1] << 16 | payloads[2] << 32 | payloads[3] << 48
            self.events.append(("video", quad))
        elif kind == TYPE_PACKET:
            self.packet_chars.append(payloads)
            if len(self.packet_chars) == 4:
                packet = 0
                for index, lanes in enumerate(self.packet_chars):
                    for lane in range(4):
                        packet |= lanes[lane] << (64 * index + 16 * lane)
                self.events.append(("packet", packet))
                self.packet_chars = []
        elif kind == TYPE_CONTROL:
            value = payloads[0]
            if any(p != value for p in payloads):
                self.errors.append("position %d: control differs across lanes" % position)
            if value == GAP:
                self.events.append(("gap", 0))
            elif value >> 12 == 1:
                self.events.append(("line_start", value & 0xFFF))
            elif value >> 12 == 2:
                self.events.append(("frame_start", value & 0xFFF))
            else:
                self.errors.append("position %d: control 0x%04x" % (position, value))
        else:
            self.errors.append("position %d: idle type inside a block" % position)

    def check_block(self):
        self.blocks_checked += 1
        for lane in range(4):
            for name, shift in (("A", 0), ("B", 8)):
                symbols = [(payloads[lane] >> shift) & 0xFF for payloads in self.block]
                if any(syndromes(symbols)):
                    self.blocks_failed.append((self.blocks_checked - 1, lane, name))


# Cycle-level rate model

ATTO = 10 ** 18
CORE_HZ = 1.0625e9
FRL_HZ = 1e9 / 3.6
SDI_HZ = 148.5e6

PIPE_DEPTH = 7
INGRESS_DEPTH = 8
BUFFER_WORDS = 256
TABLE_ENTRIES = 4
LANE_DEPTH = 32
GROUP_ROOM = 28

KIND_VIDEO, KIND_PARITY, KIND_MARKER, KIND_PACKET, KIND_GAP = range(5)


class Link:
    def __init__(self, offset, sync_stages):
        self.offset = offset
        self.port_valid = False
        self.port_item = None
        self.fifo = [None] * INGRESS_DEPTH
        self.wptr = 0
        self.rptr = 0
        self.wsync = [0] * sync_stages
        self.rsync = [0] * sync_stages
        self.write_item = None
        self.reference = None
        self.counted = False
        self.discarding = False
        self.table = deque()
        self.written = 0
        self.buffer = [0] * BUFFER_WORDS
        self.peak_in_use = 0
        self.overflows = 0
        self.first_word_time = {}


class RateModel:
    def __init__(self, threshold=20, offsets=(0, 0, 0, 0), sdi_hz=SDI_HZ,
                 line_words=960, active_words=960, total_words=1100,
                 phases=(0.0, 0.0, 0.0), frame_lines=None, first_line=1,
                 pkt_count=0, content=None, packets=None, sync_stages=2):
        self.threshold = threshold
        self.line_words = line_words
        self.active_words = active_words
        self.total_words = total_words
        self.frame_lines = frame_lines
        self.first_line = first_line
        self.content = content
        self.packets = packets or []
        self.pkt_count = pkt_count
        self.links = [Link(offset, sync_stages) for offset in offsets]

        self.period_core = round(ATTO / CORE_HZ)
        self.period_sdi = round(ATTO / sdi_hz)
        self.period_frl = round(ATTO / FRL_HZ)
        self.next_sdi = round(phases[0] * self.period_sdi)
        self.next_core = round(phases[1] * self.period_core)
        self.next_frl = round(phases[2] * self.period_frl)
        self.sdi_cycle = 0
        self.core_cycle = 0

        # raster
        self.busy = False
        self.raster_index = None
        self.starts = [0] * 4
        self.read_index = 0
        self.read_pending = False
        self.marker_owed = None
        self.previous_line = None

        # packer
        self.position = 0
        self.group_left = 0
        self.group_quads = []
        self.level = 0
        self.issued = 0
        self.pipe = [None] * PIPE_DEPTH
        self.packet_current = None
        self.packet_queue = deque()
        self.encoder = LaneEncoder() if content else None

        # lane FIFO and egress
        self.lane_store = [None] * LANE_DEPTH
        self.lane_wptr = 0
        self.lane_rptr = 0
        self.lane_rsync = [0] * sync_stages
        self.lane_wsync = [0] * sync_stages
        self.started = False
        self.first_read_time = None
        self.last_read_time = None
        self.pairs_read = 0
        self.port_words = []

        # results
        self.ingress_overflows = 0
        self.ingress_peak = 0
        self.table_overflows = 0
        self.line_errors = 0
        self.underflows = 0
        self.lane_overflows = 0
        self.lane_peak = 0
        self.releases = []
        self.marker_out = {}
        self.last_word = {}
        self.block_video = 0
        self.block_singles = 0
        self.blocks_saturated = 0
        self.saturated_video = 0

    # Source
    def line_number(self, index):
        if self.frame_lines:
            return index % self.frame_lines
        return (self.first_line + index) & 0xFFF

    def sdi_edge(self, now):
        cycle = self.sdi_cycle
        for link in self.links:

            # Write the port register into the ingress FIFO
            if link.port_valid:
                used = link.wptr - link.rsync[-1]
                if used >= INGRESS_DEPTH:
                    self.ingress_overflows += 1
                else:
                    link.fifo[link.wptr % INGRESS_DEPTH] = link.port_item
                    link.wptr += 1
                    self.ingress_peak = max(self.ingress_peak, used + 1)
            link.rsync = [link.rptr] + link.rsync[:-1]

            # Sample the port
            word = cycle - link.offset
            link.port_valid = False
            if word >= 0:
                index, place = divmod(word, self.total_words)
                if place < self.active_words:
                    link.port_valid = True
                    link.port_item = (self.line_number(index), index, place)
                    if place == 0:
                        link.first_word_time[index] = now
        self.sdi_cycle += 1

    # Core clock
    def core_edge(self, now):
        cycle = self.core_cycle
        was_busy = self.busy
        old_index = self.read_index
        read_now = self.read_pending
        self.read_pending = False

        # Write the pipeline output into the lane FIFO
        slot = cycle % PIPE_DEPTH
        item = self.pipe[slot]
        if item is not None:
            used = self.lane_wptr - 2 * self.lane_rptr
            if used >= LANE_DEPTH:
                self.lane_overflows += 1
            self.lane_store[self.lane_wptr % LANE_DEPTH] = item
            self.lane_wptr += 1
            self.lane_peak = max(self.lane_peak, used + 1)
        self.pipe[slot] = self.decide(now)

        # Synchronize the lane read pointer and register the level
        synced = self.lane_rsync[-1]
        self.lane_rsync = [self.lane_rptr] + self.lane_rsync[:-1]
        self.level = self.issued - 2 * synced

        # Deskew
        for link_id, link in enumerate(self.links):
            visible = link.wsync[-1]
            link.wsync = [link.wptr] + link.wsync[:-1]
            if link.write_item is not None and not read_now:
                self.buffer_write(link_id, link, was_busy, old_index, now)
                link.write_item = None
            if link.write_item is None and visible > link.rptr:
                word = link.fifo[link.rptr % INGRESS_DEPTH]
                link.rptr += 1
                self.take_word(link, word)

        # Release a line pair
        if not was_busy:
            self.release(now)
        self.core_cycle += 1

    def take_word(self, link, word):
        number = word[0]
        if link.reference is None:
            link.reference = number
            return
        if number != link.reference:
            link.reference = number
            link.counted = True
            link.discarding = False
            if len(link.table) == TABLE_ENTRIES:
                self.table_overflows += 1
                link.discarding = True
                return
            link.table.append((number, link.written, word[1]))
        elif not link.counted or link.discarding:
            return
        link.write_item = word

    def read_pointer(self, link_id, link, was_busy, old_index):
        # Count from the word that the raster reads next, not from the address
        # already advanced by this cycle's decision, to avoid overwriting it.
        if was_busy:
            return self.starts[link_id] + old_index
        if link.table:
            return link.table[0][1]
        return link.written

    def buffer_write(self, link_id, link, was_busy, old_index, now):
        word = link.write_item
        in_use = link.written - self.read_pointer(link_id, link, was_busy, old_index)
        if in_use + 1 > BUFFER_WORDS:
            link.overflows += 1
            if link.table:
                link.table.pop()
            link.discarding = True
            return
        if self.content:
            link.buffer[link.written % BUFFER_WORDS] = self.content(link_id, word[1], word[2])
        link.written += 1
        link.peak_in_use = max(link.peak_in_use, in_use + 1)
        if word[2] == self.active_words - 1:
            reads = old_index if (was_busy and self.raster_index == word[1]) else None
            self.last_word.setdefault(word[1], []).append((now, link_id, reads))

    def release(self, now):
        if not all(link.table for link in self.links):
            return
        heads = [link.table[0] for link in self.links]
        if all(head[0] == heads[0][0] for head in heads):
            for link_id, link in enumerate(self.links):
                self.starts[link_id] = link.table.popleft()[1]
            number = heads[0][0]
            frame = self.previous_line is None or number <= self.previous_line
            self.previous_line = number
            self.busy = True
            self.raster_index = heads[0][2]
            self.read_index = 0
            self.marker_owed = (FRAME_START if frame else LINE_START) | number
            self.releases.append({"index": heads[0][2], "release": now, "frame": frame,
                                  "position": self.position})
            return
        self.line_errors += 1
        for link in self.links:
            if len(link.table) > 1:
                link.table.popleft()

    def word_ready(self):
        index = self.read_index
        return all(link.written > self.starts[n] + index for n, link in enumerate(self.links))

    def decide(self, now):
        if self.group_left:
            self.group_left -= 1
            return self.emit(KIND_VIDEO, self.group_quads.pop(0) if self.content else None)
        if self.level >= self.threshold:
            return None
        if self.position >= PAYLOAD_POSITIONS:
            return self.emit(KIND_PARITY, None)
        if self.marker_owed is not None:
            marker = self.marker_owed
            self.marker_owed = None
            if marker >> 12 == 2:
                self.packet_queue = deque(range(min(self.pkt_count, 64)))
            return self.emit(KIND_MARKER, marker, self.releases[-1]["index"])
        if self.position <= GROUP_LAST_START and self.busy and self.word_ready():
            if self.level > GROUP_ROOM:
                return None
            if self.content:
                pixels = [link.buffer[(self.starts[n] + self.read_index) % BUFFER_WORDS]
                          for n, link in enumerate(self.links)]
                self.group_quads = quads_from_read(pixels)
            self.read_index += 1
            self.read_pending = True
            self.group_left = 3
            if self.read_index == self.line_words:
                self.busy = False
                self.releases[-1]["last_read"] = now
            return self.emit(KIND_VIDEO, self.group_quads.pop(0) if self.content else None)
        if self.packet_current is None and self.packet_queue:
            self.packet_current = [self.packet_queue.popleft(), 0]
        if self.packet_current is not None:
            slot, index = self.packet_current
            self.packet_current[1] += 1
            if self.packet_current[1] == 4:
                self.packet_current = None
            packet = self.packets[slot] if self.content else 0
            return self.emit(KIND_PACKET, (packet, index))
        return self.emit(KIND_GAP, GAP)

    def emit(self, kind, value, tag=None):
        position = self.position
        if position == 0:
            self.block_video = 0
            self.block_singles = 0
        if kind == KIND_VIDEO:
            self.block_video += 1
        elif position <= GROUP_LAST_START:
            self.block_singles += 1
        chars = None
        if self.encoder:
            if kind == KIND_VIDEO:
                chars = self.encoder.encode(TYPE_VIDEO, video_payloads(value))
            elif kind == KIND_PARITY:
                chars = self.encoder.encode(TYPE_VIDEO)
            elif kind == KIND_PACKET:
                chars = self.encoder.encode(TYPE_PACKET, packet_payloads(*value))
            else:
                chars = self.encoder.encode(TYPE_CONTROL, control_payloads(value))
        self.issued += 1
        self.position = position + 1
        if self.position == BLOCK:
            self.position = 0
            if self.block_singles == 0:
                self.blocks_saturated += 1
                self.saturated_video += self.block_video
        return (kind, tag, chars)

    # FRL clock
    def frl_edge(self, now):
        visible = self.lane_wsync[-1]
        self.lane_wsync = [self.lane_wptr] + self.lane_wsync[:-1]
        available = visible - 2 * self.lane_rptr
        if available >= 2:
            if not self.started:
                self.started = True
                self.first_read_time = now
            self.last_read_time = now
            first = self.lane_store[(2 * self.lane_rptr) % LANE_DEPTH]
            second = self.lane_store[(2 * self.lane_rptr + 1) % LANE_DEPTH]
            self.lane_rptr += 1
            self.pairs_read += 1
            for item in (first, second):
                if item[0] == KIND_MARKER:
                    self.marker_out[item[1]] = now
            if self.content:
                self.port_words.append([first[2][lane] | second[2][lane] << 18 for lane in range(4)])
        else:
            if self.started:
                self.underflows += 1
            if self.content:
                self.port_words.append([0, 0, 0, 0])

    def run_until(self, sdi_cycles):
        while self.sdi_cycle < sdi_cycles:
            now = min(self.next_sdi, self.next_core, self.next_frl)
            if now == self.next_sdi:
                self.sdi_edge(now)
                self.next_sdi += self.period_sdi
            elif now == self.next_core:
                self.core_edge(now)
                self.next_core += self.period_core
            else:
                self.frl_edge(now)
                self.next_frl += self.period_frl

    def run_lines(self, lines):
        latest = max(link.offset for link in self.links)
        self.run_until(latest + (lines + 1) * self.total_words + 200)

    # Figures per released line pair
    def line_records(self):
        records = []
        for record in self.releases:
            index = record["index"]
            if "last_read" not in record or index not in self.marker_out:
                continue
            firsts = [link.first_word_time.get(index) for link in self.links]
            if None in firsts:
                continue
            ends = self.last_word.get(index, [])
            if len(ends) < 4:
                continue
            end_time, _, reads = max(ends)
            record = dict(record)
            record["latest_first"] = max(firsts)
            record["delay"] = self.marker_out[index] - max(firsts)
            record["latest_end"] = end_time
            record["backlog"] = None if reads is None else self.line_words - reads
            records.append(record)
        return records

    def overflows(self):
        return sum(link.overflows for link in self.links)


# Rate figures

_phase_source = random.Random(2024)
PHASES = [tuple(_phase_source.random() for _ in range(3)) for _ in range(16)]
SHORT_PHASES = PHASES[:4]

CLAIMS = (
    ("link_mchar_s_per_lane", "near", 555.6, 0.1),
    ("video_share_pct", "near", 97.25, 0.01),
    ("video_mquad_s", "near", 540.3, 0.1),
    ("video_mpixel_s", "near", 2161, 1),
    ("read_mword_s", "near", 135.1, 0.05),
    ("backlog_words", "near", 87, 1),
    ("catch_up_us", "near", 0.64, 0.02),
    ("line_load_pct", "near", 91, 1),
    ("skew_max_words", "at least", 160, 0),
    ("skew_180_overflows", "near", 1, 0),
    ("delay_range_frl_cycles", "at most", 8, 0),
    ("threshold_min_slow_sync", "at most", 18, 0),
)


def progress(text):
    print(text, file=sys.stderr, flush=True)


def skew_offsets(skew):
    # Take one link leading, one lagging, then the others spread between
    return ((0, skew, skew, skew), (skew, 0, 0, 0), (skew // 2, skew, 0, skew // 3))


def overflows_at(skew, lines=6):
    peak = 0
    for offsets in skew_offsets(skew):
        for phases in SHORT_PHASES:
            model = RateModel(offsets=offsets, phases=phases)
            model.run_lines(lines)
            peak = max(peak, max(link.peak_in_use for link in model.links))
            if model.overflows():
                return True, peak
    return False, peak


def lowest_threshold(sync_stages):
    lowest = 31
    for threshold in range(31, 0, -1):
        failed = False
        for phases in SHORT_PHASES:
            model = RateModel(threshold=threshold, phases=phases, sync_stages=sync_stages)
            model.run_lines(3)
            if model.underflows or model.lane_overflows:
                failed = True
                break
        if failed:
            progress("  %d-stage synchronizers: THRESHOLD %d underflows" % (sync_stages, threshold))
            return lowest
        lowest = threshold
    return lowest


def measure_rates():
    figures = {}
    period_us = 1100 / SDI_HZ * 1e6

    # Throughput, backlog and delay with aligned links
    progress("running aligned links at THRESHOLD 20, %d clock phases of 25 lines" % len(PHASES))
    records = []
    chars = read_time = 0
    saturated = video = 0
    lane_peak = ingress_peak = 0
    for run, phases in enumerate(PHASES):
        # Shift the source by 5 words a run so that releases meet every block position
        model = RateModel(phases=phases, offsets=(5 * run,) * 4)
        model.run_lines(25)
        if (model.underflows or model.overflows() or model.line_errors
                or model.ingress_overflows or model.table_overflows):
            raise RuntimeError("aligned run lost data at phases %s" % (phases,))
        records += model.line_records()
        chars += 2 * (model.pairs_read - 1)
        read_time += model.last_read_time - model.first_read_time
        saturated += model.blocks_saturated
        video += model.saturated_video
        lane_peak = max(lane_peak, model.lane_peak)
        ingress_peak = max(ingress_peak, model.ingress_peak)
    progress("  %d line pairs measured" % len(records))

    rate = chars / (read_time / ATTO) / 1e6
    share = video / (saturated * BLOCK)
    figures["link_mchar_s_per_lane"] = round(rate, 2)
    figures["video_share_pct"] = round(share * 100, 2)
    figures["video_mquad_s"] = round(rate * share, 1)
    figures["video_mpixel_s"] = round(rate * share * 4)
    figures["read_mword_s"] = round(rate * share / 4, 2)

    backlogs = [line["backlog"] for line in records]
    figures["backlog_words"] = round(sum(backlogs) / len(backlogs), 1)
    figures["backlog_words_max"] = max(backlogs)
    catch_up = [(line["last_read"] - line["latest_end"]) / ATTO * 1e6 for line in records]
    figures["catch_up_us"] = round(max(catch_up), 3)
    busy = [(line["last_read"] - line["release"]) / ATTO * 1e6 for line in records]
    figures["line_load_pct"] = round(max(busy) / period_us * 100, 1)

    delays = [line["delay"] / (ATTO / FRL_HZ) for line in records]
    figures["delay_mean_frl_cycles"] = round(sum(delays) / len(delays), 2)
    figures["delay_range_frl_cycles"] = round(max(delays) - min(delays), 2)
    figures["delay_releases_in_parity"] = sum(line["position"] >= PAYLOAD_POSITIONS for line in records)
    figures["delay_releases_at_251"] = sum(line["position"] == PAYLOAD_POSITIONS for line in records)
    figures["lane_fifo_peak_chars"] = lane_peak
    figures["ingress_fifo_peak_words"] = ingress_peak

    # Skew, searched with the leading and the lagging link
    progress("searching the largest skew without overflow")
    low, high = 100, 260
    while high - low > 1:
        middle = (low + high) // 2
        failed, _ = overflows_at(middle)
        progress("  skew %d words: %s" % (middle, "overflow" if failed else "no overflow"))
        if failed:
            high = middle
        else:
            low = middle
    figures["skew_max_words"] = low
    for skew in (160, 180):
        failed, peak = overflows_at(skew)
        figures["skew_%d_overflows" % skew] = int(failed)
        figures["skew_%d_peak_words" % skew] = peak

    # Threshold, swept down until the egress underflows
    progress("sweeping THRESHOLD down from 31")
    figures["threshold_min"] = lowest_threshold(2)
    figures["threshold_min_slow_sync"] = lowest_threshold(3)
    return figures


def check_figures(figures):
    failures = 0
    for name, relation, claim, tolerance in CLAIMS:
        value = figures[name]
        if relation == "near":
            passed = abs(value - claim) <= tolerance
        elif relation == "at least":
            passed = value >= claim
        else:
            passed = value <= claim
        print("check %-24s %-7s %-8s %-6s %s" % (name, value, relation, claim,
                                                "ok" if passed else "FAIL"))
        failures += not passed
    print("%d of %d figures contradict the specification" % (failures, len(CLAIMS)))
    return failures


NOTES = (
    "synchronizers take the sampled pointer exactly, with no metastability, and simultaneous "
    "edges are taken in the order sdi, core, frl",
    "threshold_min_slow_sync adds a third stage to every synchronizer to bound a late resolution",
    "clock phases come from a fixed list, and periods are exact to an attosecond per cycle",
    "the packet reader is always ready, and staging, ring, commits and resets are not modeled",
    "a group waits for words written before its decision cycle, one cycle later than needed",
    "short lines are not modeled, and every link carries correct line numbers",
    "the delay range is taken over all measured line pairs, so it bounds every five-line window",
)


def command_rates(args):
    figures = measure_rates()
    print("clock_core_mhz %.6g" % (CORE_HZ / 1e6))
    print("clock_sdi_mhz %.6g" % (SDI_HZ / 1e6))
    print("clock_frl_mhz %.6g" % (FRL_HZ / 1e6))
    for name, value in figures.items():
        print("%s %s" % (name, value))
    for note in NOTES:
        print("note: " + note)
    if args.check:
        return 1 if check_figures(figures) else 0
    return 0


# Self test

class SelfTest:
    def __init__(self):
        self.failures = 0
        self.random = random.Random(7)

    def report(self, name, passed, detail=""):
        print("%-5s %s%s" % ("pass" if passed else "FAIL", name, (": " + detail) if detail else ""),
              flush=True)
        self.failures += not passed

    def generator_roots(self):
        coefficients = [1]
        for power in range(4):
            root = EXP[power]
            product = coefficients + [0]
            for index, coef in enumerate(coefficients):
                product[index + 1] ^= gf_mul(coef, root)
            coefficients = product
        self.report("generator is (x-a^0)(x-a^1)(x-a^2)(x-a^3)",
                    coefficients == [1] + list(GENERATOR), "expanded %s" % coefficients)
        values = []
        for power in range(6):
            value = 0
            for coef in [1] + list(GENERATOR):
                value = gf_mul(value, EXP[power]) ^ coef
            values.append(value)
        self.report("generator roots are alpha^0..alpha^3",
                    values[:4] == [0, 0, 0, 0] and all(values[4:]),
                    "g(alpha^j) for j=0..5 = %s" % values)
        self.report("alpha has order 255 under 0x11D", len(set(EXP[:255])) == 255)

    def encoder_matches_division(self):
        for trial in range(20):
            data = [self.random.randrange(256) for _ in range(PAYLOAD_POSITIONS)]
            encoder = RsEncoder()
            for symbol in data:
                encoder.data(symbol)
            parity = [encoder.parity() for _ in range(4)]
            remainder = data + [0, 0, 0, 0]
            for index in range(PAYLOAD_POSITIONS):
                factor = remainder[index]
                if factor:
                    for offset, coef in enumerate(GENERATOR):
                        remainder[index + 1 + offset] ^= gf_mul(coef, factor)
            if parity != remainder[-4:]:
                self.report("encoder equals long division by g(x)", False,
                            "trial %d: %s against %s" % (trial, parity, remainder[-4:]))
                return
        self.report("encoder equals long division by g(x)", True, "20 blocks")

    def scrambler_table(self):
        states = [self.random.randrange(1 << 16) for _ in range(200)]
        passed = all(scramble_advance(s) == scramble_advance_slow(s) for s in states)
        self.report("16-step scrambler table equals 16 single steps", passed, "200 states")

        # Step a bit list, S[15] first, as a second reading of the update
        mismatches = 0
        for state in states[:20]:
            bits = [(state >> (15 - i)) & 1 for i in range(16)]
            for _ in range(16):
                bits = bits[1:] + [bits[0] ^ bits[11] ^ bits[12] ^ bits[13]]
            if int("".join(map(str, bits)), 2) != scramble_advance(state):
                mismatches += 1
        self.report("scrambler agrees with a bit-list LFSR", mismatches == 0, "20 states")

    def random_block(self, encoder):
        sent = []
        chars = []
        for position in range(BLOCK):
            if position >= PAYLOAD_POSITIONS:
                sent.append(("parity", None))
                chars.append(encoder.encode(TYPE_VIDEO))
                continue
            kind = self.random.choice((TYPE_VIDEO, TYPE_PACKET, TYPE_CONTROL))
            if kind == TYPE_VIDEO:
                quad = self.random.getrandbits(60)
                sent.append(("video", quad))
                chars.append(encoder.encode(kind, video_payloads(quad)))
            elif kind == TYPE_PACKET:
                payloads = [self.random.getrandbits(16) for _ in range(4)]
                sent.append(("packet_char", payloads))
                chars.append(encoder.encode(kind, payloads))
            else:
                value = self.random.choice((GAP, LINE_START | self.random.getrandbits(12)))
                sent.append(("control", value))
                chars.append(encoder.encode(kind, control_payloads(value)))
        return sent, chars

    def round_trip(self):
        encoder = LaneEncoder()
        blocks = [self.random_block(encoder) for _ in range(6)]
        decoder = StreamDecoder()
        for _, chars in blocks:
            for char_time in chars:
                decoder.character(char_time)
        quads = [value for sent, _ in blocks for kind, value in sent if kind == "video"]
        decoded = [value for kind, value in decoder.events if kind == "video"]
        controls = [value for sent, _ in blocks for kind, value in sent if kind == "control"]
        decoded_controls = [GAP if kind == "gap" else LINE_START | value
                            for kind, value in decoder.events if kind in ("gap", "line_start")]
        passed = (decoder.blocks_checked == 6 and not decoder.blocks_failed and not decoder.errors
                  and quads == decoded and controls == decoded_controls)
        self.report("encode and decode round trip", passed,
                    "%d blocks, %d quads, %d control characters, %d failed syndromes"
                    % (decoder.blocks_checked, len(decoded), len(decoded_controls),
                       len(decoder.blocks_failed)))
        self.report("every character of a block carries a non-idle type",
                    all(char >> 16 for _, chars in blocks for ct in chars for char in ct))
        return blocks

    def seeds(self):
        encoder = LaneEncoder()
        payloads = [0x1234, 0x5678, 0x9ABC, 0xDEF0]
        first = encoder.encode(TYPE_PACKET, payloads)
        second = encoder.encode(TYPE_PACKET, payloads)
        expected_first = [(TYPE_PACKET << 16) | (p ^ s) for p, s in zip(payloads, SEEDS)]
        expected_second = [(TYPE_PACKET << 16) | (p ^ scramble_advance_slow(s))
                           for p, s in zip(payloads, SEEDS)]
        self.report("position 0 uses the lane seeds and position 1 their 16-step successors",
                    first == expected_first and second == expected_second
                    and scramble_step(0xFFFF) == 0xFFFE)

    def corruption(self, blocks):
        trials = 0
        missed = []
        for trial in range(60):
            _, chars = blocks[trial % len(blocks)]
            position = self.random.randrange(BLOCK)
            lane = self.random.randrange(4)
            bit = self.random.randrange(16)
            damaged = [list(ct) for ct in chars]
            damaged[position][lane] ^= 1 << bit
            decoder = StreamDecoder()
            for char_time in damaged:
                decoder.character(char_time)
            expected = (0, lane, "A" if bit < 8 else "B")
            trials += 1
            if decoder.blocks_failed != [expected]:
                missed.append((position, lane, bit, decoder.blocks_failed))
        self.report("single-bit corruption caught by the syndrome check", not missed,
                    "%d trials, missed %s" % (trials, missed[:3]))

        missed = 0
        for trial in range(40):
            _, chars = blocks[trial % len(blocks)]
            damaged = [list(ct) for ct in chars]
            for position in self.random.sample(range(BLOCK), 4):
                damaged[position][1] ^= self.random.randrange(1, 256) << 8
            decoder = StreamDecoder()
            for char_time in damaged:
                decoder.character(char_time)
            if (0, 1, "B") not in decoder.blocks_failed:
                missed += 1
        self.report("four damaged symbols in one codeword caught", missed == 0,
                    "40 trials, %d missed" % missed)

    def random_line(self):
        return [(self.random.randrange(1024), self.random.randrange(1024)) for _ in range(7680)]

    def interleave(self):
        even, odd = self.random_line(), self.random_line()
        links = sdi_words(even, odd, 0x5A3)
        rebuilt = deinterleave(links)
        self.report("interleave round trip", rebuilt == [even, odd],
                    "7680 columns on two lines through four links")
        numbers = {word >> 80 for stream in links for word in stream}
        self.report("line number travels in bits [91:80]", numbers == {0x5A3})
        mismatches = 0
        for k in range(960):
            quads = quads_from_read([links[link][k] & ((1 << 80) - 1) for link in range(4)])
            for q in range(4):
                if quads[q] != quad_from_lines(even, odd, 4 * k + q):
                    mismatches += 1
        self.report("quads of each read in column order with rounded chroma", mismatches == 0,
                    "3840 quads, %d mismatches" % mismatches)
        self.report("chroma mean rounds half up", mean(1, 2) == 2 and mean(1023, 1022) == 1023)

    def stream(self):
        lines = {}

        def line_pair(index):
            if index not in lines:
                source = random.Random(1000 + index)
                even = [(source.randrange(1024), source.randrange(1024)) for _ in range(7680)]
                odd = [(source.randrange(1024), source.randrange(1024)) for _ in range(7680)]
                lines[index] = (even, odd, sdi_words(even, odd, index % 2))
            return lines[index]

        def content(link, index, place):
            return line_pair(index)[2][link][place] & ((1 << 80) - 1)

        packets = [self.random.getrandbits(256) for _ in range(3)]
        model = RateModel(offsets=(0, 37, 5, 100), frame_lines=2, pkt_count=3,
                          content=content, packets=packets, phases=PHASES[0])
        model.run_lines(5)
        decoder = StreamDecoder()
        for words in model.port_words:
            decoder.lane_words(words)

        expected = []
        for record in model.releases:
            if "last_read" not in record:
                break
            index = record["index"]
            expected.append(("frame_start" if record["frame"] else "line_start", index % 2))
            expected.append(("line", index))
        found = []
        packets_found = []
        quads = []
        for kind, value in decoder.events:
            if kind in ("frame_start", "line_start"):
                if quads:
                    found.append(("quads", quads))
                    quads = []
                found.append((kind, value))
                if kind == "frame_start":
                    packets_found.append([])
            elif kind == "video":
                quads.append(value)
            elif kind == "packet":
                packets_found[-1].append(value)
        if quads:
            found.append(("quads", quads))

        wrong = []
        position = 0
        for item in expected:
            if position >= len(found):
                wrong.append("stream ends before %s" % (item,))
                break
            if item[0] == "line":
                even, odd, _ = line_pair(item[1])
                reference = [quad_from_lines(even, odd, pair) for pair in range(3840)]
                if found[position] != ("quads", reference):
                    wrong.append("line pair %d video differs" % item[1])
            elif found[position] != item:
                wrong.append("expected %s, found %s" % (item, found[position][0]))
            position += 1
        complete = [group for group in packets_found[:-1]]
        packet_error = any(group != packets for group in complete) or not complete
        passed = (not wrong and not packet_error and not decoder.errors
                  and not decoder.blocks_failed and decoder.blocks_checked > 0
                  and not model.underflows and not model.overflows())
        self.report("cycle model stream decodes to the source line pairs", passed,
                    "%d line pairs, %d blocks checked, %d frames of packets%s"
                    % (len(expected) // 2, decoder.blocks_checked, len(complete),
                       "; " + "; ".join(wrong + decoder.errors[:3]) if wrong or decoder.errors else ""))

    def stored_block(self):
        path = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                            "..", "tests", "cases", "rs_block.txt")
        try:
            with open(path) as handle:
                rows = [line.split() for line in handle if not line.startswith("#")]
        except OSError as error:
            self.report("stored block in tests/cases/rs_block.txt", False, str(error))
            return
        encoder = LaneEncoder()
        decoder = StreamDecoder()
        differences = 0
        for row in rows:
            payloads = [int(field, 16) for field in row[2:6]]
            chars = [int(field, 16) for field in row[6:10]]
            if int(row[0]) < PAYLOAD_POSITIONS:
                encoded = encoder.encode(TYPE_VIDEO, payloads)
            else:
                encoded = encoder.encode(TYPE_VIDEO)
            differences += encoded != chars
            decoder.character(chars)
        passed = (len(rows) == BLOCK and differences == 0 and decoder.blocks_checked == 1
                  and not decoder.blocks_failed)
        self.report("stored block in tests/cases/rs_block.txt", passed,
                    "%d rows, %d differ from the encoder" % (len(rows), differences))

    def run(self):
        self.generator_roots()
        self.encoder_matches_division()
        self.scrambler_table()
        self.seeds()
        blocks = self.round_trip()
        self.corruption(blocks)
        self.stored_block()
        self.interleave()
        self.stream()
        print("selftest: %d failure%s" % (self.failures, "" if self.failures == 1 else "s"))
        return 1 if self.failures else 0


# Vectors

def command_vectors(args):
    source = random.Random(251)
    encoder = LaneEncoder()
    print("# One RS block on the four lanes, video payloads from random.Random(251).")
    print("# Generated by: python3 model/frl_model.py vectors > tests/cases/rs_block.txt")
    print("# position type payload0..3 (before scrambling) char0..3 (18 bits, as sent)")
    for position in range(BLOCK):
        if position < PAYLOAD_POSITIONS:
            payloads = video_payloads(source.getrandbits(60))
            chars = encoder.encode(TYPE_VIDEO, payloads)
        else:
            state = list(encoder.state)
            chars = encoder.encode(TYPE_VIDEO)
            payloads = [(chars[lane] & 0xFFFF) ^ state[lane] for lane in range(4)]
        print("%3d %d %s %s" % (position, chars[0] >> 16,
                                " ".join("%04x" % p for p in payloads),
                                " ".join("%05x" % c for c in chars)))
    return 0


def main():
    parser = argparse.ArgumentParser(description="frl_bridge reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("selftest", help="check the functional model")
    rates = commands.add_parser("rates", help="print the pacing and buffer figures")
    rates.add_argument("--check", action="store_true",
                       help="exit non-zero when a figure contradicts the specification")
    commands.add_parser("vectors", help="print one encoded RS block")
    args = parser.parse_args()
    if args.command == "selftest":
        return SelfTest().run()
    if args.command == "rates":
        return command_rates(args)
    return command_vectors(args)


if __name__ == "__main__":
    sys.exit(main())
