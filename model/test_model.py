import random
import unittest

import numpy as np

import codes
import rs
from frame import (
    BLOCK_BITS, CONTROL_HEADER, DATA_HEADER, FRAME_BLOCKS, HEADER_BITS, MTP_SLOTS, WORD_BITS, packet_header,
)
from receive import Params, Parser, Result, lane_front_end, link_words, lock_loss_interrupts, receive
from transmit import Transmitter


def random_codeword(generator):
    return rs.encode([generator.randrange(rs.FIELD_SIZE) for _ in range(rs.DATA_LENGTH)])


def add_errors(word, generator, count):
    received = list(word)
    for position in generator.sample(range(rs.CODE_LENGTH), count):
        received[position] ^= generator.randrange(1, rs.FIELD_SIZE)
    return received


class ReedSolomonTest(unittest.TestCase):
    def test_generator_roots(self):
        for j in range(rs.PARITY_LENGTH):
            root = rs.alpha_power(j)
            value = 0
            for coefficient in rs.GENERATOR:
                value = rs.mul(value, root) ^ coefficient
            self.assertEqual(value, 0)

    def test_field_is_primitive(self):
        self.assertEqual(len(set(rs.EXP[:rs.ORDER])), rs.ORDER)
        self.assertEqual(rs.EXP[rs.ORDER], 1)

    def test_round_trip(self):
        generator = random.Random(11)
        for count in (0, 1, 2):
            for _ in range(150):
                word = random_codeword(generator)
                self.assertEqual(rs.syndromes(word), [0, 0, 0, 0])
                received = add_errors(word, generator, count)
                corrected, status, corrections = rs.decode(received)
                self.assertEqual(corrected, word)
                self.assertEqual(status, rs.CLEAN if count == 0 else rs.CORRECTED)
                self.assertEqual(len(corrections), count)

    def test_error_positions(self):
        word = [0] * rs.CODE_LENGTH
        for position in (0, 1, 125, 249, 250, 253):
            received = list(word)
            received[position] = 0x155
            self.assertEqual(rs.decode(received)[2], [(position, 0x155)])

    def test_miscorrection_rate(self):
        generator = random.Random(12)
        trials = 3000
        miscorrected = 0
        for _ in range(trials):
            errors = list(zip(generator.sample(range(rs.CODE_LENGTH), 3),
                              [generator.randrange(1, rs.FIELD_SIZE) for _ in range(3)]))
            status, corrections = rs.solve(rs.error_syndromes(errors))
            self.assertNotEqual(status, rs.CLEAN)
            if status == rs.CORRECTED:
                miscorrected += 1
                remaining = dict(errors)
                for position, value in corrections:
                    remaining[position] = remaining.get(position, 0) ^ value
                pattern = [(p, v) for p, v in remaining.items() if v]
                self.assertEqual(rs.error_syndromes(pattern), [0, 0, 0, 0])
                self.assertGreaterEqual(len(pattern), 5)
        # about 3.06% of the syndromes decode to a one- or two-symbol pattern
        self.assertGreater(miscorrected / trials, 0.020)
        self.assertLess(miscorrected / trials, 0.045)


class CrcEccTest(unittest.TestCase):
    def test_crc_check_value(self):
        self.assertEqual(codes.crc16(b"123456789"), 0x6F91)
        self.assertEqual(codes.crc16(b""), 0xFFFF)

    def test_crc_residue(self):
        generator = random.Random(13)
        for length in (1, 8, 10, 2048):
            data = generator.randbytes(length)
            crc = codes.crc16(data)
            self.assertEqual(codes.crc16(data + bytes((crc & 0xFF, crc >> 8))), 0)

    def test_crc_against_division(self):
        # msb-first division of the bit-reversed message by x^16 + x^12 + x^5 + 1
        generator = random.Random(14)
        for length in (1, 3, 16):
            data = generator.randbytes(length)
            register = 0xFFFF
            for byte in data:
                for k in range(8):
                    bit = (byte >> k) & 1
                    top = (register >> 15) & 1
                    register = (register << 1) & 0xFFFF
                    if top ^ bit:
                        register ^= 0x1021
            reflected = int(f"{register:016b}"[::-1], 2)
            self.assertEqual(codes.crc16(data), reflected)

    def test_ecc_vectors(self):
        self.assertEqual(codes.dsi_ecc(0x001105), 0x36)
        self.assertEqual(codes.dsi_ecc(0x002905), 0x1C)
        self.assertEqual(codes.dsi_ecc(0), 0)

    def test_ecc_corrects_single_and_detects_double(self):
        columns = [codes.dsi_ecc(1 << k) for k in range(24)]
        self.assertEqual(len(set(columns)), 24)
        doubles = {a ^ b for i, a in enumerate(columns) for b in columns[i + 1:]}
        self.assertNotIn(0, doubles)
        self.assertFalse(doubles & set(columns))
        self.assertFalse(doubles & {1 << k for k in range(6)})


