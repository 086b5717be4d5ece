import numpy as np

CRC_SEED = 0xFFFF
CRC_REFLECTED_POLY = 0x8408

# data bit k of the header contributes this parity pattern to ECC bits 5:0
ECC_COLUMNS = (
    0x07, 0x0B, 0x0D, 0x0E, 0x13, 0x15, 0x16, 0x19, 0x1A, 0x1C, 0x23, 0x25,
    0x26, 0x29, 0x2A, 0x2C, 0x31, 0x32, 0x34, 0x38, 0x1F, 0x2F, 0x37, 0x3B,
)

SCRAMBLER_BITS = 23
SCRAMBLER_MASK = (1 << SCRAMBLER_BITS) - 1
SCRAMBLER_TAPS = (22, 20, 15, 7, 4, 1)
FRAME_DATA_BITS = 5000


def crc16(data, seed=CRC_SEED):
    crc = seed
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ CRC_REFLECTED_POLY
            else:
                crc >>= 1
    return crc


def dsi_ecc(header24):
    ecc = 0
    for k in range(24):
        if (header24 >> k) & 1:
            ecc ^= ECC_COLUMNS[k]
    return ecc


def scrambler_seed(lane):
    return 0x7FFFF0 + lane


def scrambler_step(state):
    feedback = 0
    for tap in SCRAMBLER_TAPS:
        feedback ^= (state >> tap) & 1
    return ((state << 1) & SCRAMBLER_MASK) | feedback


def scrambler_key(lane, length=FRAME_DATA_BITS):
    state = scrambler_seed(lane)
    key = np.zeros(length, dtype=np.uint8)
    for k in range(length):
        key[k] = (state >> (SCRAMBLER_BITS - 1)) & 1
        state = scrambler_step(state)
    return key


FRAME_KEYS = [scrambler_key(lane) for lane in range(4)]
