import random

import numpy as np

from olinda.crc import crc8, crc32_eth, fcs_bytes, hash_a, hash_b, sid_hashes, sid_hashes_np

CHECK = b"123456789"


def bitwise_crc32_msb(poly, data):
    value = 0xFFFFFFFF
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = (value >> 31 & 1) ^ (byte >> bit & 1)
            value = (value << 1) & 0xFFFFFFFF
            if feedback:
                value ^= poly
    return value


def test_fcs_check_value():
    # reflected form as sent in the fcs, initial value and final xor all ones
    assert crc32_eth(CHECK) == 0xCBF43926


def test_fcs_residue():
    frame = bytes(range(60))
    assert crc32_eth(frame + fcs_bytes(frame)) == 0x2144DF1C


def test_fcs_byte_order():
    assert fcs_bytes(CHECK) == bytes([0x26, 0x39, 0xF4, 0xCB])


def test_tag_check_byte():
    # poly 0x07, init 0, no reflection, no final xor
    assert crc8(CHECK) == 0xF4
    assert crc8(b"") == 0
    assert crc8(b"\x80") == 0x89


def test_hash_a_check_value():
    # same parameters as the non-reflected crc-32 without final xor
    assert hash_a(CHECK) == 0x0376E6E7


def test_hashes_against_bitwise():
    rng = random.Random(3)
    for _ in range(100):
        sid = bytes(rng.getrandbits(8) for _ in range(16))
        assert hash_a(sid) == bitwise_crc32_msb(0x04C11DB7, sid)
        assert hash_b(sid) == bitwise_crc32_msb(0x1EDC6F41, sid)


def test_hash_fields():
    sid = bytes.fromhex("fc000000000100000000000000000001")
    a = bitwise_crc32_msb(0x04C11DB7, sid)
    b = bitwise_crc32_msb(0x1EDC6F41, sid)
    bucket, slots = sid_hashes(sid)
    assert bucket == a & 0x7FF
    assert slots[0] == (a >> 11) & 0x1FFF
    assert slots[1] == b & 0x1FFF
    assert slots[2] == (b >> 13) & 0x1FFF
    assert slots[3] == ((b >> 26) << 7) | (a >> 25)
    assert max(slots) < 8192


def test_vectorized_hashes_match():
    rng = np.random.default_rng(4)
    sids = rng.integers(0, 256, size=(500, 16), dtype=np.uint8)
    buckets, hashes = sid_hashes_np(sids)
    for index in range(500):
        bucket, slots = sid_hashes(bytes(sids[index]))
        assert bucket == buckets[index]
        assert tuple(slots) == tuple(hashes[index])