class ScramblerTest(unittest.TestCase):
    @staticmethod
    def _compose(outer, inner):
        result = []
        for image in inner:
            value = 0
            for k in range(codes.SCRAMBLER_BITS):
                if (image >> k) & 1:
                    value ^= outer[k]
            result.append(value)
        return result

    def _power(self, exponent):
        step = [codes.scrambler_step(1 << k) for k in range(codes.SCRAMBLER_BITS)]
        result = [1 << k for k in range(codes.SCRAMBLER_BITS)]
        while exponent:
            if exponent & 1:
                result = self._compose(step, result)
            step = self._compose(step, step)
            exponent >>= 1
        return result

    def test_period(self):
        period = (1 << codes.SCRAMBLER_BITS) - 1
        identity = [1 << k for k in range(codes.SCRAMBLER_BITS)]
        self.assertEqual(self._power(period), identity)
        for factor in (47, 178481):
            self.assertNotEqual(self._power(period // factor), identity)

    def test_frame_keys(self):
        self.assertEqual(len(codes.FRAME_KEYS[0]), codes.FRAME_DATA_BITS)
        self.assertEqual(list(codes.FRAME_KEYS[0][:10]), [1] * 10)
        self.assertNotEqual(list(codes.FRAME_KEYS[0]), list(codes.FRAME_KEYS[3]))


class LinkTest(unittest.TestCase):
    def test_link_words(self):
        payload = bytes(range(1, 21))
        words = link_words(1, 0x0B, payload, [False, True], 10)
        self.assertEqual(len(words), 4)
        packet = b"".join(data.to_bytes(8, "little")[:bin(keep).count("1")] for data, keep, _, _ in words)
        self.assertEqual(packet[:4], bytes((0x4B, 20, 0, codes.dsi_ecc(0x00144B))))
        self.assertEqual(packet[4:24], payload)
        self.assertEqual(codes.crc16(packet[4:]), 0)
        self.assertEqual([keep for _, keep, _, _ in words], [0xFF, 0xFF, 0xFF, 0x03])
        self.assertEqual([last for _, _, last, _ in words], [False, False, False, True])
        # slice 0 holds payload bytes 0 to 9, the marked slice 1 bytes 10 to 19
        self.assertEqual([mark for _, _, _, mark in words], [False, True, True, False])

    def test_short_stream(self):
        transmitter = Transmitter(15, skews=(0, 7, 200, 540))
        transmitter.stuffing_until_frame(7)
        transmitter.picture(4, 64, 2, 2)
        transmitter.finish(tail_frames=2)
        result = receive(transmitter.lane_words())
        self.assertEqual(len(result.packets), 4)
        self.assertEqual((result.corrected, result.uncorrectable, result.config_errors), (0, 0, 0))
        for packet, line in zip(result.packets[0::2], transmitter.lines):
            self.assertEqual(packet.payload, b"".join(line.chunks[:2]))

    def test_mtp_check_errors(self):
        transmitter = Transmitter(16, skews=(0, 100, 300, 20))
        transmitter.stuffing_until_frame(7)
        lines = transmitter.picture(4, 256, 1, 2)
        inside = next(m for m in range(len(transmitter.schedule.before))
                      if transmitter.schedule.before[m] > lines[0].first)
        transmitter.mtp_check_error(inside, count=20)
        after = transmitter.schedule.global_slot(transmitter.slots) // MTP_SLOTS + 2
        transmitter.mtp_check_error(after)
        transmitter.mtp_check_error(after + 1)
        transmitter.finish(tail_frames=2)
        result = receive(transmitter.lane_words())
        self.assertEqual(len(result.packets), 4)
        self.assertEqual(result.resyncs, 1)
        for packet, line in zip(result.packets[0::2], transmitter.lines):
            self.assertEqual(packet.payload, b"".join(line.chunks[:2]))

    def test_wrong_slice_index(self):
        # inside a line a chunk is taken as the expected one, and marked for the rest of its row
        # if its header carries another slice index
        transmitter = Transmitter(17, skews=(0, 50, 250, 500))
        transmitter.stuffing_until_frame(7)
        lines = transmitter.picture(4, 64, 2, 3)
        chunk = next(p for p in transmitter.packets if p.kind == "chunk" and p.info["line"] == 0
                     and p.info["slice"] == 2)
        transmitter.slice_index_error(chunk, 1)
        transmitter.finish(tail_frames=2)
        result = receive(transmitter.lane_words())
        self.assertEqual(len(result.packets), 6)
        self.assertEqual([packet.marks for packet in result.packets],
                         [[False, False], [True, False]] * 2 + [[False, False]] * 2)
        for packet in result.packets:
            line = lines[packet.line]
            self.assertEqual(packet.payload, b"".join(line.chunks[2 * packet.link:2 * packet.link + 2]))


class LaneFramingTest(unittest.TestCase):
    @staticmethod
    def _blocks(headers):
        bits = []
        for header in headers:
            bits += [(header >> k) & 1 for k in range(HEADER_BITS)] + [0] * (BLOCK_BITS - HEADER_BITS)
        return np.array(bits, dtype=np.uint8)

    def test_data_block_where_control_is_due(self):
        # plan, framing: a data block where the control block is due is a frame error, and
        # framing waits for the next control block
        frame = [CONTROL_HEADER] + [DATA_HEADER] * (FRAME_BLOCKS - 1)
        headers = [DATA_HEADER] * 10 + frame + [DATA_HEADER] * FRAME_BLOCKS + frame + [CONTROL_HEADER, DATA_HEADER]
        trace = lane_front_end(self._blocks(headers))
        starts = [lane_frame.start_bit // BLOCK_BITS for lane_frame in trace.frames]
        self.assertEqual(starts, [10, 10 + 2 * FRAME_BLOCKS])
        self.assertEqual([text for _, text in trace.events], ["data block where a control block is due"])

    def test_control_block_out_of_place(self):
        frame = [CONTROL_HEADER] + [DATA_HEADER] * (FRAME_BLOCKS - 1)
        headers = [DATA_HEADER] * 10 + frame[:20] + frame + [CONTROL_HEADER, DATA_HEADER]
        trace = lane_front_end(self._blocks(headers))
        self.assertEqual([lane_frame.start_bit // BLOCK_BITS for lane_frame in trace.frames], [30])
        self.assertEqual([text for _, text in trace.events], ["control block out of place"])


class LockInterruptTest(unittest.TestCase):
    def test_enables_of_the_picture_before(self):
        # bit 5 takes effect at a picture start, and losses in one lane word share a pulse
        result = Result([], enables=[(100, 0x20), (400, 0x1F)],
                        lock_losses=[(50, 0), (150, 1), (150, 2), (300, 3), (500, 0)])
        self.assertEqual(lock_loss_interrupts(result),
                         [(50, 0b0001, False), (150, 0b0110, True), (300, 0b1000, True), (500, 0b0001, False)])

    def test_loss_of_a_lane(self):
        frame = [CONTROL_HEADER] + [DATA_HEADER] * (FRAME_BLOCKS - 1)
        headers = frame + frame[:10] + [0b0000, 0b1111, 0b0101, 0b1010] + frame[14:]
        trace = lane_front_end(LaneFramingTest._blocks(headers))
        self.assertEqual(trace.events, [((FRAME_BLOCKS + 13) * BLOCK_BITS // WORD_BITS, "lock loss")])


class PictureStartTest(unittest.TestCase):
    @staticmethod
    def _parser(active=None):
        parser = Parser(Result([]))
        parser.active = active
        parser.slot((0, 0, 0, 0), False, 0)
        return parser

    @staticmethod
    def _send(parser, header, length):
        for slot in [header] + [bytes((0xA5, 0x5A, 0x0F, 0x0F))] * ((length + 3) // 4):
            parser.slot(tuple(slot), False, 0)

    def test_start_flag_with_invalid_parameters(self):
        # passed over by its length, and only a picture start counts a dropped picture
        parser = self._parser()
        for b0, b1 in ((0x10, 0x80), (0x10, 0xC5), (0x10, 0xA0), (0x10, 0xE3), (0x13, 0xE0)):
            self._send(parser, packet_header(b0, b1, 9), 9)
        self.assertEqual((parser.mode, parser.result.config_errors, parser.picture), ("idle", 0, -1))
        self._send(parser, packet_header(0x10, 0xE0, 9), 9)
        self.assertEqual((parser.mode, parser.result.config_errors, parser.picture), ("idle", 1, 0))

    def test_start_flag_between_lines(self):
        # judged by the active parameters and skipped, with the pending ones left waiting
        active = Params(128, 1, 8, 2)
        parser = self._parser(active)
        parser.pending = Params(256, 1, 4, 4)
        for b1 in (0xC1, 0x80, 0x8F):
            parser.mode = "idle"
            parser.slot(tuple(packet_header(0x10, b1, 8)), False, 0)
            self.assertEqual(parser.mode, "skip")
        parser.mode = "idle"
        parser.pending = None
        parser.slot(tuple(packet_header(0x10, 0xC5, 8)), False, 0)
        self.assertEqual((parser.active, parser.result.config_errors, parser.result.enables), (active, 0, []))


if __name__ == "__main__":
    unittest.main()
