from dataclasses import dataclass, field

import numpy as np

import rs
from codes import FRAME_KEYS, crc16, dsi_ecc
from frame import (
    BLOCK_BITS, CONTROL_HEADER, CODEWORD_SYMBOLS, DATA_HEADER, DATA_SYMBOLS, FRAME_BITS,
    FRAME_BLOCKS, FRAME_SLOTS, HEADER_BITS, LANES, MAX_STREAM_SLOTS, MTP_SLOTS, MTP_SYNC,
    WORD_BITS, bits_from_symbols, bytes_from_bits, nibble_check, payload_bit_offset,
    slots_for, symbols_from_bits,
)

LOCK_HEADERS = 8
CLEAR_HEADERS = 16
LOSS_ERRORS = 4
DESKEW_WINDOW_WORDS = 64
MAX_LINK_BYTES = 2048
RESET_VENDOR = (0, 0x0B, 0, 0x0B, 0)
LOCK_LOSS_ENABLE = 5


@dataclass
class LaneFrame:
    start_bit: int
    start: int
    end: int
    payload: np.ndarray


@dataclass
class LaneTrace:
    frames: list = field(default_factory=list)
    events: list = field(default_factory=list)
    locked: list = field(default_factory=list)


@dataclass
class Params:
    width: int
    height: int
    chunk: int
    slices: int


@dataclass
class LinkPacket:
    link: int
    picture: int
    line: int
    number: int
    row_start: bool
    picture_start: bool
    payload: bytes
    marks: list
    words: list
    vc: int
    dt: int
    first_cycle: int = 0
    last_cycle: int = 0


@dataclass
class Result:
    packets: list
    corrected: int = 0
    uncorrectable: int = 0
    config_errors: int = 0
    resyncs: int = 0
    lost: list = field(default_factory=lambda: [0, 0])
    pictures: int = 0
    frames: int = 0
    enables: list = field(default_factory=list)
    lock_losses: list = field(default_factory=list)


# lane lock and gearbox

def lane_bits(words, lane):
    values = (np.asarray(words, dtype=np.int64) >> (WORD_BITS * lane)) & 0xFFF
    return ((values[:, None] >> np.arange(WORD_BITS)) & 1).astype(np.uint8).reshape(-1)


def lane_front_end(bits):
    trace = LaneTrace()
    position = 0
    hunting = True
    valid_run = 0
    errors = 0
    clean_run = 0
    lock_time = None
    frame = None
    frame_start = 0
    while position + BLOCK_BITS <= len(bits):
        header = int(bits[position]) | int(bits[position + 1]) << 1 | int(bits[position + 2]) << 2 \
            | int(bits[position + 3]) << 3
        valid = header in (DATA_HEADER, CONTROL_HEADER)
        time = (position + WORD_BITS - 1) // WORD_BITS

        if hunting:
            if valid:
                valid_run += 1
                if valid_run == LOCK_HEADERS:
                    hunting = False
                    errors = 0
                    clean_run = 0
                    lock_time = time
                position += BLOCK_BITS
            else:
                valid_run = 0
                position += BLOCK_BITS + 1
            continue

        if valid:
            clean_run += 1
            if clean_run >= CLEAR_HEADERS:
                errors = 0
        else:
            clean_run = 0
            errors += 1
            if errors == LOSS_ERRORS:
                # the candidate is kept, so the next header tested is one block later
                hunting = True
                valid_run = 0
                trace.locked.append((lock_time, time))
                trace.events.append((time, "lock loss"))
                frame = None
                position += BLOCK_BITS
                continue

        if frame is None:
            if header == CONTROL_HEADER:
                frame = [position]
                frame_start = time
        elif header == CONTROL_HEADER and len(frame) % FRAME_BLOCKS != 0:
            trace.events.append((time, "control block out of place"))
            frame = [position]
            frame_start = time
        elif header == DATA_HEADER and not frame:
            # a data block where the control block is due: a frame error, and framing waits for
            # the next control block
            trace.events.append((time, "data block where a control block is due"))
            frame = None
        else:
            if not frame:
                frame_start = time
            frame.append(position)
        if frame is not None and len(frame) == FRAME_BLOCKS:
            payload = np.concatenate([bits[p + HEADER_BITS:p + BLOCK_BITS] for p in frame])
            end = (position + BLOCK_BITS - 1) // WORD_BITS
            trace.frames.append(LaneFrame(frame[0], frame_start, end, payload))
            frame = []
        position += BLOCK_BITS

    if not hunting:
        trace.locked.append((lock_time, None))
    return trace


