import pytest

from checker.__main__ import main
from checker.walk import OUTCOMES

from .builder import (
    egress_tag, foreign, hmac, packet, pad1, padn, record, rewrite_pair, stamp_offset,
    telemetry, upstream_record, with_fcs, write_case,
)

INSERT = [record()]


def patch(frame, offset, data):
    body = bytearray(frame[:-4])
    body[offset:offset + len(data)] = data
    return with_fcs(bytes(body))


def stomp(frame):
    return frame[:-4] + bytes(byte ^ 0xFF for byte in with_fcs(frame[:-4])[-4:])


def failures(tmp_path, capsys, outputs, inputs=None, arguments=(), **case):
    write_case(tmp_path, outputs, inputs, **case)
    status = main([str(tmp_path), *arguments])
    text = capsys.readouterr().out
    assert status == 1, text
    return text


def inserted(**shape):
    tlvs = shape.pop("tlvs", b"")
    return packet(tlvs=telemetry(INSERT) + tlvs, **shape)


OFFSET = stamp_offset()

OUTPUT_ONLY = [
    ("ethertype", patch(inserted(), 12, b"\x08\x00"), 0),
    ("ethertype", inserted(vlans=(0x8100,) * 3), 0),
    ("ip-version", patch(inserted(), 14, b"\x40"), 0),
    ("extension-chain", inserted(routing_type=2), 0),
    ("extension-chain", patch(inserted(hbh=True, destopt=True), 20, b"\x3c"), 0),
    ("window", inserted(sids=13), 0),
    ("segment-list", inserted(last_entry=3), 0),
    ("segments-left", inserted(segments_left=5), 0),
    ("tlv-overrun", inserted(tlvs=foreign(0x80, 7), hdr_ext_len=8), 0),
    ("pad1-run", inserted(tlvs=pad1() + pad1() + padn(6)), 0),
    ("padding-long", inserted(tlvs=padn(4) + padn(4)), 0),
    ("telemetry-tlv", packet(tlvs=telemetry(INSERT, version=2)), 0),
    ("telemetry-tlv", packet(tlvs=telemetry([record(), record()], length=22)), 0),
    ("telemetry-tlv", packet(tlvs=telemetry(INSERT) + telemetry([], 1)), 0),
    ("telemetry-tlv", packet(tlvs=foreign(0x80, 6)), 0),
    ("truncated", with_fcs(inserted(sids=4)[:100]), 0),
    ("insert-point", packet(tlvs=foreign(0x80, 4) + telemetry(INSERT) + padn(2)), 0),
    ("telemetry-alignment", packet(tlvs=foreign(0x80, 4) + telemetry(INSERT) + padn(2)), 0),
    ("telemetry-counts", packet(tlvs=telemetry([record(), record()])), 0),
    ("telemetry-counts", packet(tlvs=telemetry([], 2)), 1),
    ("telemetry-header", packet(tlvs=telemetry(INSERT, flags=2)), 0),
    ("record-fields", packet(tlvs=telemetry([record(stamp=b"\x01" + bytes(8))])), 0),
    ("hmac-alignment", inserted(tlvs=foreign(0x80, 2) + hmac() + padn(4)), 0),
    ("payload-length", inserted(payload_length=120), 0),
    ("mtu", inserted(payload=1900), 0),
]


@pytest.mark.parametrize("check,frame,outcome", OUTPUT_ONLY, ids=[item[0] for item in OUTPUT_ONLY])
def test_rewritten_frame(tmp_path, capsys, check, frame, outcome):
    text = failures(tmp_path, capsys, [(frame, OFFSET, 1, outcome)], arguments=["--output-only"])
    assert f" {check}: " in text


def test_wrong_fcs(tmp_path, capsys):
    frame = inserted()
    wrong = frame[:-4] + b"\x00\x11\x22\x33"
    outputs = [(wrong, OFFSET, 1, 0), (wrong, OFFSET, 2, 0), (packet()[:-1] + b"\x00", -1, 0, 16),
               (packet(), -1, 0, 16), (frame[:3], -1, 0, 2)]
    text = failures(tmp_path, capsys, outputs, arguments=["--bad-fcs", "2:3"])
    for number in range(5):
        assert f"frame {number} (line {2 * number + 1}) fcs: " in text


def test_wrong_fcs_mode(tmp_path, capsys):
    outputs = [(inserted(), OFFSET, 0, 0), (packet(), -1, 1, 16)]
    text = failures(tmp_path, capsys, outputs, registers=False)
    assert "frame 0 (line 1) fcs-mode: " in text and "frame 1 (line 3) fcs-mode: " in text


