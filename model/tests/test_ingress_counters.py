from olinda.case import Case
from olinda.counters import Counters
from olinda.egress import EgressConfig, LookupResult, egress
from olinda.frames import egress_tag, ethernet, phy_wire, srv6_frame, with_fcs
from olinda.ingress import chip_expected, ingress

SID = bytes.fromhex("fc000000000100000000000000000001")


def test_ingress_forwards_unchanged():
    frame = with_fcs(ethernet(bytes(50), ethertype=0x0800))
    result = ingress(phy_wire(frame))
    assert result.forwarded and result.frame == frame and result.time_valid
    assert chip_expected(result) == bytes([0xB1]) + bytes(7) + frame


def test_short_preamble_is_accepted():
    frame = with_fcs(ethernet(bytes(50)))
    assert ingress(bytes([0x55, 0x55, 0xD5]) + frame).frame == frame


def test_no_sfd_is_dropped():
    result = ingress(bytes([0x55] * 72))
    assert not result.forwarded and result.framing_error
    assert not ingress(bytes([0x55] * 7 + [0xD4]) + bytes(64)).forwarded


def test_counter_addresses():
    counters = Counters()
    frame = with_fcs(srv6_frame(SID))
    wire = egress_tag() + frame
    result = egress(wire, -1, EgressConfig(port=2), lambda sid: LookupResult("hit", 7, 1))
    counters.egress(2, wire, -1, result, {SID: 7})
    reads = dict(counters.reads())
    assert reads[0x010000 + 0x100 * 8 + 0] == 1
    assert reads[0x010000 + 0x100 * 8 + 8] == 82
    assert reads[0x010000 + 0x100 * 2 + 8 * 8] == 1
    assert reads[0x010000 + 0x100 * 2 + 8 * 9] == 106
    assert reads[0x011000 + 0x100 * 2] == 1
    assert reads[0x400000 + 16 * 7] == 1
    assert reads[0x400000 + 16 * 7 + 4] == 106


def test_case_register_lines():
    case = Case("unit", egress_mask=0x05, node_id=0x1234, tlv_type=0x7C, domain=0xBEEF,
                seconds=0x123456789ABC, nanoseconds=5)
    case.load({SID: 0x85})
    lines = case.regs_pre()
    assert (0, 0x000010, 0x105) in lines
    assert (0, 0x000018, 0xBEEF007C) in lines
    assert lines[-4:] == [(0, 0x108, 0x1234), (0, 0x10C, 0x56789ABC), (0, 0x110, 5), (0, 0x100, 1)]
    assert (0, 0x300000, 0x85) in lines
