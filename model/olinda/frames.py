from .crc import crc8, fcs_bytes

ETH_IPV6 = 0x86DD
ETH_VLAN = 0x8100
ETH_QINQ = 0x88A8
NH_HBH = 0
NH_DEST = 60
NH_ROUTING = 43
NH_TCP = 6
NH_UDP = 17
NH_NONE = 59

PREAMBLE = bytes([0x55] * 7 + [0xD5])
TLV_PAD1 = 0
TLV_PADN = 4
TLV_HMAC = 5


def mac(value):
    return value.to_bytes(6, "big")


def ethernet(payload, ethertype=ETH_IPV6, vlans=(), dst=0x020000000001, src=0x020000000002):
    # vlan tags outer first
    head = bytearray(mac(dst) + mac(src))
    for tpid, tci in vlans:
        head += tpid.to_bytes(2, "big") + tci.to_bytes(2, "big")
    head += ethertype.to_bytes(2, "big")
    return bytes(head) + bytes(payload)


def ipv6(payload, next_header, dst, src=None, payload_length=None, hop_limit=64,
         traffic_class=0, flow_label=0, version=6):
    if src is None:
        src = bytes.fromhex("20010db8000000000000000000000100")
    if payload_length is None:
        payload_length = len(payload)
    word = (version << 28) | (traffic_class << 20) | flow_label
    head = word.to_bytes(4, "big") + payload_length.to_bytes(2, "big")
    head += bytes([next_header, hop_limit]) + bytes(src) + bytes(dst)
    return head + bytes(payload)


def options_header(next_header, options=b"", hdr_ext_len=None):
    # padded to 8n
    body = bytearray(options)
    room = (-(len(body) + 2)) % 8
    body += pad(room)
    if hdr_ext_len is None:
        hdr_ext_len = (len(body) + 2) // 8 - 1
    return bytes([next_header, hdr_ext_len]) + bytes(body)


def pad(count):
    if count == 0:
        return b""
    if count == 1:
        return bytes([TLV_PAD1])
    return bytes([TLV_PADN, count - 2]) + bytes(count - 2)


def pad1():
    return bytes([TLV_PAD1])


def padn(data_length, fill=0):
    return bytes([TLV_PADN, data_length]) + bytes([fill] * data_length)


def tlv(tlv_type, data):
    return bytes([tlv_type, len(data)]) + bytes(data)


def hmac_tlv(key_id=0x11223344, digest=None):
    # type 5, 40 bytes in all, so it keeps 8n alignment
    if digest is None:
        digest = bytes((0xA0 + i) & 0xFF for i in range(32))
    return tlv(TLV_HMAC, bytes([0x00, 0x00]) + key_id.to_bytes(4, "big") + bytes(digest))


def record(node_id=0, port=0, queue=0, record_byte=0, depth=0, flags=0, seconds=0, nanoseconds=0):
    return (node_id.to_bytes(2, "big") + bytes([(port << 5) | (queue << 2), record_byte])
            + depth.to_bytes(2, "big") + bytes([0, flags])
            + seconds.to_bytes(4, "big") + nanoseconds.to_bytes(4, "big"))


def telemetry_tlv(records=(), free_slots=0, tlv_type=0xFC, domain=0, version=1, length=None,
                  count=None, free_fill=0):
    if count is None:
        count = len(records)
    if length is None:
        length = 6 + 16 * (count + free_slots)
    head = bytes([tlv_type, length & 0xFF, version << 4, count & 0xFF, free_slots & 0xFF, 0])
    head += domain.to_bytes(2, "big")
    body = b"".join(records) + bytes([free_fill]) * (16 * free_slots)
    return head + body


def srh(segments, tlvs=b"", next_header=NH_NONE, segments_left=None, last_entry=None,
        hdr_ext_len=None, routing_type=4, flags=0, tag=0):
    if last_entry is None:
        last_entry = len(segments) - 1
    if segments_left is None:
        segments_left = last_entry
    body = b"".join(bytes(s) for s in segments) + bytes(tlvs)
    if hdr_ext_len is None:
        if (8 + len(body)) % 8:
            raise ValueError("srh length %d is not a multiple of 8" % (8 + len(body)))
        hdr_ext_len = (8 + len(body)) // 8 - 1
    head = bytes([next_header, hdr_ext_len, routing_type, segments_left, last_entry, flags])
    return head + tag.to_bytes(2, "big") + body


def sid_of(value):
    return value.to_bytes(16, "big") if isinstance(value, int) else bytes(value)


def srv6_frame(active_sid, segments=None, tlvs=b"", payload=b"", vlans=(), options=(),
               payload_length=None, srh_fields=None, upper=NH_NONE, ip_fields=None, **eth):
    if segments is None:
        segments = [active_sid]
    srh_fields = dict(srh_fields or {})
    srh_fields.setdefault("next_header", upper)
    routing = srh(segments, tlvs, **srh_fields)
    chain = routing
    first = NH_ROUTING
    for code, header in reversed(list(options)):
        chain = bytes([first]) + header[1:] + chain
        first = code
    body = chain + bytes(payload)
    ip_fields = dict(ip_fields or {})
    if payload_length is not None:
        ip_fields["payload_length"] = payload_length
    packet = ipv6(body, first, sid_of(active_sid), **ip_fields)
    return ethernet(packet, vlans=vlans, **eth)


def with_fcs(frame):
    return bytes(frame) + fcs_bytes(frame)


def egress_tag(queue=0, skip=False, depth=0, arrival=0, kind=0xA1, reserved=0, check=None):
    head = bytes([kind, (queue << 5) | (0x10 if skip else 0) | reserved]) + depth.to_bytes(2, "big")
    head += arrival.to_bytes(3, "big")
    return head + bytes([crc8(head) if check is None else check])


def ingress_tag(time_valid=False, holdover=False, seconds=0, nanoseconds=0):
    head = bytes([0xB1, (0x80 if time_valid else 0) | (0x40 if holdover else 0), seconds & 0xFF])
    head += nanoseconds.to_bytes(4, "big")
    return head + bytes([crc8(head)])


def phy_wire(frame_with_fcs):
    return PREAMBLE + bytes(frame_with_fcs)
