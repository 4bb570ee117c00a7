import argparse
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from olinda.case import PORT_STATUS, Case, byte_line
from olinda.counters import (FIFO_OVERFLOW, FRAMING, LINK_BASE, OUTCOME_BASE, RX_COUNTERS, STOMPED,
                             TX_BYTES, UNDERRUNS)
from olinda.crc import crc32_eth, sid_hashes, sid_hashes_np
from olinda.egress import (FCS_STOMPED, INPUT_ERROR, LENGTH_MISMATCH, OUTCOMES, PORT_ABORT,
                           REWRITE_APPEND, EgressConfig, egress)
from olinda.ingress import chip_expected, ingress
from olinda.frames import (ETH_QINQ, ETH_VLAN, NH_DEST, NH_HBH, NH_TCP, NH_UDP, egress_tag,
                           ethernet, hmac_tlv, ipv6, options_header, pad, pad1, padn, phy_wire,
                           record, srv6_frame, telemetry_tlv, tlv, with_fcs)
from olinda.table import SLOT_BASE, TableImage, profile_word, sids_to_array
from cases_time import case_ref_loss
from cases_resets import (case_first_proc, case_first_rx, case_first_time, case_first_tx,
                          case_reset_proc, case_reset_time, case_reset_tx)
from cases_transit import case_hop_delay_second, case_hop_delay_wrap
from cases_defects import (case_ecc_double, case_hmac_misaligned, case_queue_bound,
                           case_runt_counters, case_runt_stamps, case_runts_back_to_back,
                           case_spi_high_word)
from cases_edges import (case_cut_reset_early, case_cut_reset_stomp, case_hop_delay_short,
                         case_jumbo_rewrite, case_tod_label_keep, case_tod_label_set)

ECC_ADDR = 0x000034

CASES_DIR = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
COMMAND = "python3 model/gen_cases.py"


def hash_vector_sids():
    rng = random.Random(0x4A54)
    sids = [bytes(16), bytes([0xFF] * 16)]
    for bit in (0, 1, 7, 8, 63, 64, 120, 127):
        sids.append((1 << bit).to_bytes(16, "big"))
    sids.append(bytes(range(16)))
    sids.append(bytes.fromhex("20010db8000000000000000000000001"))
    sids.append(bytes.fromhex("fc000000000100000000000000000000"))
    while len(sids) < 64:
        sids.append(bytes(rng.getrandbits(8) for _ in range(16)))
    return sids