# deskew

def _locked_at(trace, time):
    return any(start <= time and (end is None or time < end) for start, end in trace.locked)


def _all_locked_from(traces, cursor):
    candidates = sorted({cursor} | {start for trace in traces for start, _ in trace.locked if start >= cursor})
    for time in candidates:
        if all(_locked_at(trace, time) for trace in traces):
            return time
    return None


def _first_group(traces, time):
    while True:
        group = []
        for trace in traces:
            frame = next((k for k, f in enumerate(trace.frames) if f.start >= time), None)
            if frame is None:
                return None
            group.append(frame)
        starts = [traces[n].frames[k].start for n, k in enumerate(group)]
        if max(starts) - min(starts) <= DESKEW_WINDOW_WORDS:
            return group
        time = min(starts) + 1


def deskew(traces):
    # return aligned frame groups, each a list of four LaneFrames, and None for a resynchronization
    events = sorted(event for trace in traces for event in trace.events)
    items = []
    cursor = 0
    index = None
    last_end = -1
    while True:
        if index is None:
            time = _all_locked_from(traces, cursor)
            if time is None:
                break
            index = _first_group(traces, time)
            if index is None:
                break
            last_end = time
            contiguous = True
        elif any(index[n] >= len(trace.frames) for n, trace in enumerate(traces)):
            break
        else:
            contiguous = all(trace.frames[index[n]].start_bit == trace.frames[index[n] - 1].start_bit + FRAME_BITS
                             for n, trace in enumerate(traces))

        group = [trace.frames[index[n]] for n, trace in enumerate(traces)]
        group_end = max(frame.end for frame in group)
        starts = [frame.start for frame in group]
        pending = [t for t, _ in events if last_end < t <= group_end]
        if pending or not contiguous or max(starts) - min(starts) > DESKEW_WINDOW_WORDS:
            if items and items[-1] is not None:
                items.append(None)
            cursor = pending[0] if pending else max(starts)
            index = None
            continue
        items.append(group)
        last_end = group_end
        index = [k + 1 for k in index]
    return items


# decoder, descrambler and lane merge

def decode_group(group, lanes_out, counts):
    data = np.zeros((FRAME_SLOTS, LANES), dtype=np.uint8)
    tags = np.zeros(FRAME_SLOTS, dtype=bool)
    for lane, frame in enumerate(group):
        symbols = symbols_from_bits(frame.payload)
        symbol_tags = np.zeros(DATA_SYMBOLS, dtype=bool)
        for codeword in (0, 1):
            word = symbols[codeword:CODEWORD_SYMBOLS:2]
            corrected, status, _ = rs.decode(word)
            if status == rs.CORRECTED:
                counts["corrected"] += 1
            elif status == rs.UNCORRECTABLE:
                counts["uncorrectable"] += 1
                symbol_tags[codeword::2] = True
            symbols[codeword:CODEWORD_SYMBOLS:2] = corrected
        bits = bits_from_symbols(symbols[:DATA_SYMBOLS]) ^ FRAME_KEYS[lane]
        data[:, lane] = np.frombuffer(bytes_from_bits(bits), dtype=np.uint8)
        first_symbol = (8 * np.arange(FRAME_SLOTS)) // 10
        last_symbol = (8 * np.arange(FRAME_SLOTS) + 7) // 10
        tags |= symbol_tags[first_symbol] | symbol_tags[last_symbol]
    lanes_out.append((data, tags))


