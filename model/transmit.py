import random
from collections import defaultdict
from dataclasses import dataclass, field

import numpy as np

import rs
from codes import FRAME_KEYS, crc16
from frame import (
    CONTROL_HEADER, CODEWORD_SYMBOLS, DATA_HEADER, DSI_WORD_NS, FRAME_BITS, FRAME_BLOCKS,
    FRAME_SLOTS, FRAME_SYMBOLS, HEADER_BITS, LANES, BLOCK_BITS,
    BLOCK_PAYLOAD_BITS, MTP_SLOTS, SLOT_NS, WORD_BITS, bits_from_bytes, bits_from_symbols,
    chunk_header, mtp_header, packet_header, payload_bit_offset, slots_for, symbols_from_bits,
)

MAX_MTPS = 8192
MAX_SKEW_BITS = 540

TYPE_PPS = 0x50
TYPE_VENDOR = 0x60

# the link drains a line's packet in 4 ns a word; these margins cover the pipeline
# between the parser and the packet builder
LINE_GAP_NS = 20.0
BUFFER_GAP_NS = 100.0


class Schedule:
    def __init__(self, first=1, count=36, moves=()):
        self.first = np.full(MAX_MTPS, first, dtype=np.int64)
        self.count = np.full(MAX_MTPS, count, dtype=np.int64)
        for mtp, new_first, new_count in sorted(moves):
            self.first[mtp:] = new_first
            self.count[mtp:] = new_count
        self.before = np.concatenate(([0], np.cumsum(self.count)))

    def allocation(self, mtp):
        return int(self.first[mtp]), int(self.count[mtp])

    def global_slot(self, index):
        mtp = int(np.searchsorted(self.before, index, side="right")) - 1
        return MTP_SLOTS * mtp + int(self.first[mtp]) + index - int(self.before[mtp])

    def stream_index_at(self, slot):
        mtp, position = divmod(slot, MTP_SLOTS)
        first = int(self.first[mtp])
        offset = min(max(position - first, 0), int(self.count[mtp]))
        return int(self.before[mtp]) + offset


@dataclass
class Packet:
    kind: str
    first: int
    slots: int
    info: dict = field(default_factory=dict)


@dataclass
class Line:
    picture: int
    index: int
    slices: int
    chunk: int
    chunks: list
    first: int
    last: int
    valid: bool
    row_start: bool
    picture_start: bool
    words: int