def test_wrong_stamp_offset(tmp_path, capsys):
    outputs = [(inserted(), OFFSET + 1, 1, 0), (packet(), 30, 0, 16)]
    text = failures(tmp_path, capsys, outputs)
    assert "frame 0 (line 1) stamp-offset: " in text and "frame 1 (line 3) stamp-offset: " in text


@pytest.mark.parametrize("outcome,frame", [
    ("PAD1_RUN", packet()),
    ("NOT_IPV6", packet(hbh=True)),
    ("LOOKUP_MISS", packet(segments_left=3)),
    ("MTU", packet()),
    ("TRUNCATED", packet(tlvs=padn(8), hdr_ext_len=3)),
])
def test_wrong_pass_through_outcome(tmp_path, capsys, outcome, frame):
    text = failures(tmp_path, capsys, [(frame, -1, 0, OUTCOMES.index(outcome))])
    assert " outcome: " in text


def test_length_field(tmp_path, capsys):
    (tmp_path / "out_phy0.txt").write_text(f"70 -1 0 16\n{packet().hex()}\n")
    text = failures(tmp_path, capsys, [])
    assert "format: length field 70" in text


@pytest.mark.parametrize("content", ["62 -1 0\n00\n", "62 -1 0 x\n00\n", "1 -1 0 16\nzz\n",
                                     "1 -1 0 16\n"])
def test_unparsed_file(tmp_path, capsys, content):
    (tmp_path / "out_phy0.txt").write_text(content)
    assert main([str(tmp_path)]) == 2
    assert "error: " in capsys.readouterr().out


def test_missing_files(tmp_path, capsys):
    assert main([str(tmp_path)]) == 2
    assert main([str(tmp_path / "out_phy0.txt")]) == 2
    write_case(tmp_path, [(packet(), -1, 0, 16)])
    assert main([str(tmp_path), "--headers", str(tmp_path / "none")]) == 2
    assert main([str(tmp_path), "--inputs", str(tmp_path / "none")]) == 2


# against the input frames

def test_outcome_against_tag(tmp_path, capsys):
    wire, sent, outcome, offset = rewrite_pair()
    inputs = [b"\xa2" + wire[1:], egress_tag(skip=True) + wire[8:], wire, wire]
    outputs = [(sent, offset, 1, outcome)] * 2 + [(wire[8:], -1, 0, 2), (wire[8:], -1, 0, 3)]
    text = failures(tmp_path, capsys, outputs, inputs)
    for number in range(4):
        assert f"frame {number} (line {2 * number + 1}) outcome: " in text


def test_outcome_against_port_enable(tmp_path, capsys):
    wire, sent, outcome, offset = rewrite_pair()
    text = failures(tmp_path, capsys, [(sent, offset, 1, outcome), (wire[8:], -1, 0, 4)],
                    [wire, wire], port=3)
    assert "frame 0 (line 1) outcome: " not in text
    write_case(tmp_path, [(sent, offset, 1, outcome)], [wire], port=3)
    (tmp_path / "regs_pre.txt").write_text("0 000010 00000000\n")
    assert main([str(tmp_path)]) == 1
    assert "frame 0 (line 1) outcome: REWRITE_INSERT given, decoder finds DISABLED" in \
        capsys.readouterr().out


def test_growth(tmp_path, capsys):
    wire, _, _, _ = rewrite_pair()
    sent = inserted(payload=72)
    text = failures(tmp_path, capsys, [(sent, OFFSET, 1, 0)], [wire])
    assert " growth: " in text


def test_payload_length_delta(tmp_path, capsys):
    wire, sent, outcome, offset = rewrite_pair()
    wire = wire[:8] + patch(wire[8:], 18, b"\x00\x60")
    text = failures(tmp_path, capsys, [(stomp(sent), offset, 2, outcome)], [wire])
    assert " payload-length-delta: 96 received, 128 sent, expected 120" in text


def test_hdr_ext_len_delta(tmp_path, capsys):
    wire, sent, outcome, offset = rewrite_pair(before=foreign(0x80, 6))
    sent = patch(sent, 55, b"\x06")
    text = failures(tmp_path, capsys, [(sent, offset, 1, outcome)], [wire])
    assert " hdr-ext-len-delta: 5 received, 6 sent, expected 8" in text


