#!/usr/bin/env python3
"""Writes the rewriter's directed unit cases in the case-file format.

Frames are built field by field here, and the expected output of each is written
from the edit that the builder knows it asked for, not by parsing the frame.
"""
import argparse
import os
import sys
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from olinda.egress import EgressConfig, LookupResult, egress  # noqa: E402

NODE_ID = 0x5A17
TLV_TYPE = 0xFC
DOMAIN = 0x0042
RECORD_BASE = 0x30
MTU = 2000
TRAFFIC_START_NS = 1000
WINDOW = 256

INSERT, APPEND, TAG_ERROR, CHIP_SKIP, DISABLED, NOT_IPV6, NOT_SRV6, BEYOND_WINDOW = range(8)
BAD_HDR_EXT_LEN, BAD_SEGMENTS_LEFT, TLV_OVERRUN, PAD1_RUN, PADDING_LONG = range(8, 13)
BAD_TELEMETRY_TLV, TRUNCATED, LOOKUP_ECC, LOOKUP_MISS, PROFILE_OFF, TLV_FULL, MTU_CODE = range(13, 20)
FILL, SLOT_NOT_EMPTY = 24, 25


def crc8(data):
    value = 0
    for byte in data:
        value ^= byte
        for _ in range(8):
            value = ((value << 1) ^ 0x07) & 0xFF if value & 0x80 else (value << 1) & 0xFF
    return value


def fcs(data):
    return zlib.crc32(bytes(data)).to_bytes(4, "little")


def tag(queue=0, skip=False, depth=0, first=0xA1, check=None):
    head = bytes([first, queue << 5 | (0x10 if skip else 0), depth >> 8, depth & 0xFF, 0x12, 0x34, 0x56])
    return head + bytes([crc8(head) if check is None else check])


def sid(index):
    return bytes.fromhex("fc00000000aa") + index.to_bytes(2, "big") + bytes(7) + b"\x01"


HIT = [sid(i) for i in range(64)]
MISS = [sid(0x100 + i) for i in range(16)]
OFF = sid(0x200)


def profile_of(index):
    return 1 | ((RECORD_BASE + index) & 0xFF) << 1


def filler(length, seed=0):
    return bytes((seed * 31 + i * 7 + 3) & 0xFF for i in range(length))


def pad1():
    return b"\x00"


def padn(length):
    return bytes([4, length]) + bytes(length)


def tlv(kind, data):
    return bytes([kind, len(data)]) + bytes(data)


def pad(count):
    return b"" if count == 0 else pad1() if count == 1 else padn(count - 2)


def hmac(key=0x01020304):
    return tlv(5, bytes([0, 0]) + key.to_bytes(4, "big") + filler(32, key & 0xFF))


def telemetry(records, free, version=1, length=None):
    body = bytes([TLV_TYPE, 6 + 16 * (records + free) if length is None else length, version << 4,
                  records, free, 0, DOMAIN >> 8, DOMAIN & 0xFF])
    for index in range(records):
        body += bytes([0x01, index, 0x20, index, 0, index, 0, 0x80]) + filler(8, index)
    return body + bytes(16 * free)


