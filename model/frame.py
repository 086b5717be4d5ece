import numpy as np

LANES = 4
WORD_BITS = 12
HEADER_BITS = 4
BLOCK_PAYLOAD_BITS = 128
BLOCK_BITS = HEADER_BITS + BLOCK_PAYLOAD_BITS
FRAME_BLOCKS = 40
FRAME_BITS = FRAME_BLOCKS * BLOCK_BITS
FRAME_WORDS = FRAME_BITS // WORD_BITS
FRAME_PAYLOAD_BITS = FRAME_BLOCKS * BLOCK_PAYLOAD_BITS
FRAME_SYMBOLS = 512
CODEWORD_SYMBOLS = 508
DATA_SYMBOLS = 500
FRAME_DATA_BITS = 5000
FRAME_SLOTS = 625

# hdr[3:0], bit 0 first on the line
DATA_HEADER = 0b0011
CONTROL_HEADER = 0b1100

MTP_SLOTS = 64
MTP_SYNC = 0xC5
MAX_STREAM_SLOTS = 36

CLK_LN_NS = 1.0 / 1.125
SLOT_NS = FRAME_WORDS * CLK_LN_NS / FRAME_SLOTS
DSI_WORD_NS = 4.0

_SYMBOL_WEIGHTS = (1 << np.arange(10)).astype(np.int64)


def bits_from_bytes(data):
    return np.unpackbits(np.frombuffer(bytes(data), dtype=np.uint8), bitorder="little")


def bytes_from_bits(bits):
    return np.packbits(np.asarray(bits, dtype=np.uint8), bitorder="little").tobytes()


def symbols_from_bits(bits):
    return (np.asarray(bits, dtype=np.int64).reshape(-1, 10) @ _SYMBOL_WEIGHTS).tolist()


def bits_from_symbols(symbols):
    values = np.asarray(symbols, dtype=np.int64)
    return ((values[:, None] >> np.arange(10)) & 1).astype(np.uint8).reshape(-1)


def payload_bit_offset(q):
    return (q // BLOCK_PAYLOAD_BITS) * BLOCK_BITS + HEADER_BITS + q % BLOCK_PAYLOAD_BITS


def codeword_of_symbol(symbol):
    return symbol % 2, symbol // 2


def symbol_of_codeword(codeword, position):
    return 2 * position + codeword


def nibble_check(b0, b1, b2, b3):
    check = 0
    for nibble in (b0 & 15, b0 >> 4, b1 & 15, b1 >> 4, b2 & 15, b2 >> 4, b3 & 15):
        check ^= nibble
    return check


def packet_header(b0, b1, length):
    b2 = length & 0xFF
    b3 = (length >> 8) & 0xF
    b3 |= nibble_check(b0, b1, b2, b3) << 4
    return bytes((b0, b1, b2, b3))


def chunk_header(number, slice_index, length, picture_start=False, row_start=False, line_start=False):
    b0 = 0x10 | (number & 0xF)
    b1 = (int(picture_start) << 7) | (int(row_start) << 6) | (int(line_start) << 5) | (slice_index & 0xF)
    return packet_header(b0, b1, length)


def mtp_header(first, count):
    return bytes((MTP_SYNC, first, count, MTP_SYNC ^ first ^ count))


def slots_for(length):
    return (length + 3) // 4
