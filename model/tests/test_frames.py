from olinda.crc import crc8, fcs_ok
from olinda.frames import (ETH_QINQ, ETH_VLAN, NH_HBH, egress_tag, ethernet, hmac_tlv, ingress_tag,
                           options_header, pad, phy_wire, record, srh, srv6_frame, telemetry_tlv,
                           with_fcs)

SID = bytes.fromhex("fc000000000100000000000000000001")


def test_smallest_srv6_frame():
    frame = with_fcs(srv6_frame(SID))
    assert len(frame) == 82
    assert frame[12:14] == b"\x86\xdd"
    assert frame[18:20] == (24).to_bytes(2, "big")
    assert frame[20] == 43
    assert frame[38:54] == SID
    assert frame[54:62] == bytes([59, 2, 4, 0, 0, 0, 0, 0])
    assert fcs_ok(frame)


def test_vlan_tags():
    frame = ethernet(b"\x60", vlans=((ETH_QINQ, 0x0064), (ETH_VLAN, 0x0FFF)))
    assert frame[12:22] == bytes.fromhex("88a800648100 0fff 86dd".replace(" ", ""))


def test_srh_lengths():
    header = srh([SID] * 3, pad(8))
    assert len(header) == 64 and header[1] == 7 and header[4] == 2 and header[3] == 2


def test_options_header_padding():
    header = options_header(43, b"\x05\x02\x00\x00")
    assert len(header) == 8 and header[1] == 0
    assert header[6:] == b"\x04\x00"
    assert len(options_header(0, bytes(7))) == 16


def test_padding():
    assert pad(1) == b"\x00"
    assert pad(2) == b"\x04\x00"
    assert pad(7) == b"\x04\x05" + bytes(5)


def test_hmac_tlv_is_8n():
    value = hmac_tlv()
    assert len(value) == 40 and value[0] == 5 and value[1] == 38


def test_telemetry_tlv():
    value = telemetry_tlv([record(node_id=1)], free_slots=2, tlv_type=0xFC, domain=0x1234)
    assert len(value) == 8 + 48
    assert value[:8] == bytes([0xFC, 54, 0x10, 1, 2, 0, 0x12, 0x34])


def test_record_layout():
    value = record(node_id=0xBEEF, port=5, queue=3, record_byte=0x42, depth=0x1234, flags=0xC0,
                   seconds=0x01020304, nanoseconds=0x05060708)
    assert value == bytes.fromhex("beef ac 42 1234 00 c0 01020304 05060708".replace(" ", ""))


def test_tags():
    tag = egress_tag(queue=5, skip=True, depth=0x1234, arrival=0xABCDEF)
    assert tag[:7] == bytes([0xA1, 0xB0, 0x12, 0x34, 0xAB, 0xCD, 0xEF])
    assert tag[7] == crc8(tag[:7])
    tag = ingress_tag(True, False, 0x12, 999999999)
    assert tag[0] == 0xB1 and tag[1] == 0x80 and tag[7] == crc8(tag[:7])


def test_options_chain():
    frame = srv6_frame(SID, options=[(NH_HBH, options_header(0)), (60, options_header(0))])
    assert frame[20] == 0
    assert frame[54] == 60 and frame[62] == 43
    assert frame[70:73] == bytes([59, 2, 4])


def test_phy_wire():
    assert phy_wire(b"\x01")[:8] == bytes([0x55] * 7 + [0xD5])