def parameters_valid(slices, chunk, height):
    return (slices % 2 == 0 and 2 <= slices <= 16 and chunk > 0 and height > 0
            and slices // 2 * chunk <= 2048)


def link_words(slices, chunk):
    return (4 + slices // 2 * chunk + 2 + 7) // 8


class Transmitter:
    def __init__(self, seed, skews=(0, 0, 0, 0), schedule=None):
        if any(not 0 <= skew <= MAX_SKEW_BITS for skew in skews):
            raise ValueError("lane skew is 0 to 540 bits")
        self.random = random.Random(seed)
        self.skews = tuple(skews)
        self.schedule = schedule or Schedule()
        self.stream = bytearray()
        self.packets = []
        self.lines = []
        self.pictures = 0
        self.pending_valid = False
        self.active_valid = False
        self.symbol_errors = defaultdict(dict)
        self.header_errors = {}
        self.mtp_headers = {}
        self.slots_global = None
        self.frames = 0

    # stream building

    @property
    def slots(self):
        return len(self.stream) // 4

    def time_ns(self, index):
        return self.schedule.global_slot(index) * SLOT_NS

    def frame_of(self, index):
        return self.schedule.global_slot(index) // FRAME_SLOTS

    def _append(self, data, kind, **info):
        padded = bytes(data) + bytes(-len(data) % 4)
        packet = Packet(kind, self.slots, len(padded) // 4, info)
        self.stream += padded
        self.packets.append(packet)
        return packet

    def stuffing(self, count):
        if count > 0:
            self._append(bytes(4 * count), "stuffing")

    def stuffing_until_slot(self, index):
        self.stuffing(index - self.slots)

    def stuffing_until_frame(self, frame):
        self.stuffing_until_slot(self.schedule.stream_index_at(frame * FRAME_SLOTS))

    def stuffing_until_ns(self, time):
        index = self.slots
        while self.time_ns(index) < time:
            index += 1
        self.stuffing_until_slot(index)

    def pps(self, width, height, chunk, slices, corrupt_crc=False, rejected=False):
        body = bytes((width & 0xFF, width >> 8, height & 0xFF, height >> 8,
                      chunk & 0xFF, chunk >> 8, slices, 0))
        crc = crc16(body) ^ (0x0001 if corrupt_crc else 0)
        payload = body + bytes((crc & 0xFF, crc >> 8))
        self.pending_valid = parameters_valid(slices, chunk, height) and not (corrupt_crc or rejected)
        return self._append(packet_header(TYPE_PPS, 0, 10) + payload, "pps",
                            slices=slices, chunk=chunk, height=height, body=body)

    def vendor(self, vc_a=0, dt_a=0x0B, vc_b=0, dt_b=0x0B, irq=0, corrupt_crc=False):
        body = bytes(((vc_a << 6) | dt_a, (vc_b << 6) | dt_b, irq, 0))
        crc = crc16(body) ^ (0x0001 if corrupt_crc else 0)
        payload = body + bytes((crc & 0xFF, crc >> 8))
        return self._append(packet_header(TYPE_VENDOR, 0, 6) + payload, "vendor")

    def _pad_for_link(self, duration_ns):
        # a line must not start before the buffer that it reuses has been read out,
        # and must not end before the previous line has been read out
        valid = [line for line in self.lines if line.valid]
        required = 0.0
        if valid:
            previous = valid[-1]
            required = max(required, self.time_ns(previous.last) + DSI_WORD_NS * previous.words
                           + LINE_GAP_NS - duration_ns)
        if len(valid) > 1:
            earlier = valid[-2]
            required = max(required, self.time_ns(earlier.last) + DSI_WORD_NS * earlier.words
                           + BUFFER_GAP_NS)
        self.stuffing_until_ns(required)

    def start_picture(self):
        self.pictures += 1
        self.active_valid = self.pending_valid

    def pad_line(self, slices, chunk):
        line_slots = slices * (1 + slots_for(chunk))
        self._pad_for_link(line_slots * SLOT_NS * 64 / 36)

    def line(self, slices, chunk, height, index, chunks=None, length=None, row_start=None, pad=True):
        picture_start = index == 0
        if row_start is None:
            row_start = picture_start or (height > 0 and index % height == 0)
        if picture_start:
            self.start_picture()
        valid = self.active_valid
        words = link_words(slices, chunk) if valid else 0
        if pad:
            self.pad_line(slices, chunk)
        if chunks is None:
            chunks = [self.random.randbytes(chunk) for _ in range(slices)]
        first = self.slots
        for slice_index, data in enumerate(chunks):
            start = slice_index == 0
            header = chunk_header(index, slice_index, chunk if length is None else length,
                                  picture_start and start, row_start and start, start)
            self._append(header + data, "chunk", picture=self.pictures - 1, line=index, slice=slice_index)
        line = Line(self.pictures - 1, index, slices, chunk, chunks, first, self.slots - 1, valid,
                    row_start, picture_start, words)
        self.lines.append(line)
        return line

    def stray_header(self, number, slice_index, length, picture_start=False, row_start=False,
                     line_start=False, payload=b""):
        header = chunk_header(number, slice_index, length, picture_start, row_start, line_start)
        return self._append(header + payload, "stray")

    def picture(self, slices, chunk, height, lines, width=None, vc_a=0, dt_a=0x2B, vc_b=0,
                dt_b=0x2B, irq=0, send_pps=True, send_vendor=True, gap=0):
        if send_pps:
            self.pps(width if width is not None else 64 * slices, height, chunk, slices)
        if send_vendor:
            self.vendor(vc_a, dt_a, vc_b, dt_b, irq)
        result = []
        for index in range(lines):
            result.append(self.line(slices, chunk, height, index))
            self.stuffing(gap)
        return result

    # placement on the lanes

    def finish(self, tail_frames=6):
        last = self.frame_of(self.slots - 1) if self.slots else 0
        self.frames = last + 1 + tail_frames
        total = (self.frames + 1) * FRAME_SLOTS
        self.stuffing_until_slot(self.schedule.stream_index_at(total))
        slots = np.zeros((total, 4), dtype=np.uint8)
        stream = np.frombuffer(bytes(self.stream), dtype=np.uint8).reshape(-1, 4)
        index = 0
        for mtp in range((total + MTP_SLOTS - 1) // MTP_SLOTS):
            base = mtp * MTP_SLOTS
            first, count = self.schedule.allocation(mtp)
            if base < total:
                header = self.mtp_headers.get(mtp, mtp_header(first, count))
                slots[base] = np.frombuffer(header, dtype=np.uint8)
            for position in range(first, first + count):
                if base + position < total and index < len(stream):
                    slots[base + position] = stream[index]
                index += 1
        self.slots_global = slots

    def lane_cycle(self, slot, lane):
        frame, position = divmod(slot, FRAME_SLOTS)
        bit = frame * FRAME_BITS + payload_bit_offset(8 * position + 7) + self.skews[lane]
        return bit // WORD_BITS

    def slot_cycle(self, slot):
        return max(self.lane_cycle(slot, lane) for lane in range(LANES))

    def frame_stream_range(self, frame):
        return (self.schedule.stream_index_at(frame * FRAME_SLOTS),
                self.schedule.stream_index_at((frame + 1) * FRAME_SLOTS))

    def idle_slot(self, slot):
        first, count = self.schedule.allocation(slot // MTP_SLOTS)
        position = slot % MTP_SLOTS
        return position != 0 and not first <= position < first + count

    def symbol_slots(self, frame, symbol):
        return sorted({frame * FRAME_SLOTS + (10 * symbol + k) // 8 for k in (0, 9)})

    # error injection

    def add_symbol_error(self, frame, lane, symbol, value):
        errors = self.symbol_errors[(frame, lane)]
        errors[symbol] = errors.get(symbol, 0) ^ value
        if errors[symbol] == 0:
            del errors[symbol]

    def codeword_errors(self, frame, lane, codeword):
        errors = self.symbol_errors.get((frame, lane), {})
        return [(symbol // 2, value) for symbol, value in errors.items()
                if symbol % 2 == codeword and symbol < CODEWORD_SYMBOLS]

    def codeword_status(self, frame, lane, codeword):
        return rs.solve(rs.error_syndromes(self.codeword_errors(frame, lane, codeword)))

    def byte_error(self, slot, lane, delta):
        frame, position = divmod(slot, FRAME_SLOTS)
        touched = set()
        for bit in range(8):
            if (delta >> bit) & 1:
                data_bit = 8 * position + bit
                symbol = data_bit // 10
                self.add_symbol_error(frame, lane, symbol, 1 << (data_bit % 10))
                touched.add(symbol % 2)
        return frame, sorted(touched)

    def make_uncorrectable(self, frame, lane, codeword, minimum=3):
        # extra errors go into the parity symbols, so they change no data
        parity = [rs.DATA_LENGTH + k for k in range(rs.PARITY_LENGTH)]
        for _ in range(1000):
            used = {p for p, _ in self.codeword_errors(frame, lane, codeword)}
            if len(used) >= minimum and self.codeword_status(frame, lane, codeword)[0] == rs.UNCORRECTABLE:
                return
            free = [p for p in parity if p not in used]
            position = self.random.choice(free if free and len(used) < minimum else parity)
            self.add_symbol_error(frame, lane, 2 * position + codeword, self.random.randrange(1, 1024))
        raise RuntimeError("no uncorrectable pattern found")

    def make_miscorrection(self, frame, lane, codeword, position, value):
        # the two further errors and the decoder's false corrections must all fall on parity
        # or on idle slots, so that only the target symbol changes delivered data
        if self.codeword_errors(frame, lane, codeword):
            raise ValueError("the codeword already carries errors")
        harmless = [p for p in range(rs.CODE_LENGTH)
                    if p >= rs.DATA_LENGTH
                    or all(self.idle_slot(s) for s in self.symbol_slots(frame, 2 * p + codeword))]
        harmless = [p for p in harmless if p != position]
        for _ in range(100000):
            extra = self.random.sample(harmless, 2)
            errors = [(position, value)] + [(p, self.random.randrange(1, 1024)) for p in extra]
            status, corrections = rs.solve(rs.error_syndromes(errors))
            if status != rs.CORRECTED:
                continue
            if all(p in harmless for p, _ in corrections):
                for p, v in errors:
                    self.add_symbol_error(frame, lane, 2 * p + codeword, v)
                return errors, corrections
        raise RuntimeError("no miscorrecting pattern found")

    def mtp_check_error(self, mtp, first=None, count=None):
        # A transmitter fault with no symbol error: the sync is right and the check is not. The
        # receiver keeps the allocation of the MTP before, so the schedule must not move here.
        if self.slots_global is not None:
            raise RuntimeError("MTP headers are placed by finish")
        scheduled = self.schedule.allocation(mtp)
        if scheduled != self.schedule.allocation(mtp - 1):
            raise ValueError(f"the allocation moves at MTP {mtp}")
        first = scheduled[0] if first is None else first
        count = scheduled[1] if count is None else count
        header = bytearray(mtp_header(first, count))
        header[3] ^= 0xFF
        self.mtp_headers[mtp] = bytes(header)

    def slice_index_error(self, packet, index):
        # A transmitter fault with no symbol error: a chunk header inside a line carries another
        # slice index, with its line number, length and check right.
        if self.slots_global is not None:
            raise RuntimeError("the stream is placed by finish")
        if packet.kind != "chunk" or packet.info["slice"] in (0, index) or not 0 <= index < 16:
            raise ValueError("the header must lie inside a line and carry another slice index")
        start = 4 * packet.first
        b0, b1, b2, b3 = self.stream[start:start + 4]
        self.stream[start:start + 4] = packet_header(b0, (b1 & 0xF0) | index, b2 | (b3 & 0xF) << 8)

    def corrupt_header(self, frame, lane, block, header=0b0000):
        if header in (DATA_HEADER, CONTROL_HEADER):
            raise ValueError("a corrupted header must be invalid")
        self.header_errors[(frame, lane, block)] = header

    # lane words

    def frame_bits(self, frame, lane):
        data = self.slots_global[frame * FRAME_SLOTS:(frame + 1) * FRAME_SLOTS, lane]
        bits = bits_from_bytes(data.tobytes()) ^ FRAME_KEYS[lane]
        symbols = symbols_from_bits(bits)
        words = [rs.encode(symbols[codeword::2]) for codeword in (0, 1)]
        frame_symbols = [0] * FRAME_SYMBOLS
        frame_symbols[0:CODEWORD_SYMBOLS:2] = words[0]
        frame_symbols[1:CODEWORD_SYMBOLS:2] = words[1]
        for symbol, value in self.symbol_errors.get((frame, lane), {}).items():
            frame_symbols[symbol] ^= value
        payload = bits_from_symbols(frame_symbols)
        out = np.empty(FRAME_BITS, dtype=np.uint8)
        for block in range(FRAME_BLOCKS):
            header = CONTROL_HEADER if block == 0 else DATA_HEADER
            header = self.header_errors.get((frame, lane, block), header)
            base = block * BLOCK_BITS
            out[base:base + HEADER_BITS] = [(header >> k) & 1 for k in range(HEADER_BITS)]
            out[base + HEADER_BITS:base + BLOCK_BITS] = payload[block * BLOCK_PAYLOAD_BITS:
                                                               (block + 1) * BLOCK_PAYLOAD_BITS]
        return out

    def lane_words(self):
        cycles = (self.frames * FRAME_BITS + max(self.skews)) // WORD_BITS
        words = np.zeros(cycles, dtype=np.int64)
        for lane in range(LANES):
            lead = np.array([self.random.getrandbits(1) for _ in range(self.skews[lane])], dtype=np.uint8)
            parts = [lead] + [self.frame_bits(frame, lane) for frame in range(self.frames + 1)]
            bits = np.concatenate(parts)[:cycles * WORD_BITS].astype(np.int64).reshape(cycles, WORD_BITS)
            words |= (bits @ (1 << np.arange(WORD_BITS))) << (WORD_BITS * lane)
        return words.tolist()