def write_hash_vectors(directory):
    lines = []
    for sid in hash_vector_sids():
        bucket, slots = sid_hashes(sid)
        lines.append("%s %03x %04x %04x %04x %04x" % ((sid.hex(), bucket) + tuple(slots)))
    with open(os.path.join(directory, "hash_vectors.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


# sids and frame helpers

def sid(node, function=1):
    return (0xFC00 << 112 | node << 64 | function).to_bytes(16, "big")


HIT = [sid(0xA00 + i) for i in range(16)]
OFF = sid(0xB00)
MISS = [sid(0xC00 + i) for i in range(8)]
TRANSIT = [sid(0xD00 + i, 0x40) for i in range(8)]


def standard_profiles(extra=None):
    profiles = {s: profile_word(True, 0x10 + i) for i, s in enumerate(HIT)}
    profiles[OFF] = profile_word(False, 0x55)
    profiles.update(extra or {})
    return profiles


def payload(length, seed=0):
    return bytes((seed * 7 + i * 13 + 1) & 0xFF for i in range(length))


def srv6(active, count=1, segments_left=None, **fields):
    segments = [TRANSIT[(i + 3) % len(TRANSIT)] for i in range(count)]
    if segments_left is None:
        segments_left = count - 1
    segments[segments_left] = active
    srh_fields = dict(fields.pop("srh_fields", {}))
    srh_fields.setdefault("segments_left", segments_left)
    return with_fcs(srv6_frame(active, segments, srh_fields=srh_fields, **fields))


def tagged(frame, queue=0, depth=0, **tag):
    return egress_tag(queue=queue, depth=depth, **tag) + bytes(frame)


def corrupt_fcs(frame):
    return bytes(frame[:-1]) + bytes([frame[-1] ^ 0x5A])


def plain_frame(length, seed=0, ethertype=0x0800):
    body = ethernet(payload(length - 18, seed), ethertype=ethertype,
                    dst=0x0200000000A0 + seed % 16, src=0x020000000B00 + seed % 7)
    return with_fcs(body)


def our_tlv(records=1, free=0, case=None, **fields):
    rows = [record(node_id=0x0100 + i, port=i % 6, queue=i % 8, record_byte=i, depth=0x100 * i,
                   flags=0x80, seconds=0x1000 + i, nanoseconds=1000 * i) for i in range(records)]
    if case is not None:
        fields.setdefault("tlv_type", case.tlv_type)
        fields.setdefault("domain", case.domain)
    return telemetry_tlv(rows, free, **fields)


# cases

def case_one_sid():
    case = Case("one_sid")
    case.load(standard_profiles())
    for index, length in enumerate((0, 1, 2, 3, 7, 64, 333, 1000)):
        case.chip(index % 2, tagged(srv6(HIT[index], payload=payload(length, index)),
                                    queue=index % 8, depth=0x0100 + 17 * index))
    return case


def case_six_sids():
    case = Case("six_sids")
    case.load(standard_profiles())
    for count in range(1, 7):
        for left in sorted({0, count - 1}):
            case.chip(count - 1, tagged(srv6(HIT[count], count, left, payload=payload(40, count)),
                                        queue=count, depth=count * 0x111))
    return case


def case_foreign_tlvs():
    case = Case("foreign_tlvs")
    case.load(standard_profiles())
    forms = [
        hmac_tlv(),
        tlv(0x80, payload(6, 1)) + hmac_tlv(),
        tlv(0x81, payload(1, 2)) + pad(5),
        tlv(0x82, b"") + pad1() + tlv(0x83, payload(3, 3)),
        our_tlv(1, 0, case) + hmac_tlv(),
        hmac_tlv() + our_tlv(2, 0, case),
        our_tlv(1, 1, case) + tlv(0x84, payload(6, 4)) + hmac_tlv(),
        tlv(0xFD, payload(6, 5)) + our_tlv(1, 0, case),
        hmac_tlv(0x01020304) + hmac_tlv(0x05060708),
    ]
    for index, tlvs in enumerate(forms):
        case.chip(index % 3, tagged(srv6(HIT[index], 2, 1, tlvs=tlvs, payload=payload(64, index)),
                                    queue=index % 8, depth=index))
    return case


def case_vlan(count):
    case = Case("vlan%d" % count)
    case.load(standard_profiles())
    variants = {0: [()], 1: [((ETH_VLAN, 0x0064),), ((ETH_QINQ, 0x2065),)],
                2: [((ETH_QINQ, 0x0064), (ETH_VLAN, 0xA00C)), ((ETH_VLAN, 0x0001), (ETH_VLAN, 0x0FFF))]}
    index = 0
    for vlans in variants[count]:
        for tlvs in (b"", our_tlv(1, 0, case), our_tlv(0, 2, case), hmac_tlv()):
            case.chip(index % 2, tagged(srv6(HIT[index], 1 + index % 3, tlvs=tlvs, vlans=vlans,
                                             payload=payload(50 + index, index)), queue=index % 8))
            index += 1
    if count == 2:
        three = ((ETH_VLAN, 1), (ETH_VLAN, 2), (ETH_VLAN, 3))
        case.chip(0, tagged(srv6(HIT[0], vlans=three)))
        case.chip(1, tagged(srv6(HIT[1], vlans=((ETH_QINQ, 1), (ETH_QINQ, 2), (ETH_VLAN, 3)))))
    return case


def case_insert():
    case = Case("insert", tlv_type=0x7C, domain=0xBEEF, node_id=0xFEDC)
    case.load(standard_profiles())
    forms = [b"", pad(6) + tlv(0x7E, b""), tlv(0x7D, payload(6, 1)), our_tlv(1, 0, None, tlv_type=0xFC),
             pad(4) + tlv(0x7E, payload(2, 1)), pad1() + padn(4) + tlv(0x20, b"") + padn(5)]
    for index, tlvs in enumerate(forms):
        case.chip(index % 6, tagged(srv6(HIT[index], 1 + index % 4, tlvs=tlvs,
                                         payload=payload(20 * index, index)),
                                    queue=7 - index, depth=0xFFFF - index))
    return case


def case_append():
    case = Case("append", tlv_type=0x7C, domain=0xBEEF, node_id=0x0102)
    case.load(standard_profiles())
    forms = [(1, 0), (2, 0), (3, 0), (0, 1), (0, 3), (1, 1), (2, 3), (5, 0), (0, 5), (4, 4)]
    for index, (records, free) in enumerate(forms):
        tlvs = our_tlv(records, free, case)
        if (len(tlvs) % 8) != 0:
            raise ValueError("telemetry tlv is not 8n")
        case.chip(index % 6, tagged(srv6(HIT[index], 1, tlvs=tlvs, payload=payload(30, index)),
                                    queue=index % 8, depth=0x4000 + index))
    # our tlv behind padding, so its records are not 8n aligned
    case.chip(0, tagged(srv6(HIT[10], 1, tlvs=pad(4) + our_tlv(1, 0, case) + pad(4))))
    case.chip(1, tagged(srv6(HIT[11], 1, tlvs=pad1() + our_tlv(1, 1, case) + padn(5))))
    return case


def case_malformed():
    case = Case("malformed")
    case.load(standard_profiles())
    hit = HIT[1]
    frames = [
        # window
        srv6(hit, 13, tlvs=pad(4) + tlv(0x90, payload(2, 0))),
        srv6(hit, 1, srh_fields={"hdr_ext_len": 30}),
        # segment list and segments left
        srv6(hit, 2, srh_fields={"hdr_ext_len": 2}),
        srv6(hit, 3, srh_fields={"hdr_ext_len": 4}, tlvs=pad(8)),
        srv6(hit, 2, segments_left=1, srh_fields={"segments_left": 2}),
        srv6(hit, 1, srh_fields={"segments_left": 9}),
        # tlv overrun, length byte and data
        srv6(hit, 1, tlvs=pad(7) + tlv(0x30, b"")[:1]),
        srv6(hit, 1, tlvs=tlv(0x30, payload(6, 0)) + bytes([0x31, 9]) + payload(6, 1)),
        srv6(hit, 1, tlvs=tlv(0x30, payload(4, 0)) + bytes([0x32, 200])),
        # padding
        srv6(hit, 1, tlvs=pad1() + pad1() + padn(4)),
        srv6(hit, 1, tlvs=padn(4) + pad1() + pad1()),
        srv6(hit, 1, tlvs=padn(6)),
        srv6(hit, 1, tlvs=pad1() + padn(5) + tlv(0x20, payload(6, 1))),
        srv6(hit, 1, tlvs=padn(2) + padn(2) + pad(8)),
        # telemetry tlv
        srv6(hit, 1, tlvs=our_tlv(1, 0, case) + our_tlv(1, 0, case)),
        srv6(hit, 1, tlvs=our_tlv(1, 0, case, version=2)),
        srv6(hit, 1, tlvs=our_tlv(1, 0, case, version=0)),
        srv6(hit, 1, tlvs=our_tlv(1, 0, case, length=6 + 16 * 2) + tlv(0x50, payload(14, 2))),
        srv6(hit, 1, tlvs=our_tlv(2, 0, case, count=1, length=6 + 16 * 2)),
        srv6(hit, 1, tlvs=telemetry_tlv([], 0, length=4, tlv_type=case.tlv_type)[:6] + pad(2)),
        # truncated inside the header
        srv6(hit, 2, payload=payload(40))[:60],
        srv6(hit, 2, payload=payload(40))[:90],
        srv6(hit, 1, tlvs=hmac_tlv())[:120],
    ]
    for index, frame in enumerate(frames):
        case.chip(index % 6, tagged(frame, queue=index % 8))
    return case


def case_mtu_edge():
    case = Case("mtu_edge")
    case.load(standard_profiles())
    # insert grows by 24, append by 16
    for extra, port in ((0, 0), (1, 1)):
        body = 2000 - 40 - 24 - 24 + extra
        case.chip(port, tagged(srv6(HIT[0], 1, payload=payload(body))))
        tlvs = our_tlv(1, 0, case)
        body = 2000 - 40 - 24 - len(tlvs) - 16 + extra
        case.chip(port, tagged(srv6(HIT[1], 1, tlvs=tlvs, payload=payload(body))))
        vlans = ((ETH_QINQ, 5), (ETH_VLAN, 6))
        body = 2000 - 40 - 24 - 24 + extra
        case.chip(port + 2, tagged(srv6(HIT[2], 1, vlans=vlans, payload=payload(body))))
    case.chip(4, tagged(srv6(HIT[3], 1, payload=payload(1000))))
    return case


def case_tlv_full():
    # with a 256-byte window a telemetry tlv holds at most 10 records and slots
    case = Case("tlv_full")
    case.load(standard_profiles())
    for index, (records, free) in enumerate(((15, 0), (10, 5), (14, 0), (13, 1), (11, 0), (10, 0),
                                              (9, 1), (6, 4), (9, 0))):
        case.chip(index % 3, tagged(srv6(HIT[index], 1, tlvs=our_tlv(records, free, case),
                                         payload=payload(16, index))))
    return case


def case_header_end():
    # header ends 246 to 262, always 54 + 4 x vlans + 8n
    case = Case("header_end")
    case.load(standard_profiles())
    index = 0
    for vlan_count, srh_bytes in ((0, 192), (1, 192), (0, 200), (2, 192), (1, 200), (0, 208),
                                  (2, 200)):
        vlans = tuple((ETH_VLAN, 10 + i) for i in range(vlan_count))
        tlvs = pad(6) + tlv(0x41, payload(srh_bytes - 24 - 6 - 2, index))
        frame = srv6(HIT[index], 1, tlvs=tlvs, vlans=vlans, payload=payload(24, index))
        case.chip(index % 2, tagged(frame))
        index += 1
    for port, options in ((2, 176), (3, 184), (3, 208)):
        frame = srv6(HIT[index], 1, options=[(NH_HBH, options_header(0, payload(options - 2, port)))])
        case.chip(port, tagged(frame))
        index += 1
    return case


def case_pad1():
    case = Case("pad1")
    case.load(standard_profiles())
    legal = b"".join(pad1() + tlv(0x20 + i % 8, b"") for i in range(58)) + padn(0)
    shifted = pad1() + padn(4) + b"".join(tlv(0x28 + i % 8, b"") + pad1() for i in range(55)) + padn(2)
    for index in range(24):
        active = HIT[index % 4] if index % 5 else MISS[0]
        case.chip(0, tagged(srv6(active, 1, tlvs=legal)))
        case.chip(1, tagged(srv6(active, 1, tlvs=shifted)))
    case.chip(2, tagged(srv6(HIT[5], 1, tlvs=pad1() + padn(4) + tlv(0x22, b"") + padn(5) + pad(8))))
    case.chip(2, tagged(srv6(HIT[5], 1, tlvs=pad(7) + tlv(0x23, b"") + pad1() + pad(4) + pad(2))))
    case.chip(3, tagged(srv6(HIT[6], 1, tlvs=pad1() + pad1() + pad(6))))
    case.chip(3, tagged(srv6(HIT[6], 1, tlvs=pad(4) + pad(4) + pad(8))))
    case.chip(3, tagged(srv6(HIT[6], 1, tlvs=pad1() + padn(4) + pad1() + tlv(0x24, b"") + padn(4))))
    return case


def case_back_to_back_min():
    case = Case("back_to_back_min")
    case.load(standard_profiles())
    for index in range(20):
        for port in range(6):
            active = MISS[port] if (index + port) % 3 == 0 else HIT[(index + port) % 16]
            case.chip(port, tagged(srv6(active, 1), queue=port, depth=index))
    return case


def case_runt_abort():
    case = Case("runt_abort")
    case.load(standard_profiles())
    good = srv6(HIT[0], 1, payload=payload(20))
    whole = tagged(good)
    for cut in (1, 3, 7, 8):
        case.chip(0, whole[:cut])
        case.chip(0, whole)
    for cut in (9, 10, 11, 12, 16, 20, 28, 40, 60):
        case.chip(1, whole[:cut])
        case.chip(1, whole)
    case.chip(2, tagged(plain_frame(64, 1)))
    case.chip(2, tagged(with_fcs(ethernet(payload(30), ethertype=0x0800))))
    case.chip(2, tagged(with_fcs(ethernet(payload(2), ethertype=0x86DD))))
    case.chip(2, whole)
    return case


def case_fcs_error():
    case = Case("fcs_error")
    case.load(standard_profiles())
    hit = srv6(HIT[2], 2, payload=payload(200))
    # fcs errors on a copied and a rewritten frame
    case.chip(0, tagged(corrupt_fcs(plain_frame(100, 3))))
    case.chip(0, tagged(corrupt_fcs(hit)))
    case.chip(0, tagged(corrupt_fcs(srv6(MISS[1], 1, payload=payload(80)))))
    case.chip(0, tagged(hit))
    # rx_er in the body, the header and the tag
    case.chip(1, tagged(hit), rx_error=8 + 150)
    case.chip(1, tagged(hit), rx_error=8 + 20)
    case.chip(1, tagged(hit), rx_error=3)
    case.chip(1, tagged(srv6(MISS[2], 1, payload=payload(64))), rx_error=80)
    case.chip(1, tagged(hit))
    # cut inside the header and inside the body
    case.chip(2, tagged(hit[:70]))
    case.chip(2, tagged(hit[:84]))
    case.chip(2, tagged(hit[:110]))
    case.chip(2, tagged(hit[:140]))
    case.chip(2, tagged(hit[:len(hit) - 9]))
    case.chip(2, tagged(hit))
    # payload length disagrees with a frame whose fcs is right
    case.chip(3, tagged(srv6(HIT[3], 1, payload=payload(50), payload_length=24 + 40)))
    case.chip(3, tagged(srv6(HIT[3], 1, payload=payload(50), payload_length=24 + 60)))
    case.chip(3, tagged(srv6(HIT[3], 1, payload=payload(50))))
    return case


def case_lookup_miss():
    case = Case("lookup_miss")
    case.load(standard_profiles())
    for index in range(8):
        case.chip(index % 2, tagged(srv6(MISS[index], 1 + index % 3, payload=payload(10 * index))))
        case.chip(index % 2, tagged(srv6(HIT[index], 1 + index % 3, payload=payload(10 * index))))
    return case


def case_profile_off():
    case = Case("profile_off")
    extra = {HIT[0]: profile_word(False, 0xAA), HIT[1]: profile_word(True, 0x00),
             HIT[2]: profile_word(True, 0xFF)}
    case.load(standard_profiles(extra))
    for index in range(6):
        case.chip(index % 3, tagged(srv6(OFF, 1, payload=payload(20))))
        case.chip(index % 3, tagged(srv6(HIT[index % 3], 2, tlvs=our_tlv(index % 2, 0, case))))
    return case


def case_chip_skip():
    case = Case("chip_skip")
    case.load(standard_profiles())
    for index in range(6):
        case.chip(index % 2, tagged(srv6(HIT[index], 1, payload=payload(30)), skip=True, queue=3))
        case.chip(index % 2, tagged(srv6(HIT[index], 1, payload=payload(30)), queue=3))
    case.chip(2, tagged(plain_frame(80, 1), skip=True))
    case.chip(2, tagged(srv6(HIT[6], 1, tlvs=our_tlv(1, 0, case)), skip=True))
    return case


def case_tag_error():
    case = Case("tag_error")
    case.load(standard_profiles())
    frame = srv6(HIT[0], 1, payload=payload(40))
    good = tagged(frame, queue=2, depth=0x1234)
    for port, bad in ((0, bytes([0xA2]) + good[1:]),
                      (0, good[:7] + bytes([good[7] ^ 1]) + good[8:]),
                      (1, bytes([0xB1]) + good[1:]),
                      (1, good[:7] + bytes([good[7] ^ 0x80]) + good[8:]),
                      (2, egress_tag(queue=2, depth=0x1234, check=0) + frame),
                      (2, egress_tag(queue=1, skip=True, check=0x00) + frame)):
        case.chip(port, bad)
        case.chip(port, good)
    # reserved bits and the arrival word are not part of the check
    case.chip(3, tagged(frame, reserved=0x5, arrival=0xABCDEF))
    return case


def case_disabled():
    case = Case("disabled", egress_mask=0x3F & ~0x0A)
    case.load(standard_profiles())
    for index in range(4):
        for port in range(4):
            case.chip(port, tagged(srv6(HIT[index], 1, payload=payload(20 * index))))
    case.chip(1, tagged(srv6(HIT[5], 1), skip=True))
    case.chip(3, tagged(srv6(HIT[5], 1), check=0x00))
    return case


def case_non_ipv6():
    case = Case("non_ipv6")
    case.load(standard_profiles())
    ipv4 = with_fcs(ethernet(bytes([0x45, 0]) + payload(60), ethertype=0x0800))
    arp = with_fcs(ethernet(payload(46), ethertype=0x0806))
    wrong_version = srv6(HIT[0], 1, ip_fields={"version": 4})
    tcp = with_fcs(ethernet(ipv6(payload(40), NH_TCP, HIT[1])))
    udp_vlan = with_fcs(ethernet(ipv6(payload(40), NH_UDP, HIT[1]), vlans=((ETH_VLAN, 7),)))
    routing_type2 = srv6(HIT[2], 1, srh_fields={"routing_type": 2})
    routing_type3 = srv6(HIT[2], 1, srh_fields={"routing_type": 3})
    hbh_tcp = with_fcs(ethernet(ipv6(options_header(NH_TCP, payload(4)) + payload(40), NH_HBH, HIT[3])))
    dest_then_hbh = srv6(HIT[3], 1, options=[(NH_DEST, options_header(0)), (NH_HBH, options_header(0))])
    hbh_twice = srv6(HIT[3], 1, options=[(NH_HBH, options_header(0)), (NH_HBH, options_header(0))])
    dest_twice = srv6(HIT[3], 1, options=[(NH_DEST, options_header(0)), (NH_DEST, options_header(0))])
    vlan_ipv4 = with_fcs(ethernet(payload(50), ethertype=0x0800, vlans=((ETH_VLAN, 3),)))
    frames = [ipv4, arp, wrong_version, tcp, udp_vlan, routing_type2, routing_type3, hbh_tcp,
              dest_then_hbh, hbh_twice, dest_twice, vlan_ipv4]
    for index, frame in enumerate(frames):
        case.chip(index % 4, tagged(frame))
    return case


def case_hbh_dest_opts():
    case = Case("hbh_dest_opts")
    case.load(standard_profiles())
    hbh = options_header(0, bytes([0x05, 0x02, 0x00, 0x00]))
    dest = options_header(0, payload(12, 9))
    big = options_header(0, payload(60, 4))
    forms = [[(NH_HBH, hbh)], [(NH_DEST, dest)], [(NH_HBH, hbh), (NH_DEST, dest)],
             [(NH_HBH, big), (NH_DEST, big)], [(NH_DEST, big)]]
    for index, options in enumerate(forms):
        for tlvs in (b"", our_tlv(1, 1, case)):
            case.chip(index % 3, tagged(srv6(HIT[index], 1 + index % 3, tlvs=tlvs, options=options,
                                             payload=payload(30, index))))
    # options headers that reach past the window
    huge = options_header(0, payload(214, 1))
    case.chip(3, tagged(srv6(HIT[7], 1, options=[(NH_HBH, huge)])))
    case.chip(3, tagged(srv6(HIT[7], 1, options=[(NH_HBH, hbh), (NH_DEST, huge)])))
    return case


def case_lookup_ecc():
    case = Case("lookup_ecc")
    profiles = standard_profiles()
    case.load(profiles, double_error=[HIT[4]], single_error=[HIT[5]])
    for index in range(3):
        case.chip(0, tagged(srv6(HIT[5], 1, payload=payload(20))))
        case.chip(0, tagged(srv6(HIT[3], 1, payload=payload(20))))
        case.chip(0, tagged(srv6(HIT[4], 1, payload=payload(20))))
    case.post.append((ECC_ADDR, SLOT_BASE + 4 * case.table.slot_of[HIT[4]]))
    return case


# live table updates

# one spi write at 25 mhz, chip select and gap included
SPI_WRITE_NS = 2700
BYTE_NS = 8


def bucket_of(value):
    return sid_hashes(value)[0]


def group_by_bucket(sids):
    buckets, _ = sid_hashes_np(sids_to_array(sids))
    groups = {}
    for value, bucket in zip(sids, buckets.tolist()):
        groups.setdefault(bucket, []).append(value)
    return groups


def live_frame(case, active, rng, seed):
    form = rng.randrange(4)
    body = payload(rng.randrange(0, 48), seed)
    if form == 0:
        return srv6(active, 1 + rng.randrange(3), payload=body)
    if form == 1:
        tlvs = our_tlv(1 + rng.randrange(2), rng.randrange(2), case)
        return srv6(active, 2, tlvs=tlvs, payload=body)
    if form == 2:
        return srv6(active, 1, vlans=((ETH_VLAN, 0x100 + seed % 64),), payload=body)
    return srv6(active, 1, tlvs=hmac_tlv(), payload=body)


def live_traffic(case, sids, span_ns, idle_choices, seed):
    rng = random.Random(seed)
    misses = [value for value in MISS if value not in case.table.entry_of]
    for port in range(6):
        elapsed = 0
        index = 0
        while elapsed * BYTE_NS < span_ns:
            active = rng.choice(misses) if rng.randrange(8) == 0 else rng.choice(sids)
            wire = tagged(live_frame(case, active, rng, index), queue=rng.randrange(8),
                          depth=rng.randrange(0x10000))
            gap = case.base_gap + case.last_growth[port] + rng.choice(idle_choices)
            case.chip(port, wire, gap=gap)
            elapsed += gap + len(wire)
            index += 1


def check_steady(case, sids):
    before = TableImage()
    before.apply(case.table_writes)
    after = case.final_image()
    for value in sids:
        if before.lookup(value) != after.lookup(value) or before.lookup(value).status != "hit":
            raise ValueError("traffic sid %s changes with the update" % value.hex())


def case_live_update():
    case = Case("live_update")
    steady = [sid(0xE00 + i) for i in range(22)]
    used = {bucket_of(value) for value in steady + MISS}
    groups = group_by_bucket([sid(0x10000 + k, 2) for k in range(16384)])
    busy = [bucket for bucket in sorted(groups)
            if len(groups[bucket]) >= 5 and bucket not in used][:5]
    used |= set(busy)
    movers = [value for bucket in busy for value in groups[bucket][:2]]
    loose = [groups[bucket][0] for bucket in sorted(groups) if bucket not in used]
    victims = [groups[busy[0]][4], groups[busy[3]][4]] + loose[:4]
    fresh = loose[4:6]
    added = {bucket: groups[bucket][2:4] for bucket in busy}

    traffic = steady + movers
    profiles = {value: profile_word(True, 0x80 + index) for index, value in enumerate(traffic)}
    profiles[steady[20]] = profile_word(False, 0xA0)
    profiles[steady[21]] = profile_word(False, 0xA1)
    for index, value in enumerate(victims):
        profiles[value] = profile_word(True, 0x20 + index)
    case.load(profiles)

    # removes, adds that re-place a bucket, adds into empty buckets
    record = iter(range(0x40, 0x80))

    def add(value):
        case.update(case.table.add(value, profile_word(True, next(record))))
        case.quiet_entries.add(case.entry(value))

    def remove(value):
        case.quiet_entries.add(case.entry(value))
        case.update(case.table.remove(value))

    remove(victims[0])
    add(added[busy[0]][0])
    add(added[busy[1]][0])
    remove(victims[2])
    add(fresh[0])
    add(added[busy[2]][0])
    remove(victims[1])
    add(added[busy[3]][0])
    add(added[busy[0]][1])
    remove(added[busy[1]][0])
    add(added[busy[4]][0])
    remove(victims[3])
    remove(victims[4])
    add(fresh[1])
    remove(victims[5])
    add(added[busy[1]][1])
    check_steady(case, traffic)

    live_traffic(case, traffic, 1.25 * SPI_WRITE_NS * len(case.mid), (0, 100, 300, 600, 1200), 31)
    case.post += case.table_reads()
    case.traffic_sids = traffic
    return case


def random_sids(rng, count, avoid=()):
    found = []
    seen = set(avoid)
    while len(found) < count:
        for row in rng.integers(0, 256, size=(count, 16), dtype=np.uint8):
            value = bytes([0xFC, 0x00]) + bytes(row[2:])
            if value not in seen and len(found) < count:
                seen.add(value)
                found.append(value)
    return found


def case_live_update_full():
    case = Case("live_update_full")
    rng = np.random.default_rng(4096)
    loaded = random_sids(rng, 4096)
    groups = group_by_bucket(loaded)
    by_size = sorted(groups, key=lambda bucket: (-len(groups[bucket]), bucket))
    pairs = [bucket for bucket in by_size if len(groups[bucket]) == 2]
    targets = by_size[:6] + pairs[:6]
    movers = [value for bucket in targets for value in groups[bucket]]
    others = [value for value in loaded if bucket_of(value) not in targets]
    picks = rng.permutation(len(others))
    steady = [others[i] for i in picks[:48]]
    victims = [others[i] for i in picks[48:64]]

    traffic = steady + movers
    profiles = {value: profile_word(True, index & 0x7F) for index, value in enumerate(loaded)}
    for index, value in enumerate(traffic):
        profiles[value] = profile_word(index % 16 != 15, 0x80 + index)
    case.load(profiles)

    # new sids for the target buckets, four of them a second time
    wanted = targets + targets[:4]
    candidates = group_by_bucket(random_sids(rng, 1 << 17, loaded))
    added = []
    for bucket in wanted:
        added.append(candidates[bucket].pop())

    # the table is full, so every add follows a remove
    for index, (victim, value) in enumerate(zip(victims, added)):
        case.quiet_entries.add(case.entry(victim))
        case.update(case.table.remove(victim))
        case.update(case.table.add(value, profile_word(True, index)))
        case.quiet_entries.add(case.entry(value))
    check_steady(case, traffic)

    live_traffic(case, traffic, 1.25 * SPI_WRITE_NS * len(case.mid), (300, 900, 1800, 2700), 4096)
    case.post += case.table_reads()
    case.traffic_sids = traffic
    return case


# clock stop

# traffic starts 1 us after the 1pps edge, event times count from the edge
TRAFFIC_START_NS = 1000


def port_bytes(case, port):
    return sum(gap + len(wire) for gap, wire, _ in case.in_chip[port])


def case_clock_stop():
    case = Case("clock_stop")
    case.load(standard_profiles())
    port = 2
    link = 6 + port

    # frames, then the long frame whose receive clock stops in its middle
    for index in range(6):
        frame = srv6(HIT[index], 1 + index % 3, payload=payload(40 + 30 * index, index))
        case.chip(port, tagged(frame, queue=index, depth=0x100 + index), idle=40)
    long_frame = tagged(srv6(HIT[8], 1, payload=payload(1400, 8)), queue=5, depth=0x2222)
    long_start = port_bytes(case, port) + case.base_gap + case.last_growth[port] + 40
    case.chip_cut(port, long_frame, idle=40)
    stop_ns = TRAFFIC_START_NS + BYTE_NS * (long_start + len(long_frame) // 2)
    start_ns = stop_ns + 40000
    case.event(stop_ns, "clock_stop", link)
    case.event(start_ns, "clock_start", link)

    # the port leaves reset 100 us after the clock returns, so the next frame waits 140 us
    case.chip(port, tagged(srv6(HIT[9], 1, payload=payload(60, 9))), idle=17500)
    for index in range(10, 15):
        frame = srv6(HIT[index], 1 + index % 2, payload=payload(20 * index, index))
        case.chip(port, tagged(frame, queue=index % 8), idle=100)

    # other chip links and every phy link until well after the port resumes
    end_ns = start_ns + 200000
    rng = random.Random(41)
    kinds = [
        lambda i: srv6(HIT[i % 8], 1 + i % 3, payload=payload(rng.randrange(0, 200), i)),
        lambda i: srv6(HIT[i % 8], 2, tlvs=our_tlv(1, i % 2, case), payload=payload(30, i)),
        lambda i: srv6(MISS[i % 8], 1, payload=payload(40, i)),
        lambda i: plain_frame(rng.choice((64, 300, 900)), i),
    ]
    for other in range(6):
        index = 0
        while other != port and TRAFFIC_START_NS + BYTE_NS * port_bytes(case, other) < end_ns:
            case.chip(other, tagged(kinds[index % 4](index), queue=index % 8, depth=index),
                      idle=rng.choice((100, 300, 500, 700)))
            index += 1
        elapsed = 0
        while TRAFFIC_START_NS + BYTE_NS * elapsed < end_ns:
            frame = plain_frame(rng.choice((64, 128, 512, 1024)), seed=other * 16 + index)
            gap = case.base_gap + rng.choice((800, 1600, 2400))
            case.phy(other, phy_wire(frame), gap=gap)
            elapsed += gap + len(frame) + 8
            index += 1
    return case


def ingress_frames(case, port, rng, count):
    for index in range(count):
        length = rng.choice((64, 65, 66, 67, 127, 128, 256, 512, 1024, 1518, 1522, 2000, 2026))
        frame = plain_frame(length, seed=port * 16 + index, ethertype=rng.choice((0x0800, 0x86DD, 0x88F7)))
        case.phy(port, phy_wire(frame))


def case_ingress():
    case = Case("ingress")
    case.load(standard_profiles())
    rng = random.Random(17)
    for port in range(6):
        ingress_frames(case, port, rng, 6)
    case.phy(2, bytes([0x55] * 72))
    case.phy(2, phy_wire(plain_frame(64, 99)))
    case.phy(4, bytes([0x55] * 7 + [0xD5]) + plain_frame(100, 5), gap=40)
    return case


def case_smoke():
    case = Case("smoke", seconds=0x0000000012345678, nanoseconds=999990000)
    case.load(standard_profiles())
    rng = random.Random(5)
    for port in range(6):
        ingress_frames(case, port, rng, 4)
    kinds = [
        lambda i: srv6(HIT[i % 16], 1 + i % 4, payload=payload(rng.randrange(0, 300), i)),
        lambda i: srv6(HIT[i % 16], 2, tlvs=our_tlv(1 + i % 3, i % 2, case), payload=payload(64, i)),
        lambda i: srv6(HIT[i % 16], 1, tlvs=hmac_tlv(), vlans=((ETH_VLAN, i),)),
        lambda i: srv6(MISS[i % 8], 1, payload=payload(40, i)),
        lambda i: srv6(OFF, 1, payload=payload(40, i)),
        lambda i: plain_frame(rng.choice((64, 100, 600)), i),
        lambda i: srv6(HIT[i % 16], 1, tlvs=pad1() + pad1() + padn(4)),
    ]
    for index in range(36):
        port = index % 6
        case.chip(port, tagged(kinds[index % len(kinds)](index), queue=index % 8, depth=index * 3))
    return case



# domain resets in mid-traffic

# spi accesses at 25 mhz as the testbench makes them, 134 half periods a write and 150 a
# read, and a write takes effect at its last rising sck edge
SPI_WRITE_EXACT_NS = 2680
SPI_READ_NS = 3000
SPI_WRITE_EFFECT_NS = 2560

ID = 0x000000
SCRATCH = 0x000008
IRQ_STATUS = 0x000020
RESET_CTRL = 0x000044
TIME_SNAP_SEC_H = 0x000118
TIME_SNAP_SEC_L = 0x00011C


class ResetCase(Case):
    def __init__(self, name, **options):
        super().__init__(name, **options)
        self.mid_lines = []
        self.mid_ns = TRAFFIC_START_NS
        self.egress_off = False
        self.time_set = True
        self.unset = [[] for _ in range(6)]
        self.cut_chip = set()
        self.scratch = 0x5A5AC3C3

    # regs_mid.txt, timed from the start of the traffic

    def mid_write(self, address, data):
        effect = self.mid_ns + SPI_WRITE_EFFECT_NS
        self.mid_lines.append((0, address, data))
        self.mid_ns += SPI_WRITE_EXACT_NS
        return effect

    def mid_read(self, address, data):
        self.mid_lines.append((1, address, data))
        self.mid_ns += SPI_READ_NS

    def event_reset(self, mask):
        # a domain_reset event during the access before, which the testbench lets in ahead of
        # the next access of regs_mid.txt within one sck period
        self.event(self.mid_ns - 500, "domain_reset", "%x" % mask)
        effect = self.mid_ns + SPI_WRITE_EFFECT_NS
        self.mid_ns += SPI_WRITE_EXACT_NS + 40
        return effect

    def mid_pad(self, until_ns):
        # reads of ID until the next access starts at or after until_ns
        while self.mid_ns < until_ns:
            self.mid_read(ID, 0x4F494F41)

    def config(self, port):
        config = super().config(port)
        if self.egress_off:
            config.enabled = False
        return config

    def chip(self, port, wire, rx_error=-1, gap=None, idle=0):
        result = super().chip(port, wire, rx_error, gap, idle)
        if result.forwarded and result.stamp_offset >= 0 and not self.time_set:
            self.unset[port].append(len(self.out_phy[port]))
        return result

    def phy(self, port, wire, rx_error=-1, gap=None):
        wire = bytes(wire)
        if gap is None:
            gap = self.base_gap
        self.in_phy[port].append((gap, wire, rx_error))
        stamps = self.ingress_stamps and not self.egress_off
        result = ingress(wire, rx_error, stamps, self.time_set)
        if result.forwarded:
            self.out_chip[port].append(result)
        self.counters.ingress(port, wire, rx_error, result)
        return result

    def chip_reset_cut(self, port, wire, gap):
        # receive reset inside this rewritten frame: cut at an unknown byte and stomped,
        # by the port abort or by an underrun just before it
        result = self.chip(port, wire, gap=gap)
        if not result.forwarded or result.stamp_offset < 0:
            raise ValueError("the cut frame must be a rewrite")
        self.cut_frames.add((port, len(self.out_phy[port]) - 1))
        counters = self.counters
        counters.outcome[port][PORT_ABORT] += 1
        if result.fcs_mode != FCS_STOMPED:
            counters.link[port][STOMPED] += 1
        counters.sid_uncertain.add(result.entry)
        unknown = [OUTCOME_BASE + 0x100 * port + 8 * code
                   for code in (INPUT_ERROR, LENGTH_MISMATCH)]
        unknown += [LINK_BASE + 0x100 * port + 8 * index for index in (TX_BYTES, UNDERRUNS)]
        unknown += [LINK_BASE + 0x100 * (6 + port) + 8 * index
                    for index in RX_COUNTERS + (FIFO_OVERFLOW, FRAMING)]
        counters.unknown.update(unknown)
        return result

    def phy_reset_cut(self, port, wire, gap):
        result = self.phy(port, wire, gap=gap)
        if not result.forwarded or result.fcs_error:
            raise ValueError("the cut frame must be a good frame")
        self.cut_chip.add((port, len(self.out_chip[port]) - 1))
        counters = self.counters
        counters.link[6 + port][STOMPED] += 1
        unknown = [LINK_BASE + 0x100 * (6 + port) + 8 * index for index in (TX_BYTES, UNDERRUNS)]
        unknown += [LINK_BASE + 0x100 * port + 8 * index
                    for index in RX_COUNTERS + (FIFO_OVERFLOW, FRAMING)]
        counters.unknown.update(unknown)
        return result

    def write(self, root):
        super().write(root)
        folder = os.path.join(root, self.name)

        def save(name, lines):
            with open(os.path.join(folder, name), "w") as handle:
                handle.write("".join(line + "\n" for line in lines))

        save("regs_mid.txt", ["%d %06x %08x" % line for line in self.mid_lines])
        for port in range(6):
            if self.unset[port]:
                save("unset_phy%d.txt" % port, ["%d" % number for number in self.unset[port]])
            lines = []
            for index, result in enumerate(self.out_chip[port]):
                data = chip_expected(result)
                length = len(data)
                if (port, index) in self.cut_chip:
                    length = -length
                    data = data[:-4] + (crc32_eth(data[8:-4]) ^ 0xFFFFFFFF).to_bytes(4, "little")
                lines += ["%d %d" % (length, 1 if result.time_valid else 0), byte_line(data)]
            save("out_chip%d.txt" % port, lines)


def phy_bytes(case, port):
    return sum(gap + len(wire) for gap, wire, _ in case.in_phy[port])


def link_ns(elapsed):
    return TRAFFIC_START_NS + BYTE_NS * elapsed


def gap_to(elapsed, least, start_ns):
    # idle bytes that start the next frame at start_ns, or least if that is later
    return max(least, (start_ns - TRAFFIC_START_NS) // BYTE_NS - elapsed)


def reset_kinds(case, rng):
    return [
        lambda i: srv6(HIT[i % 8], 1 + i % 3, payload=payload(rng.randrange(0, 200), i)),
        lambda i: srv6(HIT[8 + i % 8], 2, tlvs=our_tlv(1, i % 2, case), payload=payload(30, i)),
        lambda i: srv6(MISS[i % 8], 1, payload=payload(40, i)),
        lambda i: plain_frame(rng.choice((64, 300, 900)), i),
        lambda i: srv6(HIT[i % 16], 1, vlans=((ETH_VLAN, i % 4096),), payload=payload(90, i)),
    ]


def fill_chip(case, port, rng, start_ns, end_ns, idles=(20, 100, 300)):
    # frames from start_ns that end by end_ns
    kinds = reset_kinds(case, rng)
    index = len(case.in_chip[port])
    first = True
    while True:
        wire = tagged(kinds[index % len(kinds)](index), queue=index % 8, depth=index * 5)
        least = case.base_gap + case.last_growth[port] + rng.choice(idles)
        gap = gap_to(port_bytes(case, port), least, start_ns) if first else least
        if link_ns(port_bytes(case, port) + gap + len(wire)) > end_ns:
            return
        case.chip(port, wire, gap=gap)
        first = False
        index += 1


def fill_phy(case, port, rng, start_ns, end_ns, idles=(12, 200, 800)):
    index = len(case.in_phy[port])
    first = True
    while True:
        length = rng.choice((64, 65, 128, 256, 512, 1024, 1518))
        wire = phy_wire(plain_frame(length, seed=port * 16 + index % 16,
                                    ethertype=rng.choice((0x0800, 0x86DD))))
        least = case.base_gap + rng.choice(idles)
        gap = gap_to(phy_bytes(case, port), least, start_ns) if first else least
        if link_ns(phy_bytes(case, port) + gap + len(wire)) > end_ns:
            return
        case.phy(port, wire, gap=gap)
        first = False
        index += 1


def fill_all(case, rng, start_ns, end_ns, skip=()):
    for port in range(6):
        if 6 + port not in skip:
            fill_chip(case, port, rng, start_ns, end_ns)
        if port not in skip:
            fill_phy(case, port, rng, start_ns, end_ns)


def case_reset_rx():
    case = ResetCase("reset_rx", node_id=0x0B02)
    case.load(standard_profiles())
    rng = random.Random(61)
    chip_port, phy_port = 3, 1

    # the chip link's reset falls 5 us into a 1,500-byte rewritten frame
    case.mid_pad(TRAFFIC_START_NS + 30000)
    chip_reset_ns = case.mid_write(RESET_CTRL, 1 << (16 + 6 + chip_port))
    case.mid_read(PORT_STATUS, 0xFFF)
    case.mid_read(IRQ_STATUS, 0)
    case.mid_pad(TRAFFIC_START_NS + 70000)
    phy_reset_ns = case.mid_write(RESET_CTRL, 1 << (16 + phy_port))
    case.mid_read(PORT_STATUS, 0xFFF)
    case.mid_read(IRQ_STATUS, 0)
    end_ns = case.mid_ns + 20000

    long_chip = tagged(srv6(HIT[9], 1, payload=payload(1400, 9)), queue=6, depth=0x3333)
    cut_start = chip_reset_ns - 5000
    fill_chip(case, chip_port, rng, TRAFFIC_START_NS, cut_start - 200)
    least = case.base_gap + case.last_growth[chip_port]
    gap = gap_to(port_bytes(case, chip_port), least, cut_start)
    case.chip_reset_cut(chip_port, long_chip, gap)
    # the rest of the cut frame is ignored, and the link runs on after it
    fill_chip(case, chip_port, rng, chip_reset_ns + 10000, end_ns)

    long_phy = phy_wire(plain_frame(1518, seed=77, ethertype=0x86DD))
    cut_start = phy_reset_ns - 5000
    fill_phy(case, phy_port, rng, TRAFFIC_START_NS, cut_start - 200)
    gap = gap_to(phy_bytes(case, phy_port), case.base_gap, cut_start)
    case.phy_reset_cut(phy_port, long_phy, gap)
    fill_phy(case, phy_port, rng, phy_reset_ns + 10000, end_ns)

    fill_all(case, rng, TRAFFIC_START_NS, end_ns, skip=(6 + chip_port, phy_port))
    case.post.append((PORT_STATUS, 0xFFF))
    return case


# transit mode

def transit_profiles(alloc=0, fixed=()):
    profiles = {s: profile_word(True, 0x10 + i, alloc) for i, s in enumerate(HIT)}
    for value in fixed:
        profiles[value] = profile_word(True, 0x70, alloc, True)
    profiles[OFF] = profile_word(False, 0x55)
    return profiles


def case_transit_fill():
    case = Case("transit_fill", node_id=0x0C03, transit_ctrl=1)
    profiles = transit_profiles(alloc=3, fixed=[HIT[14]])
    profiles[HIT[12]] = profile_word(True, 0x71, 8)
    profiles[HIT[13]] = profile_word(True, 0x72, 7)
    profiles[HIT[15]] = profile_word(True, 0x73, 15)
    case.load(profiles)
    frames = []

    # one to six sids, the first, a middle and the last free slot
    for count in range(1, 7):
        for records, free in ((0, 1), (1, 3), (3, 1)):
            frames.append(srv6(HIT[count], count, tlvs=our_tlv(records, free, case),
                               payload=payload(30, count)))

    # no free slot, fixed clear and set
    frames.append(srv6(HIT[1], 2, tlvs=our_tlv(2, 0, case)))
    frames.append(srv6(HIT[14], 2, tlvs=our_tlv(2, 0, case)))
    frames.append(srv6(HIT[14], 2, tlvs=our_tlv(1, 1, case)))

    # foreign tlvs in front and behind, an hmac tlv behind
    frames.append(srv6(HIT[2], 2, tlvs=tlv(0x80, payload(6, 1)) + our_tlv(1, 2, case)))
    frames.append(srv6(HIT[2], 2, tlvs=our_tlv(0, 1, case) + tlv(0x84, payload(6, 4)) + hmac_tlv()))
    frames.append(srv6(HIT[3], 1, tlvs=pad(4) + our_tlv(1, 1, case) + pad(4) + hmac_tlv()))

    # vlan tags, and the last slot at the window edge (header ends 246, 250, 254 and 258)
    for vlans in ((), ((ETH_VLAN, 0x0064),), ((ETH_QINQ, 0x0064), (ETH_VLAN, 0xA00C))):
        frames.append(srv6(HIT[4], 1, tlvs=our_tlv(9, 1, case), vlans=vlans))
    frames.append(srv6(HIT[5], 2, tlvs=tlv(0x90, payload(6, 5)) + our_tlv(8, 1, case)))
    frames.append(srv6(HIT[5], 2, tlvs=tlv(0x90, payload(6, 5)) + our_tlv(8, 1, case), vlans=((ETH_VLAN, 9),)))

    # malformed allocated tlvs, a byte at the first and the last of the first free slot
    for position in (0, 15):
        body = bytearray(our_tlv(1, 2, case))
        body[8 + 16 + position] = 0x5A
        frames.append(srv6(HIT[6], 1, tlvs=bytes(body)))
    second = bytearray(our_tlv(0, 2, case))
    second[8 + 16] = 0xFF
    frames.append(srv6(HIT[6], 1, tlvs=bytes(second)))
    frames.append(srv6(HIT[6], 1, tlvs=our_tlv(1, 1, case, length=6 + 16)[:24]))
    frames.append(srv6(HIT[6], 1, tlvs=our_tlv(0, 1, case, version=2)))
    frames.append(srv6(HIT[6], 1, tlvs=our_tlv(0, 1, case) + our_tlv(0, 1, case)))
    frames.append(srv6(HIT[6], 1, tlvs=telemetry_tlv([], 0, length=4, tlv_type=case.tlv_type)[:6] + pad(2)))
    frames.append(srv6(HIT[6], 1, tlvs=our_tlv(1, 1, case), payload=payload(40))[:14 + 40 + 24 + 8 + 16 + 9])
    frames.append(srv6(HIT[7], 2, tlvs=tlv(0x90, payload(6, 5)) + our_tlv(8, 1, case), vlans=((ETH_QINQ, 7), (ETH_VLAN, 8))))

    # inserts, cut by the window and by the mtu
    frames.append(srv6(HIT[8], 1, payload=payload(40)))
    frames.append(srv6(HIT[15], 1, payload=payload(40)))
    frames.append(srv6(HIT[15], 6, payload=payload(40)))
    frames.append(srv6(HIT[15], 1, payload=payload(2000 - 40 - 24 - 24 - 32 - 5)))
    frames.append(srv6(HIT[8], 1, payload=payload(2000 - 40 - 24 - 24 + 1)))

    for index, frame in enumerate(frames):
        case.chip(index % 6, tagged(frame, queue=index % 8, depth=0x0200 + index))

    # a release-1 append behind an allocation at the cut and one slot below it
    release1 = EgressConfig(port=0, node_id=0x0E0E, tlv_type=case.tlv_type, domain=case.domain)
    for port, active in ((4, HIT[12]), (5, HIT[13])):
        inserted = case.chip(port, tagged(srv6(active, 2, payload=payload(20, port))))
        appended = egress(tagged(inserted.frame), -1, release1, case.image.lookup)
        if appended.outcome != REWRITE_APPEND:
            raise ValueError("the release-1 hop must append")
        case.chip(port, tagged(appended.frame, queue=3))

    # every release-1 counter, ingress stamps included
    rng = random.Random(0x7F11)
    for port in range(6):
        ingress_frames(case, port, rng, 2)
    return case


def case_transit_edges():
    case = Case("transit_edges", node_id=0x0C07, transit_ctrl=1)
    case.load(transit_profiles(alloc=1))
    fill = srv6(HIT[1], 2, tlvs=our_tlv(1, 1, case), payload=payload(200))

    # an allocated tlv that reaches past the header end
    case.chip(0, tagged(srv6(HIT[1], 1, tlvs=our_tlv(1, 2, case)[:-16])))
    case.chip(0, tagged(srv6(HIT[1], 1, tlvs=pad(4) + our_tlv(0, 3, case)[:-20])))
    case.chip(0, tagged(fill))

    # a fill at the mtu and one byte above it, which leaves unchanged
    for excess in (0, 1):
        body = 2000 - 40 - 8 - 16 - 40 + excess
        case.chip(1, tagged(srv6(HIT[2], 1, tlvs=our_tlv(1, 1, case), payload=payload(body, 7))))
    case.chip(1, tagged(fill))

    # fills with a bad fcs, rx_er in the body and the header, and a payload length mismatch
    case.chip(2, tagged(corrupt_fcs(fill)))
    case.chip(2, tagged(fill), rx_error=8 + 200)
    case.chip(2, tagged(fill), rx_error=8 + 90)
    case.chip(3, tagged(srv6(HIT[3], 2, tlvs=our_tlv(0, 1, case), payload=payload(50),
                             payload_length=8 + 32 + 24 + 50 + 16)))
    case.chip(3, tagged(fill))

    # six sids and one sid, the last free slot at header ends 254 and 258
    vlans = ((ETH_QINQ, 0x0123), (ETH_VLAN, 0x0456))
    case.chip(4, tagged(srv6(HIT[4], 6, tlvs=our_tlv(4, 1, case), vlans=vlans)))
    case.chip(4, tagged(srv6(HIT[4], 6, tlvs=padn(6) + our_tlv(4, 1, case), vlans=vlans[:1])))
    case.chip(4, tagged(srv6(HIT[4], 1, tlvs=our_tlv(9, 1, case), vlans=vlans)))
    case.chip(4, tagged(srv6(HIT[4], 1, tlvs=padn(6) + our_tlv(9, 1, case), vlans=vlans[:1])))

    # an insert that allocates one slot, then the frame that it makes at the next hop
    inserted = case.chip(5, tagged(srv6(HIT[5], 3, payload=payload(60, 5))))
    case.chip(5, tagged(inserted.frame, queue=4))
    return case


def case_hop_delay():
    # Every frame leaves inside the mark of the 1PPS load, so each counted frame is
    # DELAY_NO_TIME or DELAY_NO_ECHO, and every count is exact.
    case = Case("hop_delay", node_id=0x0C04, egress_mask=0x3F & ~0x08,
                transit_ctrl=0x1F01)
    case.load(transit_profiles(alloc=2))
    for index in range(30):
        port = index % 6
        valid = 0x08 if index % 3 else 0
        frame = srv6(HIT[index % 8], 1 + index % 3, tlvs=our_tlv(index % 2, index % 3, case),
                     payload=payload(20 + index, index))
        case.chip(port, tagged(frame, queue=(index // 6) % 8, depth=index, reserved=valid,
                               arrival=0x10000 * index + 7))
    case.chip(0, tagged(srv6(HIT[1], 1), queue=2, reserved=0x08, check=0))
    case.chip(1, tagged(srv6(HIT[1], 1), queue=2, reserved=0x08, skip=True))
    case.chip(2, tagged(plain_frame(90, 3), queue=7, reserved=0x08))
    return case


# long full-rate cases

class RateCase(Case):
    def __init__(self, name, link_ppm, **options):
        super().__init__(name, **options)
        self.link_ppm = link_ppm

    def write(self, root):
        super().write(root)
        with open(os.path.join(root, self.name, "links.txt"), "w") as handle:
            handle.write("".join("%d %d\n" % (link, self.link_ppm) for link in range(12)))


def rate_min(index):
    return srv6(HIT[index % 16], 1, dst=0x020000000100 + index % 256)


def rate_long(index):
    # two vlan tags and growth 24 make 2,026 bytes out, the longest frame
    vlans = ((ETH_QINQ, index % 4096), (ETH_VLAN, 7))
    return srv6(HIT[index % 16], 1, vlans=vlans, payload=payload(1912, index),
                dst=0x020000000100 + index % 256)


def rate_edge(index, vlan_count):
    # header ends at byte 254, the last end inside the window
    vlans = ((ETH_QINQ, 5), (ETH_VLAN, 6))[:vlan_count]
    tlvs = pad(6) + tlv(0x41, payload(200 - 4 * vlan_count - 32, index))
    return srv6(HIT[index % 16], 1, tlvs=tlvs, vlans=vlans, payload=payload(24, index),
                dst=0x020000000100 + index % 256)


def rate_miss(index):
    return srv6(MISS[index % 8], 1, payload=payload(index % 40, index),
                dst=0x020000000100 + index % 256)


RATE_PATTERN = (["min"] * 8 + ["long", "edge0"] + ["min"] * 6 + ["long", "long", "edge2"]
                + ["min"] * 6 + ["miss", "miss"])
RATE_INGRESS_LENGTHS = (64, 64, 64, 64, 65, 128, 256, 512, 1024, 1518, 2026, 2026)


def case_rate_ppm(name, link_ppm, span_ns):
    # every link sends back to back for span_ns, gap 12 plus the growth of the frame before
    case = RateCase(name, link_ppm)
    case.load(standard_profiles())
    builders = {"min": rate_min, "long": rate_long, "miss": rate_miss,
                "edge0": lambda i: rate_edge(i, 0), "edge2": lambda i: rate_edge(i, 2)}
    for port in range(6):
        index = 0
        while BYTE_NS * port_bytes(case, port) < span_ns:
            kind = RATE_PATTERN[(index + 5 * port) % len(RATE_PATTERN)]
            case.chip(port, tagged(builders[kind](index), queue=index % 8, depth=index & 0xFFFF))
            index += 1
    rng = random.Random(link_ppm + 1000)
    for port in range(6):
        index = 0
        elapsed = 0
        while BYTE_NS * elapsed < span_ns:
            length = rng.choice(RATE_INGRESS_LENGTHS)
            frame = plain_frame(length, seed=port * 16 + index % 64,
                                ethertype=rng.choice((0x0800, 0x86DD, 0x88F7)))
            wire = phy_wire(frame)
            case.phy(port, wire)
            elapsed += case.base_gap + len(wire)
            index += 1
    return case


def transit_min(case, index):
    return srv6(HIT[index % 14], 1, tlvs=our_tlv(0, 1 + index % 2, case),
                dst=0x020000000100 + index % 256)


def transit_fill_long(case, index):
    # two vlan tags and a filled tlv of two records and a free slot, 2,026 bytes
    vlans = ((ETH_QINQ, index % 4096), (ETH_VLAN, 7))
    return srv6(HIT[index % 14], 1, vlans=vlans, tlvs=our_tlv(2, 1, case),
                payload=payload(1880, index), dst=0x020000000100 + index % 256)


def transit_insert(case, index):
    return srv6(HIT[index % 14], 1 + index % 2, payload=payload(index % 64, index),
                dst=0x020000000100 + index % 256)


def transit_append(case, index):
    # no free slot: appended, or forwarded as TLV_NO_SLOT by the FIXED profile
    active = HIT[14] if index % 4 == 0 else HIT[index % 14]
    return srv6(active, 2, tlvs=our_tlv(3, 0, case), payload=payload(40, index),
                dst=0x020000000100 + index % 256)


TRANSIT_PATTERN = (["fill"] * 4 + ["insert", "append", "fill_long", "fill"] + ["insert"] * 3
                   + ["long", "edge0", "append", "fill", "fill", "edge2", "miss", "insert"])


def case_rate_transit(name, link_ppm, span_ns):
    # inserts with two free slots, appends and fills back to back on every link at the
    # gap of 12 bytes plus the growth of the frame before, with hop delay on every port
    case = RateCase(name, link_ppm, transit_ctrl=0x3F01)
    case.load(transit_profiles(alloc=2, fixed=[HIT[14]]))
    builders = {"fill": transit_min, "fill_long": transit_fill_long, "insert": transit_insert,
                "append": transit_append, "long": lambda c, i: rate_long(i),
                "edge0": lambda c, i: rate_edge(i, 0), "edge2": lambda c, i: rate_edge(i, 2),
                "miss": lambda c, i: rate_miss(i)}
    for port in range(6):
        index = 0
        while BYTE_NS * port_bytes(case, port) < span_ns:
            kind = TRANSIT_PATTERN[(index + 3 * port) % len(TRANSIT_PATTERN)]
            case.chip(port, tagged(builders[kind](case, index), queue=index % 8, depth=index & 0xFFFF,
                                   arrival=(40 * index) & 0xFFFFFF, reserved=0x08 if index % 5 else 0))
            index += 1
    rng = random.Random(link_ppm + 2000)
    for port in range(6):
        elapsed = 0
        index = 0
        while BYTE_NS * elapsed < span_ns:
            frame = plain_frame(rng.choice(RATE_INGRESS_LENGTHS), seed=port * 16 + index % 64,
                                ethertype=rng.choice((0x0800, 0x86DD, 0x88F7)))
            wire = phy_wire(frame)
            case.phy(port, wire)
            elapsed += case.base_gap + len(wire)
            index += 1
    return case


# header ends inside the window as (header end, vlan tags), and last TLVs that start
# 1 to 8 bytes before the header end
TAIL_ENDS = ((246, 0), (254, 0), (250, 1), (246, 2), (254, 2))
TAIL_LAST = [pad1(), tlv(0x43, b"") + pad1(), pad1() + padn(1)] + [padn(n) for n in range(6)]
TAIL_LAST += [tlv(0x44, payload(n, n)) for n in range(7)]
TAIL_SLOTS = ((0, 1), (2, 1), (1, 3), (4, 1))
TAIL_FULL = ((0, 0), (1, 0), (3, 0))


def tail_frame(case, index, kind):
    # an insert, append or fill behind a header whose last TLV starts in its last 8 bytes,
    # the telemetry TLV ahead of the foreign TLV that takes the rest of the area or behind it
    header_end, vlan_count = TAIL_ENDS[index % len(TAIL_ENDS)]
    vlans = ((ETH_QINQ, index % 4096), (ETH_VLAN, 9))[:vlan_count]
    count = 1 + index % 2
    last = TAIL_LAST[index % len(TAIL_LAST)]
    ours = b""
    if kind == "fill":
        ours = our_tlv(*TAIL_SLOTS[index % len(TAIL_SLOTS)], case)
    elif kind == "append":
        ours = our_tlv(*TAIL_FULL[index % len(TAIL_FULL)], case)
    rest = header_end - (54 + 4 * vlan_count) - 8 - 16 * count - len(ours) - len(last)
    lead = pad1() if rest == 1 else tlv(0x41, payload(rest - 2, index)) if rest else b""
    tlvs = ours + lead + last if index % 3 == 0 and rest != 1 else lead + ours + last
    return srv6(HIT[index % 14], count, tlvs=tlvs, vlans=vlans, payload=payload(20 + index % 90, index),
                dst=0x020000000100 + index % 256)


TAIL_PATTERN = (["insert", "append", "fill"] * 3 + ["long"] + ["fill", "insert", "append"] * 2 + ["min"]
                + ["append", "fill", "insert"] * 2 + ["fill_long", "fill", "insert", "miss"])


def case_rate_tail(name, link_ppm, span_ns):
    # headers that end in a short TLV at full rate on every link, with inserts, appends
    # and fills, and a few longest frames and smallest frames among them
    case = RateCase(name, link_ppm, transit_ctrl=0x0001)
    case.load(transit_profiles(alloc=2))
    builders = {"long": lambda c, i: rate_long(i), "min": lambda c, i: transit_min(c, i),
                "fill_long": transit_fill_long, "miss": lambda c, i: rate_miss(i)}
    for port in range(6):
        index = 0
        while BYTE_NS * port_bytes(case, port) < span_ns:
            kind = TAIL_PATTERN[(index + 7 * port) % len(TAIL_PATTERN)]
            if kind in builders:
                frame = builders[kind](case, index)
            else:
                frame = tail_frame(case, index + 5 * port, kind)
            case.chip(port, tagged(frame, queue=index % 8, depth=index & 0xFFFF,
                                   arrival=(40 * index) & 0xFFFFFF, reserved=0x08 if index % 5 else 0))
            index += 1
    rng = random.Random(link_ppm + 3000)
    for port in range(6):
        elapsed = 0
        index = 0
        while BYTE_NS * elapsed < span_ns:
            frame = plain_frame(rng.choice(RATE_INGRESS_LENGTHS), seed=port * 16 + index % 64,
                                ethertype=rng.choice((0x0800, 0x86DD, 0x88F7)))
            wire = phy_wire(frame)
            case.phy(port, wire)
            elapsed += case.base_gap + len(wire)
            index += 1
    return case


RATE_SPAN_NS = 8000000
TAIL_SPAN_NS = 6000000
LONG_BUILDERS = [lambda: case_rate_ppm("rate_ppm_fast", 200, RATE_SPAN_NS),
                 lambda: case_rate_ppm("rate_ppm_slow", -200, RATE_SPAN_NS),
                 lambda: case_rate_transit("rate_transit", 200, RATE_SPAN_NS),
                 lambda: case_rate_tail("rate_tail", 200, TAIL_SPAN_NS)]


BUILDERS = [case_one_sid, case_six_sids, case_foreign_tlvs, lambda: case_vlan(0),
            lambda: case_vlan(1), lambda: case_vlan(2), case_insert, case_append, case_malformed,
            case_mtu_edge, case_tlv_full, case_header_end, case_pad1, case_back_to_back_min,
            case_runt_abort, case_fcs_error, case_lookup_miss, case_profile_off, case_chip_skip,
            case_tag_error, case_disabled, case_non_ipv6, case_hbh_dest_opts, case_lookup_ecc,
            case_ingress, case_smoke, case_live_update, case_live_update_full, case_clock_stop,
            case_reset_rx, case_reset_proc, case_reset_tx, case_reset_time, case_ref_loss,
            case_first_rx, case_first_proc, case_first_tx, case_first_time,
            case_runts_back_to_back, case_ecc_double, case_spi_high_word, case_hmac_misaligned,
            case_queue_bound, case_runt_counters, case_runt_stamps, case_transit_fill,
            case_transit_edges, case_hop_delay, case_hop_delay_wrap, case_hop_delay_second,
            case_tod_label_keep, case_tod_label_set, case_hop_delay_short, case_jumbo_rewrite,
            case_cut_reset_stomp, case_cut_reset_early]


# too long for ci: 26,000 spi writes load 4,096 sids, or 8 ms of traffic at full rate
OUTSIDE_CI = ("live_update_full", "rate_ppm_fast", "rate_ppm_slow", "rate_transit", "rate_tail")


def build_all(long=False):
    return [builder() for builder in BUILDERS + (LONG_BUILDERS if long else [])]


def summary(case):
    counts = {}
    for _, result in case.results:
        counts[OUTCOMES[result.outcome]] = counts.get(OUTCOMES[result.outcome], 0) + 1
    return ", ".join("%s %d" % item for item in sorted(counts.items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASES_DIR)
    parser.add_argument("--hash-only", action="store_true")
    parser.add_argument("--list", action="store_true")
    parser.add_argument("--long", action="store_true", help="also write the long full-rate cases")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    write_hash_vectors(args.out)
    if args.hash_only:
        return
    cases = build_all(args.long)
    for case in cases:
        case.write(args.out)
        if args.list:
            print("%-18s %s" % (case.name, summary(case)))
    with open(os.path.join(args.out, "ci.txt"), "w") as handle:
        handle.write("".join(case.name + "\n" for case in cases if case.name not in OUTSIDE_CI))
    with open(os.path.join(args.out, "README.txt"), "w") as handle:
        handle.write(README % COMMAND)


README = """Every file in this folder, this one included, was generated by the model's case
generator with the command

    %s

run from the repository root. Edit the generator, not the files. The case file
formats are given in the verification manual, section Case files.

The expected ingress tags have time valid set, so the testbench must start PHY-link
traffic after the 1PPS edge that loads the time. The table writes in regs_pre.txt
assume that every table word reads zero before them.

hash_vectors.txt lists one SID a line with its table hashes, all in hexadecimal:
the SID (s0 first), the bucket, then the slot hashes g0, g1, g2 and g3.

ci.txt names the cases of the top-level run in CI. Every case is in it except
live_update_full, rate_ppm_fast, rate_ppm_slow, rate_transit and rate_tail. The
regs_pre.txt of
live_update_full loads 4,096 SIDs in about 26,000 SPI writes, which is about 70 ms
of simulated time before the traffic starts. It is a full-size case and is run
outside CI.

rate_ppm_fast and rate_ppm_slow are written only when the generator is also given
--long, because each holds about 70 MB. They are not kept here: tb/long/run_long.sh
writes them into build/long/cases with --long --out and runs them from there. Every
link sends back to back for 8 ms of its own clock, the chip links with a gap of 12
bytes plus the growth of the frame before. links.txt sets every link 200 ppm fast
(rate_ppm_fast) or 200 ppm slow (rate_ppm_slow) against the nominal oscillator,
which is the difference between links at 100 ppm one way and an oscillator at 100
ppm the other way. The oscillator itself runs at its nominal frequency. The egress
frames repeat a pattern of smallest SRv6 frames with hits, frames with two VLAN
tags that grow to 2,026 bytes, headers that end at byte 254 followed by smallest
frames, and a few lookup misses. The ingress frames are 64 to 2,026 bytes long,
drawn at random.

rate_transit is written with them and runs the same way, with links 200 ppm fast.
Its regs_pre.txt sets TRANSIT_CTRL to 0x3F01 and gives every profile ALLOC 2 (one
profile FIXED). The egress frames repeat a pattern of smallest frames with one or
two free slots, which are filled, inserts that allocate two slots and grow by 56
bytes, appends to full TLVs (TLV_NO_SLOT where the profile is FIXED), 2,026-byte
fills behind two VLAN tags, the frames of the release-1 pattern and lookup misses.
Every frame leaves inside the 2^21-cycle mark, so every counted hop delay is
DELAY_NO_TIME or DELAY_NO_ECHO.

rate_tail is written with them too and runs for 6 ms with links 200 ppm fast. Its
regs_pre.txt sets TRANSIT_CTRL to 0x0001 and gives every profile ALLOC 2. Most egress
frames are inserts, appends to full TLVs and fills whose header ends at byte 246, 250
or 254, behind zero to two VLAN tags, and whose last TLV starts 1 to 8 bytes before the
header end: a Pad1, a PadN or a foreign TLV, with the telemetry TLV in front of the
foreign TLV that takes the rest of the TLV area or behind it. A 2,026-byte insert, a
2,026-byte fill, a smallest fill and a lookup miss come once in each round of 27
frames.

live_update and live_update_full change the table in regs_mid.txt while traffic
flows, in the host driver's order (the profile, the bucket's new slots, the bucket
word, then the old slots). Frames go only to SIDs whose entry stays the same
throughout, and to SIDs that are never in the table, so every expected frame holds
whatever the timing. The traffic on each chip link lasts at least 1.25 times the
regs_mid.txt sequence at 2.7 us a write (25 MHz SPI). At a slower SPI clock the
last writes meet no traffic. regs_post.txt reads back every table word that
regs_mid.txt wrote, and the per-SID counters of every entry that was added or
removed, which must be zero.

In clock_stop the receive clock of chip link 8 (port 2) stops in the middle of a
long rewritten frame, as given in events.txt, and returns 40 us later. The next
frame on that link starts 140 us after the return. The cut frame is expected in
out_phy2.txt with a negative length, which marks a frame cut at a byte that cannot
be predicted. The magnitude is the length of the uncut frame, whose bytes follow as
usual and end in a stomped FCS, as if the cut fell at the end of the frame. The
frame seen must be no longer than that, its bytes before its own last four must
equal the leading bytes of the line (the stamp field excepted), and its last four
must be the stomped FCS of the bytes before them. regs_post.txt leaves
out the counters that depend on where the frame was cut: the receive statistics of
link 8, the bytes sent on link 2, INPUT_ERROR and LENGTH_MISMATCH of port 2 and
the per-SID counters of the cut frame's entry.

reset_rx, reset_proc, reset_tx and reset_time reset one domain alone through
RESET_CTRL in the middle of the traffic. The reset is a write in regs_mid.txt,
except in reset_proc, where it is a domain_reset event in events.txt timed to go in
between two accesses of regs_mid.txt. The length decoder takes the configuration
from regs_pre.txt only when there is no events.txt, and reset_proc changes it. Every
access takes a fixed time (2,680 ns a write and 3,000 ns a read at 25 MHz), and a
write takes effect 2,560 ns after it starts, so the reset time follows from the
accesses ahead of it. The accesses right after each reset read registers whose value
the reset must set or keep.

In reset_rx the receive reset of chip link 9 (port 3) falls 5 us into a 1,500-byte
rewritten frame, and that of PHY link 1 5 us into a 1,526-byte ingress frame. Both
frames have begun to leave, so each is expected cut with a negative length, the
ingress one in out_chip1.txt. The rest of each frame must be ignored, and the next
frame starts 10 us after the reset. The other links run throughout. regs_post.txt leaves
out the counters that depend on the cut: the receive statistics of the reset links,
the bytes sent and underruns of their transmit links, INPUT_ERROR and
LENGTH_MISMATCH of port 3 and the per-SID counters of the cut frame's entry.

In reset_proc, reset_tx and reset_time the traffic runs on every link through the
reset. The frames that overlap it are listed in overlap_phy<p>.txt and
overlap_chip<p>.txt with the outcomes that they may have, and regs_post.txt reads
the counters that they could change as ranges. Every counter keeps its value through
the reset, so regs_post.txt reads the totals of the whole case. In
reset_proc the global registers read their reset values after the reset, while the
time registers keep theirs (TIME_LOOP is written in regs_pre.txt for this). Frames
that arrive before CTRL is written again leave unchanged as DISABLED, with time
valid clear in their ingress tags. NODE_ID and TLV_CFG, then CTRL, are written
again, and the links pause from 4 us before the CTRL write until 1 us after it,
because a frame then may be rewritten or not. In reset_time the time counter
restarts from zero, which a snapshot shows, and the time registers read zero. No
time is loaded again because the testbench gives one 1PPS edge only. Every stamped
frame after the reset is listed in unset_phy<p>.txt, and every ingress tag after it
has time valid clear.

first_rx, first_proc, first_tx and first_time make one access in the first cycle
after a reset, as first.txt gives. The testbench holds the frame that first.txt
names until its reset, whatever the gap before it, so the frames of that link after
it start later than their gaps alone give. In first_proc each access follows a
board reset, because a RESET_CTRL reset of clk_proc ends before an SPI request can
be shifted in after its write.

In ref_loss the oscillator is 37.3 ppm fast (osc.txt), so clk_tx and the time
unit's loop run off nominal. The discipline is enabled by the second access of
regs_pre.txt, and the loop has 1.5 ms to settle before the 1PPS edge. Lock waits for
the time unit's rate window, far longer than the case, so the unit stays acquiring,
and IRQ_STATUS reads no lock at the end. Every link carries traffic from 1 us to
200 us after the 1PPS edge. The 10 MHz stops 40,030 ns after the edge and returns
80 us later. No ingress frame reaches the PHY pins from 500 ns before to 600 ns
after the point 128 cycles past the last reference edge, so the count of ingress
stamps with holdover in regs_post.txt does not depend on the flag's exact timing.
regs_mid.txt reads TIME_STATUS before the loss, in holdover and after the return,
and IRQ_STATUS after the loss. regs_post.txt reads only the ingress stamp counters,
the frames sent on every link and the time registers.

runt_counters sends runts on all twelve links at once, every gap 8 bytes, the
shortest gap that a gigabit receiver must accept. Each link first carries 200 runts
of 1 byte, on a chip link a frame that ends inside its tag and on a PHY link a
preamble byte or an SFD alone. Then come 100 pairs of 9-byte runts, each pair
followed by a 1-byte runt, which lets the transmitters keep up with the forwarded
runts. A 9-byte runt is the tag and one frame byte on a chip link, and the preamble,
the SFD and one frame byte on a PHY link. Six valid frames follow on every link, the
first of them at the 8-byte gap. regs_post.txt reads every statistic of all twelve
links and every egress outcome and ingress stamp counter of every port, each with
the model's value. The forwarded runts on the PHY links never wait for the
transmitter, and their tags must carry time valid and the arrival time, as the model
gives them. A tag with time valid clear would therefore fail the case, and the
stamp counts are read exactly rather than as ranges, because a range would hide
lost counts.

runt_stamps sends bursts of 1 to 64 runts on each PHY link at the 8-byte gap, and
three valid frames at the same gap after each burst. Each link has its own mix of
runts: single bytes without an SFD, an SFD alone, a preamble alone, an SFD followed
by one or three bytes, the preamble and SFD followed by one or 20 bytes, and a whole
60-byte frame. The tag of every valid frame must carry time valid and its arrival
time within 8 ns. The tag of a forwarded runt may carry its arrival time or time
valid clear, so these runts are listed in overlap_chip<p>.txt with the letters eu,
and the counts of valid and invalid stamps are read as ranges. On links 0, 1 and 3 the forwarded runts arrive faster than the
chip-side transmitter sends them, so more than 8 frames wait between their arrival
and their tag. A burst ends early where the transmitter would fall more than 1.8 us
behind its input, because the valid frames after it must leave within the latency
limit. Each burst starts 3 us after the frames before it.

transit_fill, transit_edges, hop_delay, hop_delay_wrap and hop_delay_second are
the cases of transit mode (release 2.0). Their regs_pre.txt writes TRANSIT_CTRL, and
every other case leaves it at zero, so those cases give the frames and counters of
release 1. transit_fill sets bit 0 and sends
fills with one to six SIDs into the first, a middle and the last free slot,
TLVs without a free slot with FIXED clear and set, foreign TLVs in front of and
behind the telemetry TLV with an HMAC TLV behind it, zero to two VLAN tags, slots at
the window's edge (header ends 246 to 262), each malformed form of an allocated TLV
including a non-zero byte at the first and at the last byte of the first free slot,
inserts whose ALLOC is cut by the window and by the MTU, and on ports 4 and 5 a path
in which a release-1 hop appends behind an insert with ALLOC 8 (the next hop then
finds BEYOND_WINDOW) and ALLOC 7 (the next hop fills). Every port carries fills, and
regs_post.txt reads every release-1 counter, the four ingress stamp indexes and
outcome codes 24 to 27.

hop_delay enables hop delay on ports 0 to 4 with port 3 disabled in CTRL. Every
frame leaves within the 2^21 clk_tx cycles (16.8 ms) that follow the 1PPS load, so
each counted frame is DELAY_NO_TIME, or DELAY_NO_ECHO where the arrival valid bit
(egress tag byte 1 bit 3) is clear, and every count is exact. A frame with a bad tag
is not counted, CHIP_SKIP and DISABLED frames are. regs_post.txt writes DELAY_SNAP
for all 48 blocks, waits three reads, reads DELAY_STATUS and then every word of
every block, snapshot number 1 included.

transit_edges sends allocated TLVs whose length reaches past the header end
(TLV_OVERRUN), fills whose IPv6 packet is 2,000 bytes and one byte more (MTU, left
unchanged), fills with a bad FCS, with RX_ER in the header and in the body and with
a Payload Length mismatch (each leaves with a stomped FCS), the last free slot at
header ends 254 and 258 with one SID and nine records and with six SIDs and four,
and on port 5 an insert with ALLOC 1 followed by the frame that it makes, which the
next hop fills.

hop_delay_wrap and hop_delay_second hold settle.txt with 10, so they run on a build
whose tod_settled mark is 2^10 clk_tx cycles (8,192 ns) after the 1PPS load. Every
frame leaves either before the mark, as DELAY_NO_TIME, or at least 200 ns after it.
time.txt places the load 40 us before a multiple of 2^24 of the nanoseconds
(hop_delay_wrap) or before a second boundary (hop_delay_second), so the frames that
leave after that point carry arrival words from before it. The arrival word of each
frame is its first byte's time at the receive pins less an upstream delay taken in
turn from 300 ns to 10.14 ms and -5 us, which gives samples, samples just below 2^23
ns, DELAY_RANGE above it and an arrival after the departure. One frame in seven has
arrival valid clear, and a few have a bad tag or the skip flag. The departure stamp
is known only from 60 ns before the first byte after the tag at the receive pins to
3,060 ns after it, so DELAY_MIN and DELAY_MAX are read as ranges, and the generator
refuses a frame whose delay could fall in two rows. regs_mid.txt writes DELAY_SNAP
for block 1 (port 0, queue 1), which is read and cleared, and for block 10 with bit
9, which is kept, each while traffic runs on every port, and reads the block. The
frames of that block leave wholly before or wholly after the write. regs_post.txt
then takes a snapshot of all blocks as in hop_delay.

Every case that enables hop delay also holds delay_phy<p>.txt, the hop delay word
of each counted frame of port p in order, with the delay as a range, which the
testbench checks on the PHY transmit MAC's output.

tod_label_keep and tod_label_set enable the time-of-day UART with the 1PPS load and
run three rounds each. A round loads the time at a 1PPS edge, sends a time-of-day
message from 10 us after it and labels the edge 730 us later, which lies 0, 3 or 5 ns
off the load edge's phase against clk_tx. The load places the time at the labelled
edge 55 to 57 ns after the label in tod_label_keep, which the specification keeps, and
72 ns before it in tod_label_set, which the label sets. The load leaves the time
within 4 ns of the pin time and the labelled edge is sampled to 4 ns, so these offsets
lie at least 8 ns inside or outside the 64 ns window. Every edge after the first is a
pps event whose argument is the time expected from that edge on, and the later loads
are written in regs_mid.txt. Two chip links and two PHY links carry frames after
each edge and in the middle of each round, and none from 10 us before an edge to the
edge.

hop_delay_short runs on the build with a 2^10-cycle settle mark, with hop delay on
every port (TRANSIT_CTRL 0x3F00) and CTRL 0x3F. From 12 us after the 1PPS edge chip
link 6 carries 40 frames of 1 to 4 bytes behind the tag and chip link 7 40 frames of
5 to 8 bytes, at 40-byte gaps, each with arrival valid set, alternating queue 0 with
an arrival word 10 us before the frame and queue 1 with one 40 us before it.
regs_post.txt takes a snapshot of all blocks and reads those of ports 0 and 1.

jumbo_rewrite sends a 9,000-byte frame whose Payload Length covers only a 1-SID SRH on
chip link 6, where it is inserted and must leave with its 9,024 bytes and a stomped
FCS, the same frame to a SID that misses on chip link 7, where it leaves unchanged,
and an 8,000-byte insert on chip link 8, each followed by a short frame.

cut_reset_stomp resets the receive side of chip link 9 (port 3) 44 times, each when
136 to 265 bytes (in steps of 3) of a 285-byte frame (tag included) whose profile is
off have arrived, from just after its header end to the end of the rewriter's bank.
The link runs 37 ppm fast (links.txt), which moves the reset against clk_proc by about
0.7 ns a round. Every such frame has begun to leave and is expected cut with a stomped
FCS. cut_reset_early resets the
receive side of the six PHY links and of chip links 10 and 11, whose egress enable is
clear, with one write, while on each of them a 300-byte frame B follows a 400-byte
frame A at a 12-byte gap. The write takes effect 11 to 16 bytes into B, a different
byte on each link, and the reset's own delay of up to 0.1 us comes on top. B is listed
in the overlap files as cut and stomped or absent, with either value of time valid in
its ingress tag, and A as exact or cut and stomped.
Neither case reads back the counters of the reset links and their ports, which the
specification leaves undefined for a frame in flight, and cut_reset_early reads no
ingress stamp counter.
"""


if __name__ == "__main__":
    main()
