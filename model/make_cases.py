#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import rs
from codes import crc16
from frame import (
    CLK_LN_NS, DSI_WORD_NS, FRAME_SLOTS, FRAME_WORDS, LANES, MTP_SLOTS, chunk_header, nibble_check, packet_header,
    slots_for,
)
from receive import lock_loss_interrupts, receive
from transmit import BUFFER_GAP_NS, TYPE_VENDOR, Schedule, Transmitter

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"
LEAD_IN_FRAMES = 7
CASE_BYTES_LIMIT = 1 << 20

# The bench's rst_n of a case lasts 8 lane cycles, and the block hunts for lock again a few
# cycles after the release. The model restarts the lanes 32 cycles after the assertion.
RESTART_CYCLES = 32

# A lock loss keeps this many lane cycles from a picture start and from a reset, because the
# enables reach the status unit a frame and a decoding later than the picture start slot.
INTERRUPT_MARGIN = 1600

# interrupt records of irq.hex
RECORD_ENABLES = 1
RECORD_LOCK_LOSS = 2
RECORD_RESET = 3


# placement helpers

def line_start_slots(tx):
    return {p.first for p in tx.packets if p.kind == "chunk" and p.info["slice"] == 0}


def inner_frame(tx, line, avoid=()):
    # first frame whose stream slots all lie in the line after its first header
    starts = line_start_slots(tx)
    frame = tx.frame_of(line.first)
    while True:
        first, last = tx.frame_stream_range(frame)
        if first > line.last:
            raise RuntimeError(f"no frame inside line {line.index}")
        if first > line.first and last <= line.last + 1 and frame not in avoid \
                and not any(first <= s < last for s in starts):
            return frame
        frame += 1


def chunk_packet(tx, line, slice_index):
    return next(p for p in tx.packets if p.kind == "chunk"
                and p.info == {"picture": line.picture, "line": line.index, "slice": slice_index})


def frame_with_slot(tx, index, forbidden):
    frame = tx.frame_of(index)
    first, last = tx.frame_stream_range(frame)
    if any(first <= s < last for s in forbidden):
        raise RuntimeError(f"frame {frame} holds a line start besides slot {index}")
    return frame


def tag_codeword(tx, frame, lane, codeword=0):
    tx.make_uncorrectable(frame, lane, codeword)


