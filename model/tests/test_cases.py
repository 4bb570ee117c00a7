import filecmp
import os
import subprocess
import sys

import pytest

from olinda import egress as eg
from olinda.crc import crc32_eth, sid_hashes
from olinda.egress import EgressConfig, walk

MODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(os.path.dirname(MODEL), "tests", "cases")

sys.path.insert(0, MODEL)
import gen_cases  # noqa: E402


def read_frames(path, header_fields):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert len(lines) % 2 == 0, path
    frames = []
    for index in range(0, len(lines), 2):
        fields = [int(token) for token in lines[index].split()]
        assert len(fields) == header_fields, path
        data = bytes(int(token, 16) for token in lines[index + 1].split())
        length_field = 1 if header_fields == 3 else 0
        # a negative length marks a frame cut at an unknown byte
        assert abs(fields[length_field]) == len(data), path
        assert fields[length_field] > 0 or header_fields in (2, 4), path
        frames.append((fields, data))
    return frames


@pytest.fixture(scope="module")
def fresh(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases")
    subprocess.run([sys.executable, os.path.join(MODEL, "gen_cases.py"), "--out", str(folder)],
                   check=True)
    return str(folder)


def case_names():
    return sorted(name for name in os.listdir(CASES)
                  if os.path.exists(os.path.join(CASES, name, "time.txt")))


def test_ci_list():
    with open(os.path.join(CASES, "ci.txt")) as handle:
        listed = handle.read().split()
    assert sorted(listed) == sorted(set(case_names()) - set(gen_cases.OUTSIDE_CI))


def test_committed_cases_are_current(fresh):
    stale = []
    for root, _, files in os.walk(fresh):
        for name in files:
            made = os.path.join(root, name)
            kept = os.path.join(CASES, os.path.relpath(made, fresh))
            if not os.path.exists(kept) or not filecmp.cmp(made, kept, shallow=False):
                stale.append(os.path.relpath(made, fresh))
    assert not stale, "regenerate the cases: %s" % stale[:5]


def test_hash_vectors():
    with open(os.path.join(CASES, "hash_vectors.txt")) as handle:
        lines = handle.read().splitlines()
    assert len(lines) >= 64
    sids = set()
    for line in lines:
        tokens = line.split()
        sid = bytes.fromhex(tokens[0])
        bucket, slots = sid_hashes(sid)
        assert [int(t, 16) for t in tokens[1:]] == [bucket] + list(slots)
        sids.add(sid)
    assert bytes(16) in sids and bytes([0xFF] * 16) in sids


@pytest.mark.parametrize("name", case_names())
def test_case_files(name):
    folder = os.path.join(CASES, name)
    for port in range(6):
        inputs = read_frames(os.path.join(folder, "in_chip%d.txt" % port), 3)
        outputs = read_frames(os.path.join(folder, "out_phy%d.txt" % port), 4)
        read_frames(os.path.join(folder, "in_phy%d.txt" % port), 3)
        for (length, _), _ in read_frames(os.path.join(folder, "out_chip%d.txt" % port), 2):
            assert length > 0 or name == "reset_rx"
        copied = [data[8:] for _, data in inputs]
        unset = os.path.join(folder, "unset_phy%d.txt" % port)
        if os.path.exists(unset):
            with open(unset) as handle:
                numbers = [int(token) for token in handle.read().split()]
            assert numbers == sorted(set(numbers))
            assert 0 < numbers[0] and numbers[-1] <= len(outputs)
            assert all(outputs[number - 1][0][1] >= 0 for number in numbers)
        for (length, stamp, mode, outcome), data in outputs:
            assert 0 <= outcome < 20 or outcome in (eg.REWRITE_FILL, eg.SLOT_NOT_EMPTY, eg.TLV_NO_SLOT)
            if length < 0:
                # cut_reset_stomp cuts frames that leave unchanged
                assert mode == eg.FCS_STOMPED and (stamp >= 0 or name == "cut_reset_stomp")
                assert name in ("clock_stop", "reset_rx", "cut_reset_stomp")
            if mode == eg.FCS_COPIED:
                assert stamp == -1 and data in copied
                continue
            crc = crc32_eth(data[:-4])
            if mode == eg.FCS_STOMPED:
                crc ^= 0xFFFFFFFF
            assert data[-4:] == crc.to_bytes(4, "little")
            assert stamp < 0 or data[stamp:stamp + 9] == bytes(9)
    for file_name in ("regs_pre.txt", "regs_mid.txt", "regs_post.txt"):
        if not os.path.exists(os.path.join(folder, file_name)):
            assert file_name == "regs_mid.txt"
            continue
        with open(os.path.join(folder, file_name)) as handle:
            for line in handle:
                kind, address, data, *high = line.split()
                assert kind in ("0", "1", "2", "3") and len(address) == 6 and len(data) == 8
                assert int(address, 16) % 4 == 0
                # a range read gives its upper end as a fourth field
                assert len(high) == (kind == "3") and all(len(value) == 8 for value in high)
    if os.path.exists(os.path.join(folder, "events.txt")):
        with open(os.path.join(folder, "events.txt")) as handle:
            for line in handle:
                at, event, argument = line.split()
                assert int(at) > 0 and event in ("clock_stop", "clock_start", "domain_reset",
                                                 "board_reset", "ref_stop", "ref_start", "tod", "pps")
                if event == "domain_reset":
                    assert int(argument, 16) & ~0x0FFF0007 == 0
                elif event == "board_reset":
                    assert int(argument) > 0
                elif event == "tod":
                    assert 0 <= int(argument, 16) < 1 << 48
                elif event == "pps":
                    assert 0 <= int(argument) < (1 << 48) * 10 ** 9
                else:
                    assert 0 <= int(argument) < 12


def test_rewritten_frames_walk_cleanly():
    # the length chain of every rewritten frame must parse again, one record more
    wide = EgressConfig(window=1024, mtu=4096)
    for case in gen_cases.build_all():
        wide.tlv_type = case.tlv_type
        for port, result in case.results:
            if result.fcs_mode != eg.FCS_COMPUTED:
                continue
            outcome, header = walk(result.frame, wide)
            assert outcome is None, (case.name, eg.OUTCOMES[outcome])
            assert header.telemetry >= 0
            assert len(result.frame) - 4 == header.l2_length + 40 + header.payload_length


def test_case_outcome_coverage():
    seen = set()
    for case in gen_cases.build_all():
        seen |= {result.outcome for _, result in case.results}
    # tlv_full needs 15 records, which never fit the 256-byte window
    transit = {eg.REWRITE_FILL, eg.SLOT_NOT_EMPTY, eg.TLV_NO_SLOT}
    assert seen == (set(range(20)) - {eg.TLV_FULL}) | transit


def test_egress_gaps_follow_growth():
    case = gen_cases.case_back_to_back_min()
    for port in range(6):
        growth = 0
        results = [r for p, r in case.results if p == port]
        for (gap, _, _), result in zip(case.in_chip[port], results):
            assert gap == 12 + growth
            growth = result.growth


def test_clock_stop_timing():
    case = gen_cases.case_clock_stop()
    (stop_ns, _, link), (start_ns, _, _) = case.events
    port = link - 6
    (cut_port, cut_index), = case.cut_frames
    assert cut_port == port

    # the stop falls well inside the long frame, the next frame waits for the reset release
    frames = case.in_chip[port]
    before = sum(gap + len(wire) for gap, wire, _ in frames[:cut_index])
    first_ns = gen_cases.TRAFFIC_START_NS + gen_cases.BYTE_NS * (before + frames[cut_index][0])
    length = len(frames[cut_index][1])
    assert first_ns + 8 * 400 < stop_ns < first_ns + 8 * (length - 400)
    assert frames[cut_index + 1][0] * gen_cases.BYTE_NS >= 100000 + 20000
    assert start_ns - stop_ns > 8000 * 2

    # the other ports carry traffic until after the port resumes
    for other in range(6):
        if other != port:
            span = sum(gap + len(wire) for gap, wire, _ in case.in_chip[other])
            assert gen_cases.TRAFFIC_START_NS + gen_cases.BYTE_NS * span > start_ns + 120000
        span = sum(gap + len(wire) for gap, wire, _ in case.in_phy[other])
        assert gen_cases.TRAFFIC_START_NS + gen_cases.BYTE_NS * span > start_ns + 120000