def test_telemetry_deltas(tmp_path, capsys):
    old = [upstream_record(0)]
    wire = egress_tag() + packet(tlvs=telemetry(old, 2))
    sent = packet(tlvs=telemetry(old + [record()], 1) + foreign(0x80, 14))
    offset = stamp_offset(records=1)
    text = failures(tmp_path, capsys, [(sent, offset, 1, 1)], [wire])
    assert " tlv-length-delta: " in text and " free-slot-delta: " in text
    assert " record-count-delta: " not in text

    wire = egress_tag() + packet(tlvs=telemetry(old))
    sent = packet(tlvs=telemetry(old, 1))
    text = failures(tmp_path, capsys, [(sent, offset, 1, 1)], [wire])
    assert " record-count-delta: " in text and " free-slot-delta: " in text


def test_preserved(tmp_path, capsys):
    wire, sent, outcome, offset = rewrite_pair(after=foreign(0x80, 6), records=1)
    sent = patch(sent, offset + 9 + 5, b"\x99")
    text = failures(tmp_path, capsys, [(sent, offset, 1, outcome)], [wire])
    first = offset + 14
    assert f" preserved: 1 bytes differ, first at byte {first} (received byte {first - 16})" in text


def test_record_against_tag(tmp_path, capsys):
    wire, sent, outcome, offset = rewrite_pair(depth=0x0400)
    wire = egress_tag(depth=0x0401) + wire[8:]
    text = failures(tmp_path, capsys, [(sent, offset, 1, outcome)], [wire])
    assert " record-fields: queue number or depth" in text


def test_node_and_port(tmp_path, capsys):
    wire, sent, outcome, offset = rewrite_pair(port=1)
    sent = patch(sent, offset - 7, b"\x00\x01")
    text = failures(tmp_path, capsys, [(sent, offset, 1, outcome)], [wire])
    assert " record-fields: node ID 0x0001" in text and "egress port 1" in text


def test_stomp_against_input(tmp_path, capsys):
    wire, sent, outcome, offset = rewrite_pair()
    outputs = [(stomp(sent), offset, 2, outcome), (sent, offset, 1, outcome),
               (stomp(wire[8:]), -1, 2, 16)]
    text = failures(tmp_path, capsys, outputs, [wire, (wire, 100), wire])
    for number in range(3):
        assert f"frame {number} (line {2 * number + 1}) fcs-mode: " in text


def test_pass_through(tmp_path, capsys):
    frame = packet()
    outputs = [(patch(frame, 60, b"\x01"), -1, 0, 16), (patch(frame, 60, b"\x01"), -1, 2, 16),
               (frame[:-4] + b"\x00\x00\x00\x00", -1, 0, 16), (frame + b"\x00", -1, 0, 16)]
    inputs = [egress_tag() + frame, (egress_tag() + frame, 40), egress_tag() + frame,
              egress_tag() + frame]
    text = failures(tmp_path, capsys, outputs, inputs)
    for number in range(4):
        assert f"frame {number} (line {2 * number + 1}) pass-through: " in text


def test_frame_count(tmp_path, capsys):
    frame = packet()
    text = failures(tmp_path, capsys, [(frame, -1, 0, 16)], [egress_tag() + frame] * 2)
    assert " frame-count: 1 frames sent, 2 expected" in text
    write_case(tmp_path, [(frame, -1, 0, 16)], [egress_tag() + frame] * 2)
    assert main([str(tmp_path), "--dropped", "2:0"]) == 0
    capsys.readouterr()


def test_input_format(tmp_path, capsys):
    frame = packet()
    write_case(tmp_path, [(frame, -1, 0, 16)], [egress_tag() + frame])
    path = tmp_path / "in_chip2.txt"
    path.write_text(path.read_text().replace(f" {len(frame) + 8} ", f" {len(frame) + 9} ", 1))
    assert main([str(tmp_path)]) == 1
    assert " input-format: " in capsys.readouterr().out


def test_headers_from_expected(tmp_path, capsys):
    wire, sent, outcome, offset = rewrite_pair()
    write_case(tmp_path / "case", [(sent, offset, 1, outcome)], [wire])
    write_case(tmp_path / "dump", [(sent, -1, 0, 16)], registers=False)
    arguments = ["--inputs", str(tmp_path / "case")]
    assert main([str(tmp_path / "dump"), *arguments]) == 1
    assert main([str(tmp_path / "dump"), *arguments, "--headers", str(tmp_path / "case")]) == 0
    capsys.readouterr()


def test_cut_frame(tmp_path, capsys):
    frame = stomp(inserted())
    path = write_case(tmp_path, [(frame, OFFSET, 2, 0)])
    text = path.read_text().replace(f"{len(frame)} ", f"-{len(frame)} ", 1)
    path.write_text(text)
    assert main([str(tmp_path)]) == 0
    capsys.readouterr()

    path.write_text(text.replace(" 2 0\n", " 1 0\n", 1))
    assert main([str(tmp_path)]) == 1
    assert "cut" in capsys.readouterr().out
