import numpy as np

HASH_A_POLY = 0x04C11DB7
HASH_B_POLY = 0x1EDC6F41


def _msb_table(poly):
    table = []
    for byte in range(256):
        value = byte << 24
        for _ in range(8):
            value = ((value << 1) ^ poly) if value & 0x80000000 else value << 1
            value &= 0xFFFFFFFF
        table.append(value)
    return table


def _lsb_table(poly):
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ poly if value & 1 else value >> 1
        table.append(value)
    return table


_TABLE_A = _msb_table(HASH_A_POLY)
_TABLE_B = _msb_table(HASH_B_POLY)
_TABLE_FCS = _lsb_table(0xEDB88320)
_TABLE_A_NP = np.array(_TABLE_A, dtype=np.uint32)
_TABLE_B_NP = np.array(_TABLE_B, dtype=np.uint32)


def crc32_eth(data):
    # reflected crc-32 as sent in the fcs, init and final xor all ones
    value = 0xFFFFFFFF
    for byte in data:
        value = (value >> 8) ^ _TABLE_FCS[(value ^ byte) & 0xFF]
    return value ^ 0xFFFFFFFF


def fcs_bytes(data):
    return crc32_eth(data).to_bytes(4, "little")


def fcs_ok(frame):
    return len(frame) >= 4 and fcs_bytes(frame[:-4]) == bytes(frame[-4:])


def crc8(data):
    value = 0
    for byte in data:
        value ^= byte
        for _ in range(8):
            value = ((value << 1) ^ 0x07) & 0xFF if value & 0x80 else (value << 1) & 0xFF
    return value


def _crc_msb(table, data):
    value = 0xFFFFFFFF
    for byte in data:
        value = ((value << 8) & 0xFFFFFFFF) ^ table[((value >> 24) ^ byte) & 0xFF]
    return value


def hash_a(sid):
    return _crc_msb(_TABLE_A, sid)


def hash_b(sid):
    return _crc_msb(_TABLE_B, sid)


def sid_hashes(sid):
    a = hash_a(sid)
    b = hash_b(sid)
    bucket = a & 0x7FF
    g0 = (a >> 11) & 0x1FFF
    g1 = b & 0x1FFF
    g2 = (b >> 13) & 0x1FFF
    g3 = ((b >> 26) << 7) | (a >> 25)
    return bucket, (g0, g1, g2, g3)


def _crc_msb_np(table, sids):
    value = np.full(sids.shape[0], 0xFFFFFFFF, dtype=np.uint32)
    for column in range(sids.shape[1]):
        index = ((value >> np.uint32(24)) ^ sids[:, column].astype(np.uint32)) & np.uint32(0xFF)
        value = (value << np.uint32(8)) ^ table[index]
    return value


def sid_hashes_np(sids):
    a = _crc_msb_np(_TABLE_A_NP, sids)
    b = _crc_msb_np(_TABLE_B_NP, sids)
    buckets = (a & np.uint32(0x7FF)).astype(np.int64)
    hashes = np.empty((sids.shape[0], 4), dtype=np.int64)
    hashes[:, 0] = (a >> np.uint32(11)) & np.uint32(0x1FFF)
    hashes[:, 1] = b & np.uint32(0x1FFF)
    hashes[:, 2] = (b >> np.uint32(13)) & np.uint32(0x1FFF)
    hashes[:, 3] = ((b >> np.uint32(26)) << np.uint32(7)) | (a >> np.uint32(25))
    return buckets, hashes