class Frame:
    """One srv6 frame and the offsets that its rewrite needs."""

    def __init__(self, active, segments=1, vlans=0, options=(), tlvs=b"", telemetry_at=None,
                 payload=b"", segments_left=None, hdr_ext_len=None, last_entry=None,
                 routing_type=4, payload_length=None, version=6):
        eth = bytes.fromhex("020000000001020000000002")
        for index in range(vlans):
            eth += bytes([0x81, 0x00, 0x00, 10 + index])
        eth += b"\x86\xdd"
        self.l2 = len(eth)
        segment_list = b"".join(HIT[40 + i] for i in range(segments - 1)) + active
        if segments_left is None:
            segments_left = segments - 1
        srh_length = 8 + len(segment_list) + len(tlvs)
        if hdr_ext_len is None:
            hdr_ext_len = srh_length // 8 - 1
        if last_entry is None:
            last_entry = segments - 1
        srh = bytes([59, hdr_ext_len, routing_type, segments_left, last_entry, 0, 0, 0]) + segment_list + tlvs
        chain = b""
        kinds = [kind for kind, _ in options] + [43]
        for index, (kind, data) in enumerate(options):
            header = bytes([kinds[index + 1], (len(data) + 2) // 8 - 1]) + data
            chain += header
        extension = chain + srh
        first = kinds[0]
        if payload_length is None:
            payload_length = len(extension) + len(payload)
        ip = bytes([version << 4, 0, 0, 0]) + payload_length.to_bytes(2, "big") + bytes([first, 64])
        ip += bytes.fromhex("20010db8000000000000000000000099") + active
        self.srh = self.l2 + 40 + len(chain)
        self.segment_end = self.srh + 8 + len(segment_list)
        self.telemetry = None if telemetry_at is None else self.segment_end + telemetry_at
        self.payload_length = payload_length
        self.bytes = eth + ip + extension + payload
        self.frame = self.bytes + fcs(self.bytes)


class Case:
    def __init__(self, name, egress_mask=0x3F, transit=False):
        self.name = name
        self.egress_mask = egress_mask
        self.transit = transit
        self.inputs = [[] for _ in range(6)]
        self.outputs = [[] for _ in range(6)]
        self.growth = [0] * 6
        self.sids = {}
        for index, value in enumerate(HIT):
            self.sids[value] = profile_of(index)
        self.sids[OFF] = profile_of(0) & ~1
        self.events = []
        self.model_check = False
        self.latency = [[] for _ in range(6)]

    def add(self, port, wire, outcome, frame=None, queue=0, depth=0, rx_error=-1, gap=None):
        if gap is None:
            gap = 12 + self.growth[port]
        self.inputs[port].append((gap, bytes(wire), rx_error))
        self.growth[port] = 0
        body = bytes(wire[8:])
        if len(wire) <= 8:
            return
        # event flags: input error, length mismatch of a rewrite, port abort, ALLOC_CUT
        input_error = 0 <= rx_error < len(wire) or len(body) < 4 or fcs(body[:-4]) != body[-4:]
        if outcome not in (INSERT, APPEND, FILL):
            self.outputs[port].append((body, -1, 0, outcome, int(input_error)))
            self.compare_model(port, wire, rx_error)
            return
        out = bytearray(body[:-4])
        grow = {INSERT: 24, APPEND: 16, FILL: 0}[outcome]
        self.growth[port] = grow
        record = bytes([NODE_ID >> 8, NODE_ID & 0xFF, port << 5 | queue << 2,
                        (self.sids[active_of(frame)] >> 1) & 0xFF, depth >> 8, depth & 0xFF]) + bytes(10)
        out[frame.l2 + 4:frame.l2 + 6] = (frame.payload_length + grow).to_bytes(2, "big")
        out[frame.srh + 1] += grow // 8
        if outcome == INSERT:
            point = frame.segment_end
            inserted = bytes([TLV_TYPE, 22, 0x10, 1, 0, 0, DOMAIN >> 8, DOMAIN & 0xFF]) + record
            stamp = point + 15
            out[point:point] = inserted
        elif outcome == APPEND:
            records = out[frame.telemetry + 3]
            point = frame.telemetry + 8 + 16 * records
            out[frame.telemetry + 1] += 16
            out[frame.telemetry + 3] += 1
            stamp = point + 7
            out[point:point] = record
        else:
            records = out[frame.telemetry + 3]
            point = frame.telemetry + 8 + 16 * records
            out[frame.telemetry + 3] += 1
            out[frame.telemetry + 4] -= 1
            stamp = point + 7
            out[point:point + 16] = record
        mismatch = len(body) - 4 != frame.l2 + 40 + frame.payload_length
        error = input_error or mismatch
        crc = zlib.crc32(bytes(out)) ^ (0xFFFFFFFF if error else 0)
        self.outputs[port].append((bytes(out) + crc.to_bytes(4, "little"), stamp, 2 if error else 1, outcome,
                                   int(input_error) | int(mismatch) << 1))
        self.compare_model(port, wire, rx_error)

    def compare_model(self, port, wire, rx_error):
        # the frame the builder expects must be the model's too
        if not self.model_check:
            return
        config = EgressConfig(port=port, enabled=bool(self.egress_mask >> port & 1), node_id=NODE_ID,
                              tlv_type=TLV_TYPE, domain=DOMAIN, transit=self.transit)

        def lookup(value):
            if value in self.sids:
                return LookupResult("hit", list(self.sids).index(value), self.sids[value])
            return LookupResult("miss")

        result = egress(wire, rx_error, config, lookup)
        data, stamp, mode, outcome = self.outputs[port][-1][:4]
        if (result.frame, result.stamp_offset, result.fcs_mode, result.outcome) != (data, stamp, mode, outcome):
            raise SystemExit("%s port %d frame %d: the model gives outcome %d, stamp offset %d, %d bytes, "
                             "the builder outcome %d, stamp offset %d, %d bytes"
                             % (self.name, port, len(self.outputs[port]) - 1, result.outcome,
                                result.stamp_offset, len(result.frame), outcome, stamp, len(data)))

    def stop(self, port, wire, outcome, frame, at, started, gap=None):
        # the chip link clock stops at byte `at` of this frame and returns 20 us later, so the
        # frame is dropped, or cut with a stomped fcs when its output had started
        start = sum(gap + len(data) for gap, data, _ in self.inputs[port])
        count = len(self.outputs[port])
        self.add(port, wire, outcome, frame, gap=gap)
        start += self.inputs[port][-1][0]
        stop_ns = TRAFFIC_START_NS + 8 * (start + at)
        self.events += [(stop_ns, "clock_stop", 6 + port), (stop_ns + 20000, "clock_start", 6 + port)]
        if started:
            data, stamp, _, code, flags = self.outputs[port][-1]
            crc = zlib.crc32(data[:-4]) ^ 0xFFFFFFFF
            self.outputs[port][-1] = (data[:-4] + crc.to_bytes(4, "little"), stamp, 2, code, flags | 4, True)
        else:
            del self.outputs[port][count:]
        # the next frame starts after the port is released, 100 us after the clock returns
        self.growth[port] = 20000

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        if self.events:
            save(folder, "events.txt", ["%d %s %d" % event for event in sorted(self.events)])
        lines = ["0 000010 %08x" % self.egress_mask, "0 000014 %08x" % NODE_ID,
                 "0 000018 %08x" % (DOMAIN << 16 | TLV_TYPE)]
        if self.transit:
            lines.append("0 000048 00000001")
        for slot, (value, word) in enumerate(self.sids.items()):
            for index in range(4):
                lines.append("0 %06x %s" % (0x040000 + 4 * index, value[4 * index:4 * index + 4].hex()))
            lines.append("0 %06x %08x" % (0x200000 + 4 * slot, 0x80000000 | slot))
            lines.append("0 %06x %08x" % (0x300000 + 4 * slot, word))
        save(folder, "regs_pre.txt", lines)
        for port in range(6):
            lines = []
            for gap, wire, rx_error in self.inputs[port]:
                lines += ["%d %d %d" % (gap, len(wire), rx_error), " ".join("%02x" % b for b in wire)]
            save(folder, "in_chip%d.txt" % port, lines)
            lines = []
            for data, stamp, mode, outcome, _, *cut in self.outputs[port]:
                length = -len(data) if cut else len(data)
                lines += ["%d %d %d %d" % (length, stamp, mode, outcome), " ".join("%02x" % b for b in data)]
            save(folder, "out_phy%d.txt" % port, lines)
            save(folder, "flags_phy%d.txt" % port, ["%d" % output[4] for output in self.outputs[port]])
            if self.latency[port]:
                save(folder, "latency_phy%d.txt" % port, ["%d %d %s" % row for row in self.latency[port]])


def active_of(frame):
    start = frame.l2 + 24
    return bytes(frame.bytes[start:start + 16])


def save(folder, name, lines):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def expect_rewrite(frame, grow):
    # outcome the specification gives for a well-formed header that hits an enabled profile
    if frame.srh + 8 * (frame.bytes[frame.srh + 1] + 1) > WINDOW:
        return BEYOND_WINDOW
    if 40 + frame.payload_length + grow > MTU:
        return MTU_CODE
    return INSERT if grow == 24 else APPEND


# cases

def case_insert():
    case = Case("d_insert")
    index = 0
    for vlans in (0, 1, 2):
        for segments in (1, 2, 3, 6):
            for tlvs in (b"", tlv(0x80, filler(6, 1)), pad1() + tlv(0x81, filler(4)) + pad1()):
                frame = Frame(HIT[index], segments, vlans, tlvs=tlvs, payload=filler(index * 5, index))
                case.add(index % 6, tag(index % 8, depth=0x100 + index) + frame.frame, INSERT, frame,
                         queue=index % 8, depth=0x100 + index)
                index += 1
    return case


def case_append():
    case = Case("d_append")
    index = 0
    # lead-in before the telemetry tlv moves its records to every byte lane
    for lead in (b"", padn(0) + tlv(0x90, b"") + pad1(), pad1() + padn(0), tlv(0x91, filler(4)),
                 pad1() + tlv(0x90, b"") + pad1() + padn(3)):
        for records, free in ((0, 1), (1, 0), (2, 3), (6, 0), (0, 6)):
            tail = b""
            total = len(lead) + 8 + 16 * (records + free)
            if total % 8:
                tail = padn(8 - total % 8 - 2) if 8 - total % 8 >= 2 else pad1()
            tlvs = lead + telemetry(records, free) + tail
            frame = Frame(HIT[index], 1 + index % 3, index % 3, tlvs=tlvs, telemetry_at=len(lead),
                          payload=filler(17 + index, index))
            case.add(index % 6, tag(index % 8, depth=index * 257) + frame.frame, APPEND, frame,
                     queue=index % 8, depth=index * 257)
            index += 1
    # foreign tlv behind our tlv moves with the record
    frame = Frame(HIT[30], 2, tlvs=telemetry(1, 1) + tlv(0x84, filler(6)), telemetry_at=0, payload=filler(64))
    case.add(0, tag() + frame.frame, APPEND, frame)
    return case


def case_vlans():
    case = Case("d_vlan")
    for vlans in (0, 1, 2):
        frame = Frame(HIT[vlans], 1, vlans, payload=filler(40))
        case.add(vlans, tag() + frame.frame, INSERT, frame)
    # third tag
    frame = Frame(HIT[3], 1, 3)
    case.add(3, tag() + frame.frame, NOT_IPV6)
    return case


def case_malformed():
    case = Case("d_malformed")
    forms = [
        (NOT_IPV6, Frame(HIT[0], version=4)),
        (NOT_SRV6, Frame(HIT[0], routing_type=2)),
        (NOT_SRV6, Frame(HIT[0], options=[(60, bytes(6)), (0, bytes(6))])),
        (NOT_SRV6, Frame(HIT[0], options=[(0, bytes(6)), (0, bytes(6))])),
        (BAD_HDR_EXT_LEN, Frame(HIT[0], 2, hdr_ext_len=3)),
        (BAD_SEGMENTS_LEFT, Frame(HIT[0], 2, segments_left=2)),
        (TLV_OVERRUN, Frame(HIT[0], tlvs=padn(5) + bytes([0x30]))),
        (TLV_OVERRUN, Frame(HIT[0], tlvs=tlv(0x30, filler(4)) + bytes([0x31, 1]))),
        (TLV_OVERRUN, Frame(HIT[0], tlvs=padn(2) + bytes([0x31, 5, 1, 2]))),
        (PAD1_RUN, Frame(HIT[0], tlvs=padn(0) + pad1() + pad1() + padn(2))),
        (PADDING_LONG, Frame(HIT[0], tlvs=padn(6))),
        (PADDING_LONG, Frame(HIT[0], tlvs=pad1() + padn(4) + pad1())),
        (PADDING_LONG, Frame(HIT[0], tlvs=padn(3) + pad1() + padn(0) + tlv(0x22, filler(6)))),
        (BAD_TELEMETRY_TLV, Frame(HIT[0], tlvs=telemetry(1, 0) + telemetry(1, 0))),
        (BAD_TELEMETRY_TLV, Frame(HIT[0], tlvs=telemetry(1, 0, version=2))),
        (BAD_TELEMETRY_TLV, Frame(HIT[0], tlvs=telemetry(1, 0, length=38) + padn(14))),
        (BAD_TELEMETRY_TLV, Frame(HIT[0], tlvs=tlv(TLV_TYPE, bytes(4)) + padn(0))),
        (LOOKUP_MISS, Frame(MISS[0])),
        (PROFILE_OFF, Frame(OFF)),
        (NOT_SRV6, Frame(HIT[0], options=[(0, bytes(6))], routing_type=3)),
    ]
    for index, (outcome, frame) in enumerate(forms):
        case.add(index % 6, tag() + frame.frame, outcome)
        # a good frame after each, so state does not leak
        good = Frame(HIT[index + 1], payload=filler(index))
        case.add(index % 6, tag() + good.frame, INSERT, good)
    return case


def case_hmac():
    # hmac tlv at every offset modulo 8 from the srh start, on both word phases of the srh
    case = Case("d_hmac")
    index = 0
    for vlans in (0, 1, 2):
        for segments in (1, 2):
            for lead in range(9):
                before = pad(lead) if lead < 8 else tlv(0x80, filler(6, lead))
                tlvs = before + hmac(index) + pad((-lead) % 8)
                frame = Frame(HIT[index % 40], segments, vlans, tlvs=tlvs, payload=filler(index % 23, index))
                if lead % 8:
                    case.add(index % 6, tag() + frame.frame, TLV_OVERRUN)
                else:
                    case.add(index % 6, tag() + frame.frame, INSERT, frame)
                index += 1
    # behind a pad1 as the walk's second start, behind our tlv, and a second hmac tlv
    forms = [
        (TLV_OVERRUN, Frame(HIT[1], tlvs=tlv(0x80, filler(4)) + pad1() + hmac() + pad1())),
        (TLV_OVERRUN, Frame(HIT[2], tlvs=telemetry(1, 0) + pad(2) + hmac() + pad(6), telemetry_at=0)),
        (APPEND, Frame(HIT[3], tlvs=telemetry(1, 1) + hmac(), telemetry_at=0)),
        (TLV_OVERRUN, Frame(HIT[4], tlvs=hmac() + pad(3) + hmac(7) + pad(5))),
        (INSERT, Frame(HIT[5], 3, tlvs=hmac() + hmac(9))),
        (PADDING_LONG, Frame(HIT[6], tlvs=padn(6) + pad1() + hmac() + pad(7))),
    ]
    for outcome, frame in forms:
        if outcome in (INSERT, APPEND):
            case.add(index % 6, tag() + frame.frame, outcome, frame)
        else:
            case.add(index % 6, tag() + frame.frame, outcome)
        index += 1
    # cut before and after the type byte of a misaligned hmac tlv
    frame = Frame(HIT[7], tlvs=pad(4) + hmac() + pad(4), payload=filler(20))
    type_byte = 8 + frame.segment_end + 4
    case.add(0, (tag() + frame.frame)[:type_byte + 4], TRUNCATED)
    case.add(0, (tag() + frame.frame)[:type_byte + 5], TLV_OVERRUN)
    return case


def case_window():
    case = Case("d_window")
    index = 0
    for vlans in (0, 1, 2):
        for srh_bytes in range(176, 224, 8):
            frame = Frame(HIT[index], 1, vlans, tlvs=tlv(0x41, filler(srh_bytes - 24 - 2, index)),
                          payload=filler(30))
            case.add(index % 6, tag() + frame.frame, expect_rewrite(frame, 24), frame)
            index += 1
        # options header that reaches past the window, and one that ends on it
        for length in (176, 184, 200, 208):
            frame = Frame(HIT[index], 1, vlans, options=[(0, bytes(length - 2))])
            outcome = BEYOND_WINDOW if frame.srh > WINDOW else expect_rewrite(frame, 24)
            case.add(index % 6, tag() + frame.frame, outcome, frame)
            index += 1
    # largest telemetry tlv inside the window, with and without a free slot
    for records, free in ((10, 0), (9, 1), (10, 1)):
        frame = Frame(HIT[50], 1, tlvs=telemetry(records, free), telemetry_at=0)
        case.add(0, tag() + frame.frame, expect_rewrite(frame, 16), frame)
    return case


def case_mtu():
    case = Case("d_mtu")
    for extra in (0, 1):
        frame = Frame(HIT[1], 1, payload=filler(2000 - 40 - 24 - 24 + extra))
        case.add(0, tag() + frame.frame, expect_rewrite(frame, 24), frame)
        tlvs = telemetry(1, 0)
        frame = Frame(HIT[2], 1, tlvs=tlvs, telemetry_at=0, payload=filler(2000 - 40 - 24 - len(tlvs) - 16 + extra))
        case.add(1, tag() + frame.frame, expect_rewrite(frame, 16), frame)
        frame = Frame(HIT[3], 1, 2, payload=filler(2000 - 40 - 24 - 24 + extra))
        case.add(2, tag() + frame.frame, expect_rewrite(frame, 24), frame)
    return case


def case_truncated():
    case = Case("d_truncated")
    frame = Frame(HIT[4], 2, tlvs=tlv(0x80, filler(6)), payload=filler(30))
    whole = tag() + frame.frame
    port = 0
    header_end = frame.srh + 8 * (frame.bytes[frame.srh + 1] + 1)
    for cut in (9, 10, 12, 20, 22, 23, 24, 40, 62, 63, 70, 90, 110, 111, 112, 113, 114, 115, 116, 126):
        body = whole[8:cut]
        outcome = TRUNCATED if len(body) - 4 < header_end else INSERT
        if outcome == TRUNCATED:
            case.add(port, whole[:cut], TRUNCATED)
        else:
            case.add(port, whole[:cut], INSERT, frame)
        case.add(port, whole, INSERT, frame)
        port = (port + 1) % 6
    return case


def case_length():
    case = Case("d_length")
    frame = Frame(HIT[5], 1, payload=filler(40), payload_length=24 + 30)
    case.add(0, tag() + frame.frame, INSERT, frame)
    frame = Frame(HIT[5], 1, payload=filler(40), payload_length=24 + 50)
    case.add(0, tag() + frame.frame, INSERT, frame)
    frame = Frame(HIT[6], 1, payload=filler(40))
    case.add(1, tag() + frame.frame, INSERT, frame, rx_error=8 + 70)
    bad = bytearray(tag() + frame.frame)
    bad[-1] ^= 0xFF
    case.add(1, bad, INSERT, frame, rx_error=len(bad) - 1)
    case.add(2, bad, INSERT, frame)
    plain = Frame(MISS[2], 1, payload=filler(40))
    bad = bytearray(tag() + plain.frame)
    bad[-2] ^= 0x11
    case.add(3, bad, LOOKUP_MISS)
    return case


def case_tag():
    case = Case("d_tag", egress_mask=0x3F & ~0x04)
    frame = Frame(HIT[7], 1, payload=filler(20))
    good = tag(3, depth=0xBEEF) + frame.frame
    case.add(0, bytes([0xA2]) + good[1:], TAG_ERROR)
    case.add(0, good[:7] + bytes([good[7] ^ 4]) + good[8:], TAG_ERROR)
    case.add(0, good, INSERT, frame, queue=3, depth=0xBEEF)
    case.add(1, tag(skip=True) + frame.frame, CHIP_SKIP)
    case.add(1, good[:5], TAG_ERROR)
    case.add(1, good[:8], TAG_ERROR)
    case.add(1, good, INSERT, frame, queue=3, depth=0xBEEF)
    case.add(2, good, DISABLED)
    case.add(2, tag(skip=True) + frame.frame, CHIP_SKIP)
    case.add(2, bytes([0x00]) + good[1:], TAG_ERROR)
    return case


def case_port_down():
    # a receive clock stop on every port, at a different point of the frame
    case = Case("d_port_down")
    long_tlv = tlv(0x41, filler(150, 3))
    for port, (at, outcome, started) in enumerate([(4, INSERT, False), (30, INSERT, False),
                                                    (130, INSERT, False), (60, NOT_IPV6, True),
                                                    (600, INSERT, True), (600, LOOKUP_MISS, True)]):
        for index in range(2):
            frame = Frame(HIT[port + index], 1, payload=filler(20 + index))
            case.add(port, tag() + frame.frame, INSERT, frame)
        frame = Frame(HIT[8 + port] if outcome != LOOKUP_MISS else MISS[port], 1, tlvs=long_tlv + padn(4),
                      payload=filler(900, port), version=4 if outcome == NOT_IPV6 else 6)
        case.stop(port, tag() + frame.frame, outcome, frame, at, started)
        for index in range(3):
            frame = Frame(HIT[16 + port + index], 1 + index, payload=filler(40 + index))
            case.add(port, tag() + frame.frame, INSERT, frame)
    return case


def case_port_reset():
    # A receive reset cuts each frame at once, while the emitter is still behind with the
    # output stalled, so that every word read before the cut is already in the bank. The frame
    # comes after a long gap, so that the emitter has started it by then. It is a frame
    # forwarded unchanged on ports 0 to 2 and a rewrite on ports 3 to 5. The 277-byte chip
    # frame has its header end at 126 and is cut after 240, 252 or 264 bytes.
    case = Case("d_port_reset")
    for port in range(6):
        active, outcome = (OFF, PROFILE_OFF) if port < 3 else (HIT[8 + port], INSERT)
        for index in range(2):
            frame = Frame(HIT[port + index], 1, payload=filler(30 + index))
            case.add(port, tag() + frame.frame, INSERT, frame)
        frame = Frame(active, 1, tlvs=tlv(0x41, filler(46, port)), payload=filler(139, port))
        case.stop(port, tag() + frame.frame, outcome, frame, (240, 252, 264)[port % 3], True, gap=3000)
        for index in range(2):
            frame = Frame(HIT[16 + port + index], 1, payload=filler(50 + index))
            case.add(port, tag() + frame.frame, INSERT, frame)
    return case


def case_early_cut():
    # frames forwarded as soon as their first word is read, cut 11 to 14 bytes in
    case = Case("d_early_cut", egress_mask=0x3F & ~0x03)
    for port in range(6):
        frame = Frame(HIT[port], 1, payload=filler(400 - 94, port))
        case.add(port, tag() + frame.frame, DISABLED if port < 2 else INSERT, frame)
        frame = Frame(HIT[8 + port], 1, payload=filler(300 - 94, port))
        wire = tag(skip=port >= 2) + frame.frame
        case.stop(port, wire, DISABLED if port < 2 else CHIP_SKIP, frame, 11 + port % 4, True)
        frame = Frame(HIT[16 + port], 1, payload=filler(60, port))
        case.add(port, tag() + frame.frame, DISABLED if port < 2 else INSERT, frame)
    return case


def case_jumbo():
    # Chip frames past 2,048 words. Inserts with a length mismatch must leave with every byte
    # and a stomped FCS, and the same frames not rewritten must leave exactly. Event byte counts
    # saturate at 16,383.
    case = Case("d_jumbo")
    for port, length in enumerate((9000, 8300, 9000, 16500, 20000, 40000)):
        frame = Frame(HIT[port], 1, payload=filler(length - 82, port), payload_length=24)
        case.add(port, tag() + frame.frame, INSERT, frame)
        frame = Frame(MISS[port], 1, payload=filler(length - 82, port + 1), payload_length=24)
        case.add(port, tag() + frame.frame, LOOKUP_MISS)
        frame = Frame(HIT[8 + port], 1, payload=filler(length - 82, port + 2))
        case.add(port, tag() + frame.frame, MTU_CODE)
        frame = Frame(HIT[16 + port], 1, payload=filler(40, port))
        case.add(port, tag() + frame.frame, INSERT, frame)
    return case


def case_last_slot():
    # Fills of the last and of a middle free slot, and appends to a full TLV, all with
    # the header end at 254 (two VLAN tags, port 0) or 246 (none, port 1), so that the
    # first word of each leaves at the same latency.
    # The TLV area is 168 bytes each time, with the telemetry TLV behind a run of short TLVs
    # that the walk takes one or two at a time, or behind one long foreign TLV. On ports 2
    # and 3 a PadN follows the telemetry TLV, whose start then decides the append.
    case = Case("d_last_slot", transit=True)
    short = b"".join(pad1() + tlv(0x20 + i, b"") for i in range(4)) + tlv(0x24, bytes(2))
    long = tlv(0x41, filler(142, 5))
    forms = [(b"", 9, 1, FILL), (b"", 10, 0, APPEND), (b"", 7, 3, FILL), (b"", 0, 10, FILL),
             (short, 8, 1, FILL), (short, 9, 0, APPEND), (long, 0, 1, FILL), (long, 1, 0, APPEND)]
    padded = [(tlv(0x24, bytes(8)), 8, 1, FILL), (tlv(0x24, bytes(8)), 9, 0, APPEND),
              (tlv(0x24, bytes(8)), 6, 3, FILL)]
    index = 0
    for round_index in range(3):
        for lead, records, free, outcome in forms + padded:
            ports = ((0, 2), (1, 0)) if (lead, records, free, outcome) in forms else ((2, 2), (3, 0))
            tail = b"" if (lead, records, free, outcome) in forms else padn(4)
            for port, vlans in ports:
                frame = Frame(HIT[index % 40], 1, vlans, tlvs=lead + telemetry(records, free) + tail,
                              telemetry_at=len(lead), payload=filler(40 + round_index, index))
                case.add(port, tag(index % 8, depth=index) + frame.frame, outcome, frame, queue=index % 8,
                         depth=index)
                index += 1
    return case


def case_slot_backlog():
    # Long frames ahead of each fill, so that with the output stalled the fill's whole header
    # waits in the input queue and the reader takes its last words one a cycle. A byte other
    # than zero in each word of the last slot must still give SLOT_NOT_EMPTY.
    # Clean last slots and appends behind the same long frames must start at one delay
    # after the word behind the header.
    case = Case("d_slot_backlog", transit=True)
    long = tlv(0x41, filler(142, 5))
    forms = [(b"", 9, 1, position) for position in (None, 0, 3, 4, 7, 8, 11, 12, 15)]
    forms += [(b"", 10, 0, None), (long, 0, 1, None), (long, 1, 0, None), (long, 0, 1, 0), (long, 0, 1, 15)]
    index = 0
    for lead, records, free, position in forms:
        for port, vlans in ((0, 2), (1, 0)):
            frame = Frame(HIT[index % 40], 2, vlans, payload=filler(900, index))
            case.add(port, tag() + frame.frame, INSERT, frame, gap=3000)
            tlvs = bytearray(lead + telemetry(records, free))
            if position is not None:
                tlvs[len(lead) + 8 + 16 * records + position] = 0x40 + position
            outcome = APPEND if free == 0 else FILL if position is None else SLOT_NOT_EMPTY
            frame = Frame(HIT[(index + 1) % 40], 1, vlans, tlvs=bytes(tlvs), telemetry_at=len(lead),
                          payload=filler(40, index))
            case.add(port, tag() + frame.frame, outcome, frame)
            index += 2
    return case


def case_tail_start():
    # Inserts at header end 254 whose last TLV starts 168, 6, 6, 3, 2 and 1 bytes before the
    # header end, one form a port, to measure how late the walk ends such headers.
    case = Case("d_tail_start")
    forms = [tlv(0x41, filler(166, 1)), tlv(0x41, filler(159, 1)) + pad1() + tlv(0x42, filler(4)),
             tlv(0x41, filler(160, 1)) + padn(4), tlv(0x41, filler(163, 1)) + padn(1),
             tlv(0x41, filler(164, 1)) + padn(0), tlv(0x41, filler(165, 1)) + pad1()]
    index = 0
    for round_index in range(2):
        for port, tlvs in enumerate(forms):
            frame = Frame(HIT[index % 40], 1, 2, tlvs=tlvs, payload=filler(40, index))
            case.add(port, tag() + frame.frame, INSERT, frame)
            index += 1
    return case


# header ends inside the window, one a port, as (header end, vlan tags, segments)
SWEEP_PORTS = [(246, 0, (1, 2)), (254, 0, (1, 3)), (250, 1, (1, 2)), (246, 2, (1, 2)), (254, 2, (1, 2)),
               (254, 2, (4, 6))]

# last TLVs that start 1 to 8 bytes before the header end, with the bytes they take
SWEEP_TAILS = [("pad1", pad1()), ("pad1_after_tlv0", tlv(0x43, b"") + pad1())]
SWEEP_TAILS += [("padn%d" % length, padn(length)) for length in range(6)]
SWEEP_TAILS += [("tlv%d" % length, tlv(0x44, filler(length, length))) for length in range(7)]
SWEEP_TAILS += [("pad1_padn1", pad1() + padn(1)), ("tlv1_padn0", tlv(0x45, b"\x11") + padn(0))]
# a start in the last byte behind a TLV that starts in the word before
SWEEP_TAILS += [("tlv%d_pad1" % length, tlv(0x44, filler(length, length)) + pad1()) for length in range(2, 6)]
SWEEP_TAILS += [("padn%d_pad1" % length, padn(length) + pad1()) for length in range(3)]


def sweep_area(header_end, vlans, segments):
    return header_end - (54 + 4 * vlans) - 8 - 16 * segments


def sweep_lead(area, used):
    # the rest of the TLV area as one foreign TLV, or a Pad1 where one byte is left
    rest = area - used
    if rest < 0:
        return None
    return b"" if rest == 0 else pad1() if rest == 1 else tlv(0x41, filler(rest - 2, rest))


def case_tail_sweep(transit):
    # Inserts, appends and (with TRANSIT_CTRL set) fills whose last TLV starts 1 to 8
    # bytes before the header end, at header ends 246, 250 and 254 with zero to two VLAN
    # tags, one header end a port. The best form is an insert behind one foreign TLV that
    # fills the TLV area, sent first, in the middle and last. Every other frame must leave
    # no later after its last header word than the best form of its port.
    case = Case("d_tail_sweep_transit" if transit else "d_tail_sweep", transit=transit)
    case.model_check = True
    slots = [(2, 1), (0, 1), (1, 3), (4, 1)] if transit else [(0, 0), (1, 0), (2, 1), (3, 0), (0, 2)]
    appends = [(0, 0), (2, 0), (1, 0)]
    for port, (header_end, vlans, segment_counts) in enumerate(SWEEP_PORTS):
        header_word = 2 + (header_end + 1) // 4
        index = 0

        def send(tlvs, outcome, form, label, telemetry_at=None, segments=1):
            nonlocal index
            frame = Frame(HIT[(port * 11 + index) % 40], segments, vlans, tlvs=tlvs, telemetry_at=telemetry_at,
                          payload=filler(40 + index % 7, index))
            end = frame.srh + 8 * (frame.bytes[frame.srh + 1] + 1)
            if end != header_end:
                raise SystemExit("%s: %s ends its header at %d, not %d" % (case.name, label, end, header_end))
            case.add(port, tag(index % 8, depth=0x40 * port + index) + frame.frame, outcome, frame,
                     queue=index % 8, depth=0x40 * port + index)
            case.latency[port].append((header_word, form, "%s_s%d" % (label, segments)))
            index += 1

        def best():
            for segments in segment_counts:
                area = sweep_area(header_end, vlans, segments)
                send(tlv(0x41, filler(area - 2, area)), INSERT, 1, "best_insert", segments=segments)

        best()
        for round_index, segments in enumerate(segment_counts):
            area = sweep_area(header_end, vlans, segments)
            for tail_index, (name, tail) in enumerate(SWEEP_TAILS):
                send(sweep_lead(area, len(tail)) + tail, INSERT, 0, "insert_" + name, segments=segments)

                # the telemetry TLV ahead of the foreign TLV or behind it, in turn
                groups = [(slots, FILL if transit else APPEND)]
                if transit:
                    groups.append((appends, APPEND))
                for group_index, (choices, outcome) in enumerate(groups):
                    records, free = choices[(tail_index + round_index + group_index) % len(choices)]
                    if outcome == FILL and free == 0:
                        continue
                    ours = telemetry(records, free)
                    lead = sweep_lead(area, len(ours) + len(tail))
                    if lead is None:
                        continue
                    kind = "fill" if outcome == FILL else "append"
                    label = "%s_r%d_f%d_%s" % (kind, records, free, name)
                    if (tail_index + group_index) % 2 and lead != pad1():
                        send(ours + lead + tail, outcome, 0, label + "_first", telemetry_at=0, segments=segments)
                    else:
                        send(lead + ours + tail, outcome, 0, label, telemetry_at=len(lead), segments=segments)
            if segments == segment_counts[0]:
                best()

        # the telemetry TLV itself as the last TLV: 8 bytes when it holds nothing, and
        # a last free slot that reaches the header end
        for segments in segment_counts:
            area = sweep_area(header_end, vlans, segments)
            ours = telemetry(0, 0)
            send(sweep_lead(area, len(ours)) + ours, APPEND, 0, "append_r0_f0_last", telemetry_at=area - len(ours),
                 segments=segments)
            ours = telemetry(1, 1)
            send(sweep_lead(area, len(ours)) + ours, FILL if transit else APPEND, 0,
                 "%s_r1_f1_last" % ("fill" if transit else "append"), telemetry_at=area - len(ours),
                 segments=segments)
        best()
    return case


# TLV area endings of the walk's end, as (label, bytes up to the header end, outcome,
# cycles from the last header word to the start), with None for a clean end, which
# inserts, appends or fills
END_TAILS = [
    ("clean_tlv8_prev", tlv(0x44, filler(6, 8)), None, 9),
    ("clean_pad1_last", pad1(), None, 9),
    ("clean_tlv0_pad1_x2_tlv0", tlv(0x20, b"") + pad1() + tlv(0x21, b"") + pad1() + tlv(0x22, b""), None, 11),
    ("clean_tlv4_padn4", tlv(0x44, filler(2, 4)) + padn(2), None, 9),
    ("clean_tlv4_padn6", tlv(0x44, filler(2, 4)) + padn(4), None, 9),
    ("clean_tlv5_pad1", tlv(0x44, filler(3, 5)) + pad1(), None, 9),
    ("overrun_type_last", bytes([0x44]), TLV_OVERRUN, 9),
    ("overrun_length_last", bytes([0x44, 5, 1, 2]), TLV_OVERRUN, 9),
    ("overrun_length_prev", bytes([0x44, 7]) + filler(6, 7), TLV_OVERRUN, 9),
    ("overrun_tlv5_type_last", tlv(0x44, filler(3, 5)) + bytes([0x45]), TLV_OVERRUN, 9),
    ("overrun_tlv1_after_pads", tlv(0x20, b"") + pad1() + tlv(0x21, b"") + pad1() + bytes([0x45, 1]),
     TLV_OVERRUN, 11),
    ("overrun_hmac_last", bytes([5, 2, 0, 0]), TLV_OVERRUN, 9),
    ("pad1_run_last", pad1() + pad1(), PAD1_RUN, 9),
    ("pad1_run_lanes23_tlv4", pad1() + pad1() + tlv(0x44, filler(2, 6)), PAD1_RUN, 9),
    ("padding_long_padn7_pad1", padn(5) + pad1(), PADDING_LONG, 9),
    ("padding_long_padn8", padn(6), PADDING_LONG, 9),
    ("padding_long_pad1_padn6_pad1", pad1() + padn(4) + pad1(), PADDING_LONG, 10),
    ("bad_telemetry_short", tlv(TLV_TYPE, bytes(4)) + padn(0), BAD_TELEMETRY_TLV, 9),
    ("bad_telemetry_version", telemetry(0, 0, version=2), BAD_TELEMETRY_TLV, 9),
    ("bad_telemetry_records", bytes([TLV_TYPE, 6, 0x10, 1, 0, 0, DOMAIN >> 8, DOMAIN & 0xFF]),
     BAD_TELEMETRY_TLV, 9),
    ("bad_telemetry_second", telemetry(0, 0), BAD_TELEMETRY_TLV, 9),
]


def case_end_forms(transit, backlog):
    # The endings above at header ends 246, 250 and 254 (one a port), each behind one
    # foreign TLV and behind a telemetry TLV whose free slot ends where the ending starts.
    # The best form and an append whose 8-byte telemetry TLV ends the header come first and
    # last. In transit mode a slot whose last byte is not zero, with a 6-byte TLV behind
    # it, must give SLOT_NOT_EMPTY, and so must one whose last byte is at lanes 0 to 2 of
    # the last word with a start behind it. Without a backlog each frame must leave exactly
    # its count of cycles after its last header word. With a backlog a long frame goes
    # ahead of each, so that with the output stalled every header waits in the input
    # queue, and the counts are only listed.
    name = "d_end_forms" + ("_transit" if transit else "") + ("_backlog" if backlog else "")
    case = Case(name, transit=transit)
    case.model_check = True
    for port, (header_end, vlans, segment_counts) in enumerate(SWEEP_PORTS):
        header_word = 2 + (header_end + 1) // 4
        segments = segment_counts[0]
        area = sweep_area(header_end, vlans, segments)
        index = 0

        def send(tlvs, outcome, cycles, label, telemetry_at=None):
            nonlocal index
            form = 0 if backlog else cycles
            frame = Frame(HIT[(port * 7 + index) % 40], segments, vlans, tlvs=tlvs, telemetry_at=telemetry_at,
                          payload=filler(40 + index % 5, index))
            end = frame.srh + 8 * (frame.bytes[frame.srh + 1] + 1)
            if end != header_end or len(label) > 40:
                raise SystemExit("%s: %s ends its header at %d, not %d" % (case.name, label, end, header_end))
            if backlog:
                ahead = Frame(HIT[(port * 7 + index + 20) % 40], 2, vlans, payload=filler(900, index))
                case.add(port, tag() + ahead.frame, INSERT, ahead, gap=3000)
                ahead_end = ahead.srh + 8 * (ahead.bytes[ahead.srh + 1] + 1)
                case.latency[port].append((2 + (ahead_end + 1) // 4, 0, "backlog"))
            case.add(port, tag(index % 8, depth=0x40 * port + index) + frame.frame, outcome,
                     None if outcome not in (INSERT, APPEND, FILL) else frame, queue=index % 8,
                     depth=0x40 * port + index)
            case.latency[port].append((header_word, form, label))
            index += 1

        def anchors():
            send(tlv(0x41, filler(area - 2, area)), INSERT, 9, "best_insert")
            ours = telemetry(0, 0)
            send(sweep_lead(area, len(ours)) + ours, APPEND, 9, "append_r0_f0_last", telemetry_at=area - len(ours))

        anchors()
        for label, tail, outcome, cycles in END_TAILS:
            first = telemetry(1, 0) if label == "bad_telemetry_second" else b""
            send(first + sweep_lead(area - len(first), len(tail)) + tail, outcome or INSERT, cycles, "lead_" + label,
                 telemetry_at=0 if first else None)
            ours = telemetry(port % 3, 1)
            lead = sweep_lead(area, len(ours) + len(tail))
            clean = FILL if transit else APPEND
            send(lead + ours + tail, outcome or clean, cycles, "slot_" + label, telemetry_at=len(lead))

        # The slot's last byte not zero, at lane 1 of the word before the last with a 6-byte
        # TLV behind it, and at lanes 0 to 2 of the last word with a TLV of 3 or 2 bytes or
        # a Pad1 behind it. The slot check of the last word lands in the cycle of the check
        # of the start behind it.
        endings = [("slot_last_byte_tlv6", tlv(0x46, filler(4, 9)), 7),
                   ("slot_last_byte_in_L_tlv3", tlv(0x47, b"\x5A"), 9),
                   ("slot_last_byte_in_L_tlv2", tlv(0x47, b""), 9),
                   ("slot_last_byte_in_L_pad1", pad1(), 9)]
        for label, tail, cycles in endings:
            ours = bytearray(telemetry(0, 1))
            ours[-1] = 0x5C
            lead = sweep_lead(area, len(ours) + len(tail))
            send(lead + bytes(ours) + tail, SLOT_NOT_EMPTY if transit else APPEND, cycles if transit else 9, label,
                 telemetry_at=len(lead))
        anchors()
    return case


def case_rate(count):
    # back-to-back smallest srv6 frames, hits and misses, gap 12 plus growth
    case = Case("d_rate")
    for index in range(count):
        for port in range(6):
            hit = (index * 7 + port) % 5 != 0
            frame = Frame(HIT[(index + port) % 40] if hit else MISS[port])
            case.add(port, tag(port, depth=index & 0xFFFF) + frame.frame, INSERT if hit else LOOKUP_MISS,
                     frame, queue=port, depth=index & 0xFFFF)
    return case


def case_pad_rate(count):
    # pad1 and zero-length tlvs in turn, the slowest legal walk, back to back
    case = Case("d_pad_rate")
    legal = b"".join(pad1() + tlv(0x20 + i % 8, b"") for i in range(58)) + padn(0)
    shifted = pad1() + padn(4) + b"".join(tlv(0x28 + i % 8, b"") + pad1() for i in range(55)) + padn(2)
    for index in range(count):
        for port in range(6):
            frame = Frame(HIT[port], 1, tlvs=legal if port % 2 else shifted)
            case.add(port, tag() + frame.frame, expect_rewrite(frame, 24), frame)
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--rate-frames", type=int, default=2000)
    args = parser.parse_args()
    cases = [case_insert(), case_append(), case_vlans(), case_malformed(), case_hmac(), case_window(), case_mtu(),
             case_truncated(), case_length(), case_tag(), case_port_down(), case_port_reset(), case_early_cut(),
             case_jumbo(), case_last_slot(),
             case_slot_backlog(), case_tail_start(), case_tail_sweep(False), case_tail_sweep(True),
             case_end_forms(False, False), case_end_forms(True, False), case_end_forms(False, True),
             case_end_forms(True, True),
             case_rate(args.rate_frames),
             case_pad_rate(args.rate_frames // 4)]
    for case in cases:
        case.write(args.out)
    with open(os.path.join(args.out, "list.txt"), "w") as handle:
        handle.write("".join(case.name + "\n" for case in cases))


if __name__ == "__main__":
    main()
