# ----------------------------------------------------------------------------
# crc.py : flit CRC-64, table and bit-serial forms
# ----------------------------------------------------------------------------

POLY = 0x42F0E1EBA9EA3693
MASK = (1 << 64) - 1
CRC_BITS = 1936


def crc64_serial(bits):
    state = MASK
    for bit in bits:
        feedback = ((state >> 63) & 1) ^ (bit & 1)
        state = (state << 1) & MASK
        if feedback:
            state ^= POLY
    return state ^ MASK


def _reverse8(value):
    result = 0
    for i in range(8):
        if value & (1 << i):
            result |= 1 << (7 - i)
    return result


def _make_table():
    table = []
    for index in range(256):
        state = index << 56
        for _ in range(8):
            if state & (1 << 63):
                state = ((state << 1) & MASK) ^ POLY
            else:
                state = (state << 1) & MASK
        table.append(state)
    return table


_TABLE = _make_table()
_REVERSED = [_reverse8(i) for i in range(256)]


def crc64_bytes(data):
    # Flit bits go in ascending order, so each byte enters bit 0 first.
    state = MASK
    for byte in data:
        index = ((state >> 56) ^ _REVERSED[byte]) & 0xFF
        state = ((state << 8) & MASK) ^ _TABLE[index]
    return state ^ MASK


def flit_bits(data, count):
    return [(data[i // 8] >> (i % 8)) & 1 for i in range(count)]
