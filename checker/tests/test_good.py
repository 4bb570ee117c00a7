import zlib

import pytest

from checker.__main__ import main
from checker.frames import crc8 as checker_crc8, fcs
from checker.walk import OUTCOMES, walk

from .builder import (
    crc8, egress_tag, foreign, hmac, packet, pad1, padn, rewrite_pair, telemetry,
    upstream_record, with_fcs, write_case,
)


def run(folder, outputs, inputs=None, arguments=(), **case):
    write_case(folder, outputs, inputs, **case)
    return main([str(folder), *arguments])


def check(tmp_path, capsys, pairs, arguments=()):
    outputs = [(sent, offset, 1, outcome) for _, sent, outcome, offset in pairs]
    inputs = [wire for wire, *_ in pairs]
    status = run(tmp_path / "paired", outputs, inputs, arguments)
    text = capsys.readouterr().out
    assert status == 0, text
    assert f"{len(pairs)} frames, 1 files checked against their input, 0 failures" in text
    status = run(tmp_path / "alone", outputs, arguments=arguments, registers=False)
    text = capsys.readouterr().out
    assert status == 0, text


def test_crc_agrees_with_standard():
    frame = with_fcs(bytes(range(60)))
    assert frame[-4:] == fcs(frame[:-4])
    assert zlib.crc32(frame) == 0x2144DF1C
    assert crc8(b"123456789") == checker_crc8(b"123456789") == 0xF4


@pytest.mark.parametrize("vlans", [(), (0x8100,), (0x88A8, 0x8100)])
@pytest.mark.parametrize("records", [None, 1])
def test_vlan_tags(tmp_path, capsys, vlans, records):
    check(tmp_path, capsys, [rewrite_pair(vlans=vlans, records=records)])


@pytest.mark.parametrize("hbh,destopt", [(True, False), (False, True), (True, True)])
def test_options_headers(tmp_path, capsys, hbh, destopt):
    check(tmp_path, capsys, [rewrite_pair(hbh=hbh, destopt=destopt),
                             rewrite_pair(hbh=hbh, destopt=destopt, records=2, vlans=(0x8100,))])


@pytest.mark.parametrize("sids", range(1, 7))
def test_segment_lists(tmp_path, capsys, sids):
    check(tmp_path, capsys, [rewrite_pair(sids=sids), rewrite_pair(sids=sids, records=3, free=1)])


def test_foreign_tlvs(tmp_path, capsys):
    pairs = [
        rewrite_pair(before=foreign(0x80, 4) + padn(2)),
        rewrite_pair(after=hmac()),
        rewrite_pair(before=pad1() + padn(3) + foreign(0x81, 2), records=1),
        rewrite_pair(before=foreign(0x80, 6), after=hmac(16), records=2),
        rewrite_pair(after=foreign(0x90, 2) + pad1() + padn(2) + pad1(), records=0, free=2),
        rewrite_pair(sids=6, vlans=(0x8100, 0x8100), hbh=True, destopt=True,
                     before=hmac(8), records=2, free=1),
    ]
    check(tmp_path, capsys, pairs)


def test_stamped_frame_from_testbench(tmp_path, capsys):
    wire, sent, outcome, offset = rewrite_pair(records=1)
    stamped = bytearray(sent[:-4])
    stamped[offset:offset + 9] = bytes([0x80, 0, 0, 0, 7, 0x1D, 0xCD, 0x65, 0])
    stamped = with_fcs(bytes(stamped))
    check(tmp_path, capsys, [(wire, stamped, outcome, offset)])


def test_stomped_rewrite(tmp_path, capsys):
    wire, sent, outcome, offset = rewrite_pair()
    stomped = sent[:-4] + bytes(byte ^ 0xFF for byte in sent[-4:])
    status = run(tmp_path, [(stomped, offset, 2, outcome)], [(wire, 40)])
    assert status == 0, capsys.readouterr().out