def slot_cycle(group, slot):
    offset = payload_bit_offset(8 * slot + 7)
    return max((frame.start_bit + offset) // WORD_BITS for frame in group)


# mtp framing

def _legal_allocation(first, count):
    return count <= MAX_STREAM_SLOTS and first >= 1 and first + count <= MTP_SLOTS


def _usable_mtp_header(slot, tag):
    sync, first, count, check = slot
    return not tag and sync == MTP_SYNC and check == sync ^ first ^ count and _legal_allocation(first, count)


class MtpFramer:
    def __init__(self):
        self.reset()

    def reset(self):
        self.locked = False
        self.candidate = None
        self.phase = 0
        self.first = 0
        self.count = 0
        self.misses = 0

    def slot(self, index, slot, tag):
        # return 'stream', 'loss' or None for the slot at position index of the segment
        if not self.locked:
            if self.candidate is None:
                if _usable_mtp_header(slot, tag):
                    self.candidate = index
            elif index == self.candidate + MTP_SLOTS:
                if _usable_mtp_header(slot, tag):
                    self.locked = True
                    self.phase = index % MTP_SLOTS
                    self.first, self.count = slot[1], slot[2]
                    self.misses = 0
                else:
                    self.candidate = None
            return None

        position = (index - self.phase) % MTP_SLOTS
        if position == 0:
            if tag:
                return None
            sync, first, count, check = slot
            if sync != MTP_SYNC or check != sync ^ first ^ count:
                self.misses += 1
                if self.misses == 2:
                    self.reset()
                    return "loss"
                return None
            self.misses = 0
            if _legal_allocation(first, count):
                self.first, self.count = first, count
            return None
        if self.first <= position < self.first + self.count:
            return "stream"
        return None


# stream parser, steering and packet builder

def _packet_fields(slot):
    b0, b1, b2, b3 = slot
    return b0, b1, b2 | (b3 & 0xF) << 8, nibble_check(b0, b1, b2, b3) == b3 >> 4


class Parser:
    def __init__(self, result):
        self.result = result
        self.mode = "skip"
        self.remaining = 0
        self.active = None
        self.pending = None
        self.vendor_active = RESET_VENDOR
        self.vendor_pending = RESET_VENDOR
        self.discard = [False, False]
        self.marks = [False] * 16
        self.expected_number = 0
        self.row_position = None
        self.line_index = 0
        self.picture = -1
        self.config = None
        self.line = None

    # framing loss

    def resync(self):
        if self.mode in ("line", "line header"):
            reached = (True, self.line["slice"] >= self.active.slices // 2)
            for link in (0, 1):
                if reached[link]:
                    self.result.lost[link] += 1
        self.line = None
        self.config = None
        self.mode = "skip"
        self.discard = [True, True]
        self.row_position = None

    # slot entry

    def slot(self, slot, tag, cycle):
        if self.mode == "skip":
            if self._clean(slot, tag):
                self.mode = "idle"
                self._header(slot, tag, cycle, lost=True)
        elif self.mode == "idle":
            self._header(slot, tag, cycle, lost=False)
        elif self.mode == "drop":
            self.remaining -= 1
            if self.remaining == 0:
                self.mode = "idle"
        elif self.mode == "config":
            self._config_slot(slot, tag)
        elif self.mode == "line":
            self._payload_slot(slot, tag, cycle)
        elif self.mode == "line header":
            self._inner_header(slot, tag)

    def _clean(self, slot, tag):
        b0, b1, length, check_ok = _packet_fields(slot)
        if tag or not check_ok:
            return False
        if not any(slot):
            return True
        kind = b0 >> 4
        if (kind, length) in ((5, 10), (6, 6)):
            return True
        if kind != 1 or b1 & 0x3F != 0x20:
            return False
        params = self.pending if self._picture_start(b0, b1) else self.active
        if params is None:
            return True
        return length == params.chunk and self._flags_ok(b0, b1)

    @staticmethod
    def _flags_ok(b0, b1):
        if b1 & 0x80:
            return b1 & 0x40 and b0 & 0xF == 0
        return True

    @staticmethod
    def _picture_start(b0, b1):
        # Only a line start of slice 0 of line 0 with both flags takes the pending parameters. Any
        # other header with the picture start flag is judged by the active ones.
        return b1 & 0x3F == 0x20 and b1 & 0xC0 == 0xC0 and b0 & 0xF == 0

    def _header(self, slot, tag, cycle, lost):
        b0, b1, length, check_ok = _packet_fields(slot)
        if tag or not check_ok:
            self.mode = "skip"
            return
        if not any(slot):
            return
        kind = b0 >> 4
        if (kind, length) in ((5, 10), (6, 6)):
            self.mode = "config"
            self.config = (kind, length, bytearray(), False)
            self.remaining = slots_for(length)
            return
        if kind != 1:
            self.mode = "skip"
            return
        self._chunk_start(b0, b1, length, cycle, lost)

    def _chunk_start(self, b0, b1, length, cycle, lost):
        picture_start = self._picture_start(b0, b1)
        row_start = bool(b1 & 0x40)
        number = b0 & 0xF
        params = self.pending if picture_start else self.active

        if params is None:
            if picture_start:
                self.active = None
                self.vendor_active = self.vendor_pending
                self.result.enables.append((cycle, self.vendor_active[4]))
                self.picture += 1
                self.result.config_errors += 1
            if length:
                self.mode = "drop"
                self.remaining = slots_for(length)
            return

        if b1 & 0x3F != 0x20 or length != params.chunk or not self._flags_ok(b0, b1):
            self.mode = "skip"
            return

        if picture_start:
            self.active = params
            self.vendor_active = self.vendor_pending
            self.result.enables.append((cycle, self.vendor_active[4]))
            self.picture += 1
            self.result.pictures += 1
            self.line_index = 0
            self.row_position = 0
            self.discard = [False, False]
            self.marks = [False] * 16
        else:
            expected_row = None if self.row_position is None else self.row_position == 0
            consistent = (not lost and number == self.expected_number
                          and (expected_row is None or row_start == expected_row))
            if not consistent:
                self.line_index += (number - self.line_index) % 16
                if row_start:
                    self.row_position = 0
                else:
                    self.row_position = None
                    self.discard = [True, True]
            if row_start:
                self.row_position = 0
                self.discard = [False, False]
                self.marks = [False] * 16

        self.line = {
            "number": number,
            "index": self.line_index,
            "row_start": row_start or picture_start,
            "picture_start": picture_start,
            "slice": 0,
            "chunks": [bytearray()],
            "first_cycle": cycle,
            "last_cycle": cycle,
        }
        self.mode = "line"
        self.remaining = slots_for(self.active.chunk)

    def _payload_slot(self, slot, tag, cycle):
        line = self.line
        chunk = line["chunks"][-1]
        take = min(4, self.active.chunk - len(chunk))
        chunk += bytes(slot[:take])
        if tag:
            self.marks[line["slice"]] = True
        line["last_cycle"] = cycle
        self.remaining -= 1
        if self.remaining:
            return
        if line["slice"] == self.active.slices - 1:
            self._line_done()
        else:
            self.mode = "line header"

    def _inner_header(self, slot, tag):
        line = self.line
        line["slice"] += 1
        line["chunks"].append(bytearray())
        expected = bytes((0x10 | line["number"], line["slice"], self.active.chunk & 0xFF,
                          (self.active.chunk >> 8) & 0xF))
        expected = expected[:3] + bytes((expected[3] | nibble_check(*expected) << 4,))
        if tag or bytes(slot) != expected:
            self.marks[line["slice"]] = True
        self.mode = "line"
        self.remaining = slots_for(self.active.chunk)

    def _line_done(self):
        line = self.line
        params = self.active
        half = params.slices // 2
        for link, slices in ((0, range(half)), (1, range(half, params.slices))):
            if self.discard[link]:
                self.result.lost[link] += 1
                continue
            payload = b"".join(bytes(line["chunks"][s]) for s in slices)
            marks = [self.marks[s] for s in slices]
            vc = self.vendor_active[2 * link] & 0x3
            dt = self.vendor_active[2 * link + 1] & 0x3F
            packet = LinkPacket(link, self.picture, line["index"], line["number"], line["row_start"],
                                line["picture_start"], payload, marks,
                                link_words(vc, dt, payload, marks, params.chunk), vc, dt,
                                line["first_cycle"], line["last_cycle"])
            self.result.packets.append(packet)
        self.expected_number = (line["number"] + 1) & 0xF
        self.line_index += 1
        if self.row_position is not None:
            self.row_position = (self.row_position + 1) % params.height
        self.line = None
        self.mode = "idle"

    def _config_slot(self, slot, tag):
        kind, length, data, tagged = self.config
        data += bytes(slot)
        self.config = (kind, length, data, tagged or tag)
        self.remaining -= 1
        if self.remaining:
            return
        self.mode = "idle"
        payload = bytes(data[:length])
        tagged = tagged or tag
        body = payload[:length - 2]
        crc_ok = crc16(body) == payload[length - 2] | payload[length - 1] << 8
        if kind == 5:
            params = Params(payload[0] | payload[1] << 8, payload[2] | payload[3] << 8,
                            payload[4] | payload[5] << 8, payload[6])
            if not tagged and crc_ok and parameters_accepted(params):
                self.pending = params
            else:
                self.pending = None
                self.result.config_errors += 1
        else:
            if not tagged and crc_ok:
                self.vendor_pending = (payload[0] >> 6, payload[0] & 0x3F, payload[1] >> 6,
                                       payload[1] & 0x3F, payload[2])
            else:
                self.result.config_errors += 1
        self.config = None


def parameters_accepted(params):
    return (params.slices % 2 == 0 and 2 <= params.slices <= 16 and params.chunk > 0
            and params.height > 0 and params.slices // 2 * params.chunk <= MAX_LINK_BYTES)


def dsi_packet(vc, dt, payload):
    count = len(payload)
    header = (vc << 6 | dt) | (count & 0xFF) << 8 | (count >> 8) << 16
    crc = crc16(payload)
    return bytes((vc << 6 | dt, count & 0xFF, count >> 8, dsi_ecc(header))) + payload \
        + bytes((crc & 0xFF, crc >> 8))


def link_words(vc, dt, payload, marks, chunk):
    packet = dsi_packet(vc, dt, payload)
    words = []
    for start in range(0, len(packet), 8):
        piece = packet[start:start + 8]
        data = int.from_bytes(piece, "little")
        keep = (1 << len(piece)) - 1
        last = start + 8 >= len(packet)
        first_payload = max(start - 4, 0)
        last_payload = min(start + len(piece) - 4, len(payload)) - 1
        mark = False
        if last_payload >= first_payload:
            for index in range(first_payload // chunk, last_payload // chunk + 1):
                mark = mark or marks[index]
        words.append((data, keep, last, mark))
    return words


# whole receive path

def receive(words):
    traces = [lane_front_end(lane_bits(words, lane)) for lane in range(LANES)]
    items = deskew(traces)
    result = Result([])
    result.lock_losses = sorted((time, lane) for lane, trace in enumerate(traces)
                                for time, kind in trace.events if kind == "lock loss")
    counts = {"corrected": 0, "uncorrectable": 0}
    parser = Parser(result)
    framer = MtpFramer()
    index = 0
    started = False
    for item in items:
        if item is None:
            if started:
                result.resyncs += 1
                parser.resync()
            framer.reset()
            index = 0
            continue
        started = True
        result.frames += 1
        decoded = []
        decode_group(item, decoded, counts)
        data, tags = decoded[0]
        for k in range(FRAME_SLOTS):
            slot = tuple(int(b) for b in data[k])
            outcome = framer.slot(index, slot, bool(tags[k]))
            index += 1
            if outcome == "stream":
                parser.slot(slot, bool(tags[k]), slot_cycle(item, k))
            elif outcome == "loss":
                result.resyncs += 1
                parser.resync()
    result.corrected = counts["corrected"]
    result.uncorrectable = counts["uncorrectable"]
    return result


# lock-loss interrupt (from release 1.1)

def enables_at(result, time):
    # the interrupt enables of the last picture start before time, zero before the first
    enables = 0
    for cycle, value in result.enables:
        if cycle >= time:
            break
        enables = value
    return enables


def lock_loss_interrupts(result):
    # Losses of one lane word share a status cycle and give one interrupt. Each entry is
    # (time, lanes, raised), with the lanes as a mask.
    groups = []
    for time, lane in result.lock_losses:
        if groups and groups[-1][0] == time:
            groups[-1][1] |= 1 << lane
        else:
            groups.append([time, 1 << lane])
    return [(time, lanes, bool(enables_at(result, time) >> LOCK_LOSS_ENABLE & 1)) for time, lanes in groups]