def tag_slot(tx, slot, lane):
    frame, position = divmod(slot, FRAME_SLOTS)
    codeword = ((8 * position) // 10) % 2
    tx.make_uncorrectable(frame, lane, codeword)


def corrupt_bytes(tx, slot, old, new, codeword=None):
    for lane in range(LANES):
        delta = old[lane] ^ new[lane]
        if delta:
            frame, codewords = tx.byte_error(slot, lane, delta)
            if codeword is not None and codewords != [codeword]:
                raise RuntimeError(f"slot {slot} lane {lane} touches codewords {codewords}")
            for touched in codewords:
                tx.make_uncorrectable(frame, lane, touched)


def align_on_codeword_b(tx):
    # lane byte 5k+4 of a frame lies in one odd symbol, and the next three bytes carry their
    # low 8, 2 and 4 bits in even symbols
    while True:
        slot = tx.schedule.global_slot(tx.slots)
        if slot % FRAME_SLOTS % 5 == 4 and slot % FRAME_SLOTS + 3 < FRAME_SLOTS \
                and all(tx.schedule.global_slot(tx.slots + k) == slot + k for k in range(4)):
            return
        tx.stuffing(1)


def tagged_parameter_set(body):
    # chunk size changed in bit 8, width chosen so that the CRC changes in its high nibbles only
    chunk = (body[4] | body[5] << 8) ^ 0x100
    for width_delta in range(1, 1 << 16):
        width = (body[0] | body[1] << 8) ^ width_delta
        changed = bytes((width & 0xFF, width >> 8)) + body[2:4] + bytes((chunk & 0xFF, chunk >> 8)) + body[6:]
        if (crc16(body) ^ crc16(changed)) & 0x0F0F == 0:
            return changed
    raise RuntimeError("no parameter set found")


def correctable(tx, frame, lane, codeword, count):
    positions = tx.random.sample(range(rs.DATA_LENGTH), count)
    for position in positions:
        tx.add_symbol_error(frame, lane, 2 * position + codeword, tx.random.randrange(1, 1024))
    if tx.codeword_status(frame, lane, codeword)[0] != rs.CORRECTED:
        raise RuntimeError("pattern is not correctable")


def word_spread(tx, ahead, taken, positions=range(2, MTP_SLOTS)):
    # stuffing until the slot that lies ahead stream slots from here has one of the positions in
    # its MTP, and a place modulo the six slots of a parser word that is not taken
    while True:
        slot = tx.schedule.global_slot(tx.slots + ahead)
        if slot % MTP_SLOTS in positions and slot % 6 not in taken:
            taken.add(slot % 6)
            return
        tx.stuffing(1)


def mtps_inside(tx, line, count):
    # first of count consecutive MTPs whose stream slots all lie in the line after its first header
    mtp = tx.frame_of(line.first) * FRAME_SLOTS // MTP_SLOTS
    while True:
        first = tx.schedule.stream_index_at(mtp * MTP_SLOTS)
        last = tx.schedule.stream_index_at((mtp + count) * MTP_SLOTS)
        if first > line.last:
            raise RuntimeError(f"no {count} MTPs inside line {line.index}")
        if first > line.first and last <= line.last + 1:
            return mtp
        mtp += 1


def wrong_checks(tx, line):
    # MTP headers reach only every other place of a parser word, so three in a row cover them
    mtp = mtps_inside(tx, line, 6)
    for k in (0, 2, 4):
        tx.mtp_check_error(mtp + k, count=20)


def region(tx, frames):
    # stuffing up to the next frame boundary and then over whole frames
    start = tx.frame_of(tx.slots) + 1
    tx.stuffing_until_frame(start)
    return start, start + frames


def place(tx, mtp, position):
    # stuffing up to a global slot that carries stream
    slot = mtp * MTP_SLOTS + position
    index = tx.schedule.stream_index_at(slot)
    if index < tx.slots or tx.schedule.global_slot(index) != slot:
        raise RuntimeError(f"slot {position} of MTP {mtp} is passed or carries no stream")
    tx.stuffing_until_slot(index)


def buffer_free(tx):
    # the line about to start reuses the link buffer of the last line but one
    valid = [line for line in tx.lines if line.valid]
    if len(valid) > 1:
        earlier = valid[-2]
        free = tx.time_ns(earlier.last) + DSI_WORD_NS * earlier.words + BUFFER_GAP_NS
        if tx.time_ns(tx.slots) < free:
            raise RuntimeError(f"line at stream slot {tx.slots} reuses a busy buffer")


def both_buffers_free(tx):
    # stuffing until both link buffers are free, for a group of two lines
    valid = [line for line in tx.lines if line.valid][-2:]
    tx.stuffing_until_ns(max((tx.time_ns(line.last) + DSI_WORD_NS * line.words + BUFFER_GAP_NS
                              for line in valid), default=0.0))


def unclean_payload(tx, length):
    # random bytes in which no slot, padded with zeros, has a right check
    data = bytearray()
    for start in range(0, length, 4):
        size = min(4, length - start)
        while True:
            piece = tx.random.randbytes(size)
            b0, b1, b2, b3 = piece + bytes(4 - size)
            if nibble_check(b0, b1, b2, b3) != b3 >> 4:
                break
        data += piece
    return bytes(data)


def short_picture(tx):
    buffer_free(tx)
    return tx.line(2, 1, 1, 0, pad=False)


def discarded_line(tx, index):
    # A line without its row start flag where a row starts is discarded on both links, so it
    # takes no link buffer.
    line = tx.line(2, 1, 1, index, row_start=False, pad=False)
    line.valid = False
    line.words = 0
    return line


# cases

def case_workload():
    tx = Transmitter(1, skews=(0, 180, 360, 540))
    tx.stuffing_until_frame(LEAD_IN_FRAMES)
    tx.picture(4, 1024, 5, 15, vc_a=0, dt_a=0x0B, vc_b=1, dt_b=0x0B)
    tx.picture(4, 1024, 5, 15, vc_a=0, dt_a=0x0B, vc_b=1, dt_b=0x0B)
    tx.finish()
    return tx, {"resyncs": 0, "config_errors": 0, "lines": 30}


def case_ready():
    tx = Transmitter(2, skews=(300, 0, 540, 120))
    tx.stuffing_until_frame(LEAD_IN_FRAMES)
    for picture in range(5):
        tx.picture(4, 128, 4, 8, vc_a=picture % 4, dt_a=0x0B, vc_b=(picture + 1) % 4, dt_b=0x0B, gap=75)
    tx.finish()
    return tx, {"resyncs": 0, "config_errors": 0, "lines": 40}


def case_lock():
    tx = Transmitter(3, skews=(60, 540, 0, 333))
    tx.stuffing_until_frame(LEAD_IN_FRAMES)
    height = 4
    tx.pps(256, height, 256, 4)
    tx.vendor(0, 0x0B, 0, 0x0B)
    losses = []
    lines = []
    for lane, count in zip(range(LANES), (2, 4, 4, 4)):
        for _ in range(count):
            lines.append(tx.line(4, 256, height, len(lines)))
        start, end = region(tx, 6)
        # The lanes realign in frames of alternate parity, and with them the place of the MTP
        # headers in the parser words.
        if start % 2 != lane % 2:
            start, end = start + 1, end + 1
        losses.append((start + 2, lane))
        tx.stuffing_until_frame(end)
    while len(lines) < 22:
        lines.append(tx.line(4, 256, height, len(lines)))

    # two MTP headers with a wrong check between lines 21 and 22 lose MTP framing, so that the
    # rest of the row is discarded
    start, end = region(tx, 2)
    first = (start * FRAME_SLOTS + MTP_SLOTS - 1) // MTP_SLOTS + 1
    tx.mtp_check_error(first)
    tx.mtp_check_error(first + 1)
    tx.stuffing_until_frame(end)
    while len(lines) < 24:
        lines.append(tx.line(4, 256, height, len(lines)))

    # in a line after each realignment, every other MTP header with a wrong check and another
    # legal allocation
    for index in (1, 5, 9, 13, 17):
        wrong_checks(tx, lines[index])
    tx.finish()
    for frame, lane in losses:
        for block, header in zip(range(10, 14), (0b0000, 0b1111, 0b0101, 0b1010)):
            tx.corrupt_header(frame, lane, block, header)

    # an invalid header in place of each lane's control block, where the frame goes on as usual
    frame = tx.frame_of(lines[22].first) + 1
    for lane in range(LANES):
        tx.corrupt_header(frame, lane, 0, 0b1110)
    return tx, {"resyncs": 5, "config_errors": 0, "lines": 14}


def case_errors():
    tx = Transmitter(4, skews=(500, 250, 0, 125))
    tx.stuffing_until_frame(LEAD_IN_FRAMES)
    lines = tx.picture(4, 768, 2, 16, vc_a=0, dt_a=0x0B, vc_b=0, dt_b=0x0B)

    # inside line 0, the header of slice 2 reads slice 1
    tx.slice_index_error(chunk_packet(tx, lines[0], 2), 1)

    tx.vendor(0, 0x0B, 0, 0x0B)
    tagged_region = region(tx, 3)
    tx.stuffing(60)
    align_on_codeword_b(tx)
    tagged_pps = tx.pps(256, 1, 64, 4, rejected=True)
    tx.stuffing_until_frame(tagged_region[1])
    tx.picture(4, 64, 1, 2, send_pps=False, send_vendor=False)
    tx.picture(2, 100, 1, 2, vc_a=1, dt_a=0x0B, vc_b=2, dt_b=0x0B)

    tx.vendor(0, 0x0B, 0, 0x0B)
    miscorrected_region = region(tx, 3)
    tx.stuffing(60)
    miscorrected_pps = tx.pps(256, 1, 64, 4, rejected=True)
    tx.stuffing_until_frame(miscorrected_region[1])
    tx.picture(4, 64, 1, 2, send_pps=False, send_vendor=False)
    tx.picture(2, 100, 1, 2, vc_a=1, dt_a=0x0B, vc_b=2, dt_b=0x0B)

    # Faults of the transmitter between lines. The block parses six slots at a time, from a slot
    # that the case does not fix, so each fault comes six times, once at each place modulo six.
    tx.pps(256, 7, 64, 4)
    tx.vendor(0, 0x0B, 0, 0x0B)
    tx.line(4, 64, 7, 0)
    taken = set()
    for index in range(1, 7):
        tx.pad_line(4, 64)
        word_spread(tx, 0, taken)
        tx.line(4, 64, 7, index, pad=False)

    # line 7 lacks its row start flag, and the rest of its row is not sent
    tx.line(4, 64, 7, 7, row_start=False)

    # stray picture start headers with line number 5 while the next picture's parameter set,
    # with two slices, is pending
    tx.pps(200, 4, 4, 2)
    taken = set()
    for _ in range(6):
        tx.stuffing(1)
        word_spread(tx, 0, taken)
        tx.stray_header(5, 0, 4, picture_start=True, row_start=True, line_start=True)
    tx.stuffing(1)
    tx.line(4, 64, 7, 14)

    # Rows of four lines of two 4-byte chunks, whose third line is not sent. The first two lines
    # and the fourth follow each other without a gap, and the fourth is discarded. The header of
    # slice 1 of the second line carries another slice index.
    taken = set()
    for row, wrong_slice in zip(range(6), (0, 2, 3, 5, 9, 15)):
        tx.pad_line(2, 4)
        # line 0 and the two parser words from the start of line 1 on lie in one MTP
        word_spread(tx, 4, taken, positions=range(5, 30))
        tx.line(2, 4, 4, 4 * row, pad=False)
        second = tx.line(2, 4, 4, 4 * row + 1, pad=False)
        tx.slice_index_error(chunk_packet(tx, second, 1), wrong_slice)
        tx.line(2, 4, 4, 4 * row + 3, pad=False)
    tx.line(2, 4, 4, 24)

    # inside line 5, every other MTP header with a wrong check and another legal allocation
    wrong_checks(tx, lines[5])
    tx.finish()

    starts = line_start_slots(tx)
    used = set()

    # correctable codewords
    frame = inner_frame(tx, lines[1])
    correctable(tx, frame, 0, 0, 1)
    correctable(tx, frame, 3, 1, 2)
    used.add(frame)
    frame = inner_frame(tx, lines[3])
    correctable(tx, frame, 2, 0, 2)
    used.add(frame)

    # an uncorrectable codeword on each lane, at the first line of a slice row
    for lane, line in zip(range(LANES), (lines[2], lines[4], lines[6], lines[8])):
        frame = inner_frame(tx, line)
        tag_codeword(tx, frame, lane, codeword=lane % 2)
        used.add(frame)

    # an MTP header that would turn the count of 36 into a legal 20
    frame = inner_frame(tx, lines[10])
    header = next(s for s in range(frame * FRAME_SLOTS, (frame + 1) * FRAME_SLOTS) if s % MTP_SLOTS == 0)
    old = bytes(tx.slots_global[header])
    corrupt_bytes(tx, header, old, bytes((old[0], old[1], old[2] ^ 0x30, old[3] ^ 0x30)))

    # a chunk header inside a line that reads slice 7 and 3,000 bytes
    line = lines[12]
    inner = chunk_packet(tx, line, 2).first
    frame = frame_with_slot(tx, inner, starts)
    corrupt_bytes(tx, tx.schedule.global_slot(inner),
                  chunk_header(line.index, 2, 768), chunk_header(line.index, 7, 3000))

    # the line start of a row start line, so that the rest of its row is discarded
    line = lines[14]
    slot = tx.schedule.global_slot(line.first)
    tag_slot(tx, slot, 0)

    # a parameter set whose payload lies under uncorrectable codewords while its header does
    # not, with chunk size, width and CRC changed so that the CRC still holds
    body = tagged_pps.info["body"]
    changed = tagged_parameter_set(body)
    old_payload = body + bytes((crc16(body) & 0xFF, crc16(body) >> 8))
    new_payload = changed + bytes((crc16(changed) & 0xFF, crc16(changed) >> 8))
    for k in range(3):
        slot = tx.schedule.global_slot(tagged_pps.first + 1 + k)
        old = bytes(tx.slots_global[slot])
        new = new_payload[4 * k:4 * k + 4] + old[len(old_payload[4 * k:4 * k + 4]):]
        corrupt_bytes(tx, slot, old, new, codeword=0)

    # a parameter set miscorrected by a three-symbol pattern, caught by its CRC
    payload_slot = tx.schedule.global_slot(miscorrected_pps.first + 2)
    frame, position = divmod(payload_slot, FRAME_SLOTS)
    symbol = (8 * position + 7) // 10
    tx.make_miscorrection(frame, 0, symbol % 2, symbol // 2, 1 << ((8 * position + 7) % 10))

    return tx, {"resyncs": 0, "config_errors": 4, "lines": None}


def case_params():
    tx = Transmitter(5, skews=(0, 540, 270, 90))
    tx.stuffing_until_frame(LEAD_IN_FRAMES)
    tx.picture(2, 2048, 1, 2)
    tx.picture(2, 2049, 1, 1)
    tx.picture(16, 256, 1, 1)
    tx.picture(1, 64, 1, 1)
    tx.picture(3, 64, 1, 1)
    tx.picture(6, 341, 2, 2)
    tx.picture(2, 0, 1, 1)
    tx.picture(2, 64, 0, 1)
    for chunk in range(3, 11):
        tx.picture(2, chunk, 2, 2, vc_a=chunk % 4, dt_a=0x0B, vc_b=(chunk + 2) % 4, dt_b=0x2B)
    tx.picture(4, 9, 1, 2)
    tx.finish()
    return tx, {"resyncs": 0, "config_errors": 10, "lines": 23}


def case_config():
    tx = Transmitter(6, skews=(540, 0, 200, 400))
    tx.stuffing_until_frame(LEAD_IN_FRAMES)
    tx.picture(4, 1024, 2, 2, vc_a=0, dt_a=0x0B, vc_b=0, dt_b=0x0B)
    tx.pps(512, 2, 512, 4)
    tx.vendor(2, 0x0B, 3, 0x2B)
    tx.line(4, 512, 2, 0)
    tx.line(4, 512, 2, 1)
    tx.pps(256, 1, 256, 8)
    tx.vendor(1, 0x3B, 1, 0x0B)
    tx.line(4, 512, 2, 2)
    tx.line(4, 512, 2, 3)
    tx.picture(8, 256, 1, 3, send_pps=False, send_vendor=False)
    tx.finish()
    return tx, {"resyncs": 0, "config_errors": 0, "lines": 9}


def case_alloc():
    move = 111
    tx = Transmitter(7, skews=(100, 200, 540, 0), schedule=Schedule(28, 36, [(move, 1, 36)]))
    tx.stuffing_until_frame(LEAD_IN_FRAMES)
    lines = tx.picture(4, 1024, 2, 4)
    tx.finish()
    moved = tx.schedule.stream_index_at(move * MTP_SLOTS)
    if not lines[1].first < moved < lines[1].last:
        raise RuntimeError("the allocation does not move inside line 1")
    return tx, {"resyncs": 0, "config_errors": 0, "lines": 4}


def case_resets():
    tx = Transmitter(8, skews=(0, 300, 150, 450))
    tx.stuffing_until_frame(LEAD_IN_FRAMES)
    for picture in range(26):
        tx.picture(4, 256, 2, 2, vc_a=0, dt_a=0x0B, vc_b=1, dt_b=0x0B, irq=0x1F)
    tx.finish()
    return tx, {"resyncs": 0, "config_errors": 0, "lines": 52}


def case_burst():
    # Pictures of one line of two 1-byte chunks at 36 of 64 slots. Until MTP 122 the allocation
    # alternates between slots 28 to 63 and 1 to 36, so that 72 stream slots follow each other
    # with only an MTP header between them.
    first = 70
    region = 52
    moves = [(first + k, 1 if k % 2 else 28, 36) for k in range(1, region + 1)]
    tx = Transmitter(9, skews=(200, 0, 400, 540), schedule=Schedule(28, 36, moves))
    tx.stuffing_until_frame(LEAD_IN_FRAMES)

    # Parameter set, picture, a line lost on both links and the next picture, early in a
    # burst of 72 slots. Each group starts at its own place modulo six slots.
    mtp = first
    for place_modulo in range(6):
        both_buffers_free(tx)
        while (mtp - first) % 2 or mtp * MTP_SLOTS + 28 < tx.schedule.global_slot(tx.slots):
            mtp += 1
        start = mtp * MTP_SLOTS + 34
        place(tx, mtp, 34 + (place_modulo - start) % 6)
        tx.pps(128, 1, 1, 2)
        short_picture(tx)
        discarded_line(tx, 1)
        short_picture(tx)
        mtp += 2

    # Parameter set, picture, 13 lost lines and the next picture in one burst of 72 slots,
    # each lost line a jump in the line number, so that a line start that ends a parser pass
    # comes every four slots.
    for place_modulo in range(6):
        both_buffers_free(tx)
        while (mtp - first) % 2 or mtp * MTP_SLOTS + 28 < tx.schedule.global_slot(tx.slots):
            mtp += 1
        start = mtp * MTP_SLOTS + 28
        place(tx, mtp, 28 + (place_modulo - start) % 6)
        tx.pps(128, 1, 1, 2)
        short_picture(tx)
        for index in range(1, 27, 2):
            discarded_line(tx, index)
        short_picture(tx)
        mtp += 2
    if mtp >= first + region:
        raise RuntimeError("the region of 72-slot bursts is too short")

    # A group as in the first set ends in the last six stream slots before two MTP headers
    # with a wrong check, so that MTP framing is lost a few slots after the picture start. The
    # first stream word after the hunt carries a parameter set, a picture and three lost lines.
    mtp = first + region + 2
    for place_modulo in range(6):
        both_buffers_free(tx)
        while (mtp + 1) * MTP_SLOTS - 16 < tx.schedule.global_slot(tx.slots) + 6:
            mtp += 1
        end = (mtp + 1) * MTP_SLOTS - 1
        place(tx, mtp, MTP_SLOTS - 16 - (end - place_modulo) % 6)
        tx.pps(128, 1, 1, 2)
        short_picture(tx)
        discarded_line(tx, 1)
        short_picture(tx)
        tx.mtp_check_error(mtp)
        tx.mtp_check_error(mtp + 1)
        start = (mtp + 3) * MTP_SLOTS + 28
        place(tx, mtp + 3, 28 + (place_modulo - start) % 6)
        tx.pps(128, 1, 1, 2)
        short_picture(tx)
        for index in (1, 3, 5):
            discarded_line(tx, index)
        mtp += 4
    tx.finish()
    return tx, {"resyncs": 6, "config_errors": 0, "lines": 42}


def dropped_picture(tx, slices, chunk, lines):
    # A picture after a rejected parameter set, whose chunks the parser passes over by their
    # length. Every whole slot of their payload reads as a clean vendor packet header, so that a
    # chunk passed over by a wrong length starts a vendor packet and counts a configuration error.
    decoy = packet_header(TYPE_VENDOR, 0, 6) * slots_for(chunk)
    return [tx.line(slices, chunk, 1, index, chunks=[decoy[:chunk]] * slices, pad=False)
            for index in range(lines)]


def case_passes():
    tx = Transmitter(10, skews=(350, 40, 540, 210))
    tx.stuffing_until_frame(LEAD_IN_FRAMES)
    rejects = 0

    # Pictures dropped for invalid parameters with chunks of 1 to 28 bytes, each chunk skipped by
    # its own length of at most seven slots. The parameter sets fail on an odd slice count, a zero
    # height and a wrong CRC in turn.
    taken = set()
    for chunk, reason in zip((1, 4, 5, 12, 28, 9), ("odd", "height", "crc") * 2):
        word_spread(tx, 0, taken, positions=range(2, 30))
        if reason == "odd":
            tx.pps(192, 1, chunk, 3)
            dropped_picture(tx, 3, chunk, 2)
        else:
            tx.pps(128, 0 if reason == "height" else 1, chunk, 2, corrupt_crc=reason == "crc")
            dropped_picture(tx, 2, chunk, 2)
        rejects += 2
    tx.picture(2, 6, 1, 2, vc_a=1, dt_a=0x2B, vc_b=2, dt_b=0x3B)

    # Two parameter sets in one word, either of them rejected or neither, and a picture start
    # right behind them. The two sets differ in chunk size and slice count, so the line shows
    # which one the picture took.
    for first_ok, second_ok in ((True, True), (True, False), (False, True)):
        taken = set()
        for _ in range(6):
            both_buffers_free(tx)
            word_spread(tx, 0, taken, positions=range(2, 24))
            tx.pps(192, 1, 3, 2, corrupt_crc=not first_ok)
            tx.pps(256, 1, 2, 4, corrupt_crc=not second_ok)
            rejects += int(not first_ok) + int(not second_ok)
            if second_ok:
                tx.line(4, 2, 1, 0, pad=False)
            else:
                dropped_picture(tx, 4, 2, 1)
                rejects += 1

    # Two vendor packets in one word, either of them rejected or neither, after a parameter set
    # and right ahead of a picture start. Each group has its own virtual channels and data types,
    # so the packets show which vendor packet the picture took.
    group = 0
    for first_ok, second_ok in ((True, True), (True, False), (False, True)):
        taken = set()
        for _ in range(6):
            both_buffers_free(tx)
            word_spread(tx, 4, taken, positions=range(6, 26))
            tx.pps(128, 1, 2, 2)
            tx.vendor(group % 4, 0x0B + group % 3 * 0x10, (group + 1) % 4, 0x2B, corrupt_crc=not first_ok)
            tx.vendor((group + 2) % 4, 0x3B, (group + 3) % 4, 0x1B + group % 2 * 0x10,
                      corrupt_crc=not second_ok)
            rejects += int(not first_ok) + int(not second_ok)
            tx.line(2, 2, 1, 0, pad=False)
            group += 1

    # A vendor packet between two dropped pictures, the first a single empty chunk and the second
    # two chunks of 4 bytes, then an accepted parameter set whose picture takes the vendor values.
    taken = set()
    for place_modulo in range(6):
        both_buffers_free(tx)
        word_spread(tx, 4, taken, positions=range(6, 28))
        tx.pps(128, 1, 4, 2, corrupt_crc=True)
        dropped_picture(tx, 1, 0, 1)
        tx.vendor(place_modulo % 4, 0x0B + 0x10 * (place_modulo % 3), (place_modulo + 1) % 4, 0x3B)
        dropped_picture(tx, 2, 4, 1)
        tx.pps(128, 1, 4, 2)
        tx.line(2, 4, 1, 0, pad=False)
        rejects += 3

    # parameter sets of 10, 12 and 14 slices at their chunk size limit and one byte over it, which
    # show in the count of configuration errors alone
    for slices, limit in ((10, 409), (12, 341), (14, 292)):
        tx.pps(64 * slices, 1, limit, slices)
        tx.pps(64 * slices, 1, limit + 1, slices)
        rejects += 1

    # a discarded line and the next picture of another format in one word, then headers with
    # the picture start flag that are no picture start, with invalid and with valid parameters
    lost = lost_before_picture(tx)
    rejects += flags_without_start(tx)
    rejects += flag_between_lines(tx)
    tx.finish()
    lines = sum(1 for line in tx.lines if line.valid)
    return tx, {"resyncs": 0, "config_errors": rejects, "lines": lines, "lost": [lost, lost]}


def lost_before_picture(tx, repetitions=12):
    # Pictures of two slices alternate with pictures of 4 to 16. The last line of each two-slice
    # picture lacks its row start flag, and the next picture starts right behind it, so that the
    # discard of that line and the new configuration come in one parser word.
    taken = set()
    tx.pps(128, 1, 2, 2)
    tx.vendor(0, 0x0B, 1, 0x0B)
    for repetition in range(repetitions):
        chunk = 2 + repetition % 3
        count = 2 + repetition % 4
        wide_slices = (12, 8, 16, 4, 10, 6)[repetition % 6]
        wide_chunk = tx.random.randrange(8, 41)
        for index in range(count - 1):
            tx.line(2, chunk, 1, index)
        tx.pps(64 * wide_slices, 1, wide_chunk, wide_slices)
        tx.vendor(2, 0x2B, 3, 0x3B)

        # the lost line and the picture start, at each place in a parser word in turn
        both_buffers_free(tx)
        if len(taken) == 6:
            taken.clear()
        word_spread(tx, 0, taken, positions=range(2, 30))
        lost = tx.line(2, chunk, 1, count - 1, row_start=False, pad=False)
        lost.valid = False
        lost.words = 0
        tx.line(wide_slices, wide_chunk, 1, 0, pad=False)
        tx.line(wide_slices, wide_chunk, 1, 1)

        next_chunk = 2 + (repetition + 1) % 3
        tx.pps(128, 1, next_chunk, 2)
        tx.vendor(0, 0x0B, 1, 0x0B)
    return repetitions


def flags_without_start(tx, repetitions=3):
    # While the parameters are invalid, chunk headers that carry the picture start flag but are
    # no picture start are passed over by their length like any other, and are not counted. The
    # lengths are spread evenly on a log scale, with the longest once in each group, to keep the
    # case short.
    decoy = packet_header(TYPE_VENDOR, 0, 6) * 1024
    for repetition in range(repetitions):
        tx.pps(128, 1, 8, 2, corrupt_crc=True)
        dropped_picture(tx, 2, 8, 1)

        flagged = set(tx.random.sample(range(12), 6))
        longest = tx.random.randrange(12)
        for k in range(12):
            while True:
                number = tx.random.randrange(16)
                row_start, line_start = tx.random.getrandbits(1), tx.random.getrandbits(1)
                slice_index = tx.random.randrange(16)
                picture_start = k in flagged
                if not (picture_start and row_start and line_start and slice_index == 0 and number == 0):
                    break
            length = 4095 if k == longest else int(4096 ** tx.random.random()) - 1
            tx.stray_header(number, slice_index, length, picture_start, row_start, line_start,
                            payload=decoy[:length])

        slices = 2 + 2 * (repetition % 3)
        tx.picture(slices, tx.random.randrange(8, 68), 1, 6, vc_a=repetition, dt_a=0x0B, vc_b=3, dt_b=0x2B)
    return 2 * repetitions


def flag_between_lines(tx, repetitions=6):
    # Inside a valid picture, a rejected parameter set and then a chunk header with the picture
    # start flag but no line start, which the parser skips slot by slot. Line 4 ends the skip.
    for repetition in range(repetitions):
        slices = 2 + 2 * (repetition % 3)
        chunk = tx.random.randrange(8, 68)
        tx.pps(64 * slices, 1, chunk, slices)
        tx.vendor(repetition % 4, 0x0B, (repetition + 1) % 4, 0x2B)
        for index in range(4):
            tx.line(slices, chunk, 1, index)

        tx.pad_line(slices, chunk)
        tx.pps(64 * slices, 1, chunk, slices, corrupt_crc=True)
        if repetition % 2:
            slice_index, row_start = tx.random.randrange(16), False
        else:
            slice_index, row_start = tx.random.randrange(1, 16), True
        tx.stray_header(tx.random.randrange(16), slice_index, chunk, picture_start=True, row_start=row_start,
                        payload=unclean_payload(tx, chunk))
        tx.line(slices, chunk, 1, 4, pad=False)
        for index in range(5, 8):
            tx.line(slices, chunk, 1, index)
    return repetitions


def lose_lock(tx, frame, lanes):
    # four invalid headers in a row, from block 10 of the frame, on each lane
    for lane in lanes:
        for block, header in zip(range(10, 14), (0b0000, 0b1111, 0b0101, 0b1010)):
            tx.corrupt_header(frame, lane, block, header)


def case_lockirq():
    # Lanes 0 and 1 lose lock in the same lane cycle and lane 2 four cycles later, one status
    # cycle apart. Lane 3 loses lock eight cycles after lane 0, so that st_lock shows it in the
    # cycle that counts the resynchronization started by lane 0, and the bench checks that the
    # two events share a pulse.
    tx = Transmitter(11, skews=(0, 0, 48, 96))
    tx.stuffing_until_frame(LEAD_IN_FRAMES)
    height = 2
    losses = []

    def loss_region(lanes):
        start, end = region(tx, 6)
        losses.append((start + 2, lanes))
        tx.stuffing_until_frame(end)

    # no lock-loss interrupt enabled
    tx.picture(4, 256, height, 2, vc_a=0, dt_a=0x0B, vc_b=1, dt_b=0x0B, irq=0x00)
    loss_region([1])
    for index in range(2, 4):
        tx.line(4, 256, height, index)

    # enabled in a vendor packet, and the picture that makes it active starts after the loss
    tx.vendor(0, 0x0B, 1, 0x0B, irq=0x20)
    loss_region([2])
    tx.pps(256, height, 256, 4)
    for index in range(2):
        tx.line(4, 256, height, index)

    # one lane, two lanes in one cycle, and two in consecutive cycles
    loss_region([0])
    for index in range(2, 4):
        tx.line(4, 256, height, index)
    loss_region([0, 1])
    for index in range(4, 6):
        tx.line(4, 256, height, index)
    loss_region([1, 2])
    for index in range(6, 8):
        tx.line(4, 256, height, index)

    # resynchronizations enabled too, and a loss in the cycle in which another is counted
    tx.picture(4, 256, height, 2, vc_a=0, dt_a=0x0B, vc_b=1, dt_b=0x0B, irq=0x28)
    loss_region([3])
    for index in range(2, 4):
        tx.line(4, 256, height, index)
    loss_region([0, 3])
    for index in range(4, 6):
        tx.line(4, 256, height, index)

    # rst_n with the lanes locked and bit 5 active, and a loss once the lanes are locked again
    start, end = region(tx, 14)
    reset = (start + 3) * FRAME_WORDS + FRAME_WORDS // 2
    losses.append((start + 9, [1]))
    tx.stuffing_until_frame(end)
    tx.finish()
    for frame, lanes in losses:
        lose_lock(tx, frame, lanes)
    return tx, {"resyncs": 8, "config_errors": 0, "lines": 18, "reset": reset}


CASES = {
    "workload": case_workload,
    "ready": case_ready,
    "lock": case_lock,
    "errors": case_errors,
    "params": case_params,
    "config": case_config,
    "alloc": case_alloc,
    "resets": case_resets,
    "burst": case_burst,
    "passes": case_passes,
    "lockirq": case_lockirq,
}


# output files

def packet_word(packet):
    return (len(packet.words) | int(packet.row_start) << 16 | int(packet.picture_start) << 17
            | (packet.line & 0xFF) << 20)


def link_word(word):
    data, keep, last, mark = word
    return data | keep << 64 | int(last) << 72 | int(mark) << 73


def render(name, words, result, records=(), pulses=0):
    title = f"// generated by model/make_cases.py, case {name}\n"
    links = [[p for p in result.packets if p.link == link] for link in (0, 1)]
    link_lines = [[f"{link_word(w):019x}" for p in packets for w in p.words] for packets in links]
    first = min((p.first_cycle for p in result.packets), default=0)
    last = max((p.last_cycle + 1 for p in result.packets), default=0)
    expect = [
        len(words), len(link_lines[0]), len(link_lines[1]), result.corrected, result.uncorrectable,
        result.config_errors, sum(len(p.payload) for p in links[0]), sum(len(p.payload) for p in links[1]),
        first, last, result.pictures, result.resyncs, result.lost[0], result.lost[1], len(records), pulses,
    ]
    files = {
        "lanes.hex": [f"{w:012x}" for w in words],
        "dsa.hex": link_lines[0],
        "dsb.hex": link_lines[1],
        "dsa_packets.hex": [f"{packet_word(p):08x}" for p in links[0]],
        "dsb_packets.hex": [f"{packet_word(p):08x}" for p in links[1]],
        "expect.hex": [f"{value:08x}" for value in expect],
    }
    if records:
        files["irq.hex"] = [f"{kind:02x}{value:02x}{cycle:08x}" for cycle, kind, value in records]
    return {file: title + "".join(line + "\n" for line in lines) for file, lines in files.items()}


# generator against receive model

def cross_check(name, tx, result, intent):
    problems = []
    generated = {(line.picture, line.index): line for line in tx.lines}
    for packet in result.packets:
        line = generated.get((packet.picture, packet.line))
        if line is None:
            problems.append(f"packet for unknown line {packet.picture}.{packet.line}")
            continue
        half = line.slices // 2
        slices = range(half) if packet.link == 0 else range(half, line.slices)
        sent = [line.chunks[s] for s in slices]
        if len(packet.payload) != half * line.chunk:
            problems.append(f"line {packet.picture}.{packet.line} has {len(packet.payload)} bytes on link {packet.link}")
            continue
        for k, data in enumerate(sent):
            received = packet.payload[k * line.chunk:(k + 1) * line.chunk]
            if received != data and not packet.marks[k]:
                problems.append(f"unmarked slice {slices[k]} of line {packet.picture}.{packet.line} differs")
    for key in ("resyncs", "config_errors", "lost"):
        if intent.get(key) is not None and getattr(result, key) != intent[key]:
            problems.append(f"{key}: model {getattr(result, key)}, intended {intent[key]}")
    delivered = {(p.picture, p.line) for p in result.packets}
    if intent["lines"] is not None:
        if len(delivered) != intent["lines"]:
            problems.append(f"lines delivered: model {len(delivered)}, intended {intent['lines']}")
        clean = intent["lines"] == sum(1 for line in tx.lines if line.valid)
        if clean and any(any(p.marks) for p in result.packets):
            problems.append("marks without injected errors")
    if problems:
        raise SystemExit(f"case {name}: " + "; ".join(problems))


def summary(name, words, result, files):
    size = sum(len(text) for text in files.values())
    first = min(p.first_cycle for p in result.packets)
    last = max(p.last_cycle + 1 for p in result.packets)
    payload = sum(len(p.payload) for p in result.packets)
    rate = 8 * payload / ((last - first) * CLK_LN_NS)
    marked = sum(1 for p in result.packets if any(p.marks))
    return (f"{name:9s} {len(words):6d} cycles {size / 1024:6.0f} KiB  packets {len(result.packets):3d}"
            f" marked {marked:2d}  corrected {result.corrected} uncorrectable {result.uncorrectable}"
            f" config errors {result.config_errors} resyncs {result.resyncs} lost {result.lost}"
            f"  payload {rate:.2f} Gbit/s")


# interrupt records

def interrupt_records(name, losses, enables, resets):
    # losses (time, lanes, raised), enables (time, value) and resets (time), in lane cycles
    problems = []
    changes = [time for time, _ in enables] + list(resets)
    for time, lanes, _ in losses:
        if any(abs(time - change) < INTERRUPT_MARGIN for change in changes):
            problems.append(f"lock loss at {time} lies near a picture start or a reset")
    for (earlier, _, _), (later, _, _) in zip(losses, losses[1:]):
        if later - earlier < 4:
            problems.append(f"lock losses at {earlier} and {later} may or may not share a status cycle")
    if problems:
        raise SystemExit(f"case {name}: " + "; ".join(problems))
    records = [(time, RECORD_LOCK_LOSS, lanes | int(raised) << 7) for time, lanes, raised in losses]
    records += [(time, RECORD_ENABLES, value) for time, value in enables]
    records += [(time, RECORD_RESET, 0) for time in resets]
    return sorted(records), sum(1 for _, _, raised in losses if raised)


def after_reset(name, words, result, reset):
    # The counters restart at rst_n, so they are those of the lanes from the restart on. Every
    # packet leaves before the reset, and lock losses and enables before it are the whole stream's.
    restart = reset + RESTART_CYCLES
    tail = receive(words[restart:])
    losses = [loss for loss in lock_loss_interrupts(result) if loss[0] < reset]
    later = [(time + restart, lanes, raised) for time, lanes, raised in lock_loss_interrupts(tail)]
    problems = []
    if tail.packets:
        problems.append("packets after the reset")
    if any(p.last_cycle + INTERRUPT_MARGIN > reset for p in result.packets):
        problems.append("a packet leaves near the reset")
    if [loss[:2] for loss in later] != [loss[:2] for loss in lock_loss_interrupts(result) if loss[0] >= restart]:
        problems.append("lock losses after the reset differ from those of the whole stream")
    if problems:
        raise SystemExit(f"case {name}: " + "; ".join(problems))
    enables = [change for change in result.enables if change[0] < reset]
    enables += [(time + restart, value) for time, value in tail.enables]
    records, pulses = interrupt_records(name, losses + later, enables, [reset])
    tail.packets = result.packets
    tail.pictures = result.pictures
    return tail, records, pulses


def build(name):
    tx, intent = CASES[name]()
    words = tx.lane_words()
    result = receive(words)
    cross_check(name, tx, result, intent)
    records, pulses = (), 0
    if intent.get("reset") is not None:
        result, records, pulses = after_reset(name, words, result, intent["reset"])
    files = render(name, words, result, records, pulses)
    size = sum(len(text) for text in files.values())
    if size > CASE_BYTES_LIMIT:
        raise SystemExit(f"case {name}: {size} bytes, over the limit of {CASE_BYTES_LIMIT}")
    return words, result, files


def main():
    parser = argparse.ArgumentParser(description="write the bench cases into tests/cases")
    parser.add_argument("--check", action="store_true", help="compare with the committed files")
    parser.add_argument("cases", nargs="*", choices=[[]] + list(CASES), help="cases to build")
    args = parser.parse_args()

    stale = []
    total = 0
    for name in args.cases or list(CASES):
        words, result, files = build(name)
        total += len(words)
        print(summary(name, words, result, files))
        folder = CASES_DIR / name
        for file, text in files.items():
            path = folder / file
            if args.check:
                if not path.exists() or path.read_text() != text:
                    stale.append(str(path.relative_to(ROOT)))
            else:
                folder.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
    print(f"total {total} cycles")
    if stale:
        print("not current: " + " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