def test_length_mismatch_is_stomped(tmp_path, capsys):
    tag = egress_tag()
    received = packet(payload_length=70)
    sent = packet(payload_length=94, tlvs=telemetry([upstream_record(0)]))
    wire = tag + received
    stomped = sent[:-4] + bytes(byte ^ 0xFF for byte in sent[-4:])
    status = run(tmp_path, [(stomped, 109, 2, 0)], [wire])
    text = capsys.readouterr().out
    assert status == 1
    assert "record-fields" in text and "payload-length" not in text and "fcs-mode" not in text


MALFORMED = [
    ("NOT_IPV6", dict(vlans=(0x8100, 0x8100, 0x8100))),
    ("NOT_IPV6", dict(version=4)),
    ("NOT_SRV6", dict(routing_type=2)),
    ("BEYOND_WINDOW", dict(sids=12, vlans=(0x8100,))),
    ("BAD_HDR_EXT_LEN", dict(last_entry=2)),
    ("BAD_SEGMENTS_LEFT", dict(segments_left=2)),
    ("TLV_OVERRUN", dict(tlvs=foreign(0x80, 7), hdr_ext_len=5)),
    ("PAD1_RUN", dict(tlvs=pad1() + pad1() + padn(6))),
    ("PADDING_LONG", dict(tlvs=padn(4) + padn(4))),
    ("BAD_TELEMETRY_TLV", dict(tlvs=telemetry([], 1, version=2))),
    ("BAD_TELEMETRY_TLV", dict(tlvs=telemetry([], 1) + telemetry([], 1))),
]


@pytest.mark.parametrize("name,shape", MALFORMED)
def test_malformed_pass_through(tmp_path, capsys, name, shape):
    frame = packet(**shape)
    assert walk(frame).outcome == OUTCOMES.index(name)
    status = run(tmp_path, [(frame, -1, 0, OUTCOMES.index(name))], [egress_tag() + frame])
    assert status == 0, capsys.readouterr().out


def test_truncated_pass_through(tmp_path, capsys):
    frame = packet(sids=4)[:90]
    frame = frame + bytes(byte ^ 0xFF for byte in fcs(frame))
    code = OUTCOMES.index("TRUNCATED")
    status = run(tmp_path, [(frame, -1, 2, code)], [egress_tag() + frame])
    assert status == 0, capsys.readouterr().out


def test_lookup_outcomes(tmp_path, capsys):
    frame = packet(sids=3)
    large = packet(payload=1900)
    outputs = [(frame, -1, 0, 15), (frame, -1, 0, 16), (frame, -1, 0, 17), (large, -1, 0, 19)]
    inputs = [egress_tag() + item[0] for item in outputs]
    status = run(tmp_path, outputs, inputs)
    assert status == 0, capsys.readouterr().out


def test_full_telemetry_tlv_is_beyond_window():
    # 15 records and slots take 248 bytes, so the SRH cannot end inside the window
    full = packet(sids=1, tlvs=telemetry([upstream_record(k) for k in range(10)], 5))
    assert walk(full).outcome == OUTCOMES.index("BEYOND_WINDOW")


def test_tag_outcomes(tmp_path, capsys):
    # the last input frame ends inside its tag and has no output frame
    frame = packet()
    outputs = [(frame, -1, 0, 2), (frame, -1, 0, 3)]
    inputs = [egress_tag(kind=0xA2) + frame, egress_tag(skip=True) + frame, egress_tag()[:5]]
    status = run(tmp_path, outputs, inputs)
    assert status == 0, capsys.readouterr().out


def test_disabled_port(tmp_path, capsys):
    frame = packet()
    folder = tmp_path / "case"
    write_case(folder, [(frame, -1, 0, 4)], [egress_tag() + frame])
    (folder / "regs_pre.txt").write_text("0 000010 00000000\n")
    assert main([str(folder)]) == 0, capsys.readouterr().out
