import struct

TELEMETRY = 0xFC
NODE_ID = 0x0A17
DOMAIN = 0x0042


def crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0xEDB88320 if crc & 1 else crc >> 1
    return crc ^ 0xFFFFFFFF


def with_fcs(frame):
    return frame + struct.pack("<I", crc32(frame))


def crc8(data):
    crc = 0
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = (crc >> 7) ^ (byte >> bit & 1)
            crc = (crc << 1 & 0xFF) ^ (0x07 if feedback else 0)
    return crc


def egress_tag(queue=3, depth=0x1234, skip=False, kind=0xA1):
    head = bytes([kind, queue << 5 | (0x10 if skip else 0)]) + struct.pack(">H", depth) + b"\x00\x00\x00"
    return head + bytes([crc8(head)])


def sid(index):
    return bytes([0x20, 0x01, 0x0D, 0xB8, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0x10, index])


# tlvs

def pad1():
    return b"\x00"


def padn(total):
    return bytes([4, total - 2]) + bytes(total - 2)


def foreign(kind, length, fill=0x5A):
    return bytes([kind, length]) + bytes((fill + k) & 0xFF for k in range(length))


def hmac(size=32):
    return bytes([5, 6 + size, 0, 0]) + b"\x00\x00\x01\x02" + bytes(range(0x80, 0x80 + size))


def record(port=2, queue=3, depth=0x1234, profile=0x77, node=NODE_ID, stamp=bytes(9)):
    return struct.pack(">HBBH", node, port << 5 | queue << 2, profile, depth) + b"\x00" + stamp


def upstream_record(index):
    return struct.pack(">HBBH", 0x0100 + index, 0x24, 0x11, 0x0200 + index) + bytes([0, 0x80]) + bytes(range(8))


def telemetry(records, free=0, version=1, length=None, kind=TELEMETRY, domain=DOMAIN, flags=0):
    if length is None:
        length = 6 + 16 * (len(records) + free)
    head = bytes([kind, length, version << 4 | flags, len(records), free, 0]) + struct.pack(">H", domain)
    return head + b"".join(records) + bytes(16 * free)


# headers

def ethernet(vlans=(), ethertype=0x86DD):
    head = bytes.fromhex("020000000001") + bytes.fromhex("020000000002")
    for kind in vlans:
        head += struct.pack(">HH", kind, 0x0064)
    return head + struct.pack(">H", ethertype)


def options(next_header, units=0):
    return bytes([next_header, units]) + padn(6 + 8 * units)


def srh(next_header, sids, tlvs=b"", segments_left=None, last_entry=None, hdr_ext_len=None,
        routing_type=4):
    body = b"".join(sid(k) for k in range(sids)) + tlvs
    if hdr_ext_len is None:
        assert len(body) % 8 == 0, "SRH TLVs must end on 8n"
        hdr_ext_len = len(body) // 8
    if last_entry is None:
        last_entry = sids - 1
    if segments_left is None:
        segments_left = last_entry
    return bytes([next_header, hdr_ext_len, routing_type, segments_left, last_entry, 0, 0, 0]) + body


def ipv6(payload, next_header, destination, payload_length=None, version=6):
    if payload_length is None:
        payload_length = len(payload)
    head = struct.pack(">IHBB", version << 28, payload_length, next_header, 64)
    return head + sid(0xEE) + destination + payload


def packet(sids=2, tlvs=b"", vlans=(), hbh=False, destopt=False, payload=64, **fields):
    ip_fields = {key: fields.pop(key) for key in ("payload_length", "version") if key in fields}
    chain = [0] * hbh + [60] * destopt + [43]
    routing = srh(17, sids, tlvs, **fields)
    headers = b"".join(options(chain[k + 1]) for k in range(len(chain) - 1))
    data = headers + routing + bytes(k & 0xFF for k in range(payload))
    return with_fcs(ethernet(vlans) + ipv6(data, chain[0], sid(1), **ip_fields))


def stamp_offset(vlans=(), hbh=False, destopt=False, sids=2, before=b"", records=0):
    srh_start = 14 + 4 * len(vlans) + 40 + 8 * (hbh + destopt)
    return srh_start + 8 + 16 * sids + len(before) + 8 + 16 * records + 7


def rewrite_pair(sids=2, vlans=(), hbh=False, destopt=False, before=b"", after=b"",
                 records=None, free=0, payload=64, port=2, queue=3, depth=0x1234):
    # Builds the received and the rewritten frame from one description. A frame
    # with records=None has no telemetry TLV, so it gets one inserted.
    shape = dict(sids=sids, vlans=vlans, hbh=hbh, destopt=destopt, payload=payload)
    new = record(port=port, queue=queue, depth=depth)
    if records is None:
        received = packet(tlvs=before + after, **shape)
        sent = packet(tlvs=telemetry([new]) + before + after, **shape)
        offset = stamp_offset(vlans, hbh, destopt, sids)
        outcome = 0
    else:
        old = [upstream_record(k) for k in range(records)]
        received = packet(tlvs=before + telemetry(old, free) + after, **shape)
        sent = packet(tlvs=before + telemetry(old + [new], free) + after, **shape)
        offset = stamp_offset(vlans, hbh, destopt, sids, before, records)
        outcome = 1
    return egress_tag(queue=queue, depth=depth) + received, sent, outcome, offset


def write_case(folder, outputs, inputs=None, port=2, registers=True):
    # outputs: (frame, stamp offset, fcs mode, outcome); inputs: wire bytes or (bytes, rx_er)
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / f"out_phy{port}.txt", "w") as handle:
        for frame, offset, mode, outcome in outputs:
            handle.write(f"{len(frame)} {offset} {mode} {outcome}\n{frame.hex(' ')}\n")
    if inputs is not None:
        with open(folder / f"in_chip{port}.txt", "w") as handle:
            for item in inputs:
                wire, rx_error = item if isinstance(item, tuple) else (item, -1)
                handle.write(f"12 {len(wire)} {rx_error}\n{wire.hex(' ')}\n")
    if registers:
        with open(folder / "regs_pre.txt", "w") as handle:
            handle.write(f"0 000010 {1 << port:08x}\n")
            handle.write(f"0 000014 {NODE_ID:08x}\n")
            handle.write(f"0 000018 {DOMAIN << 16 | TELEMETRY:08x}\n")
    return folder / f"out_phy{port}.txt"
