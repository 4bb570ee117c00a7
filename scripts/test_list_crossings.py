import json
import os
import subprocess
import sys

import pytest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "list_crossings.py")

FF_PINS = {"CLK": "input", "DI": "input", "LSR": "input", "Q": "output"}


def flop(clock, data, q, reset="0", srmode="LSR_OVER_CE"):
    return {
        "type": "TRELLIS_FF",
        "parameters": {"SRMODE": srmode, "REGSET": "RESET", "CLKMUX": "CLK"},
        "port_directions": FF_PINS,
        "connections": {"CLK": [clock], "DI": [data], "LSR": [reset], "Q": [q]},
    }


def lut(inputs, output):
    pins = dict(zip("ABCD", inputs + ["0"] * (4 - len(inputs))))
    directions = {pin: "input" for pin in "ABCD"}
    directions["Z"] = "output"
    pins = {pin: [bit] for pin, bit in pins.items()}
    pins["Z"] = [output]
    return {"type": "LUT4", "parameters": {}, "port_directions": directions,
            "connections": pins}


def design(cells, names):
    """clk_a is bit 2, clk_b bit 3, d_in bit 4"""
    netnames = {"clk_a": {"bits": [2], "hide_name": 0},
                "clk_b": {"bits": [3], "hide_name": 0},
                "d_in": {"bits": [4], "hide_name": 0}}
    for name, bit in names.items():
        netnames[name] = {"bits": [bit], "hide_name": 0}
    return {"modules": {"top": {
        "attributes": {"top": "00000000000000000000000000000001"},
        "ports": {"clk_a": {"direction": "input", "bits": [2]},
                  "clk_b": {"direction": "input", "bits": [3]},
                  "d_in": {"direction": "input", "bits": [4]}},
        "cells": cells,
        "netnames": netnames,
    }}}


def run(tmp_path, netlist):
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps(netlist))
    result = subprocess.run([sys.executable, SCRIPT, str(path)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def test_unsynchronized_crossing_fails(tmp_path):
    cells = {
        "source": flop(2, 10, 10),
        "logic": lut([10], 11),
        "target": flop(3, 11, 12),
    }
    code, out = run(tmp_path, design(cells, {"u.count": 10, "u.seen": 12}))
    assert code == 1
    assert "clk_a" in out and "clk_b" in out
    assert "u.count" in out and "u.seen" in out
    assert "UNSYNCHRONIZED" in out
    assert "FAIL" in out


def test_two_flop_synchronizer_passes(tmp_path):
    cells = {
        "source": flop(2, 10, 10),
        "first": flop(3, 10, 11),
        "second": flop(3, 11, 12),
    }
    names = {"u.flag": 10, "u.flag_sync[0]": 11, "u.flag_sync[1]": 12}
    code, out = run(tmp_path, design(cells, names))
    assert code == 0, out
    assert "u.flag_sync[0]" in out and "synchronizer" in out
    assert "1 crossings" in out


def test_logic_ahead_of_synchronizer_fails(tmp_path):
    cells = {
        "source": flop(2, 10, 10),
        "other": flop(2, 13, 13),
        "mix": lut([10, 13], 14),
        "first": flop(3, 14, 11),
        "second": flop(3, 11, 12),
    }
    names = {"u.a": 10, "u.b": 13, "u.a_sync[0]": 11, "u.a_sync[1]": 12}
    code, out = run(tmp_path, design(cells, names))
    assert code == 1
    assert "logic ahead of the first stage" in out


@pytest.mark.parametrize("feeds_logic, code", [(False, 0), (True, 1)])
def test_lost_name_falls_back_to_structure(tmp_path, feeds_logic, code):
    cells = {
        "source": flop(2, 10, 10),
        "first": flop(3, 10, 11),
        "second": flop(3, 11, 12),
    }
    if feeds_logic:
        cells["use"] = lut([11, 12], 13)
        cells["after"] = flop(3, 13, 14)
    names = {"u.flag": 10, "u.flag_LUT4_Z_TRELLIS_FF_DI_Q": 11, "u.flag_seen": 12}
    code_seen, out = run(tmp_path, design(cells, names))
    assert code_seen == code, out
    assert ("by structure" in out) == (not feeds_logic)


def test_held_data_taken_on_synchronized_toggle(tmp_path):
    cells = {
        "toggle": flop(2, 10, 10),
        "word": flop(2, 20, 20),
        "first": flop(3, 10, 11),
        "second": flop(3, 11, 12),
        "select": lut([12, 20, 21], 22),
        "capture": flop(3, 22, 21),
    }
    names = {"u.toggle": 10, "u.toggle_sync1": 11, "u.toggle_sync2": 12,
             "u.word": 20, "u.copy": 21}
    code, out = run(tmp_path, design(cells, names))
    assert code == 0, out
    assert "held data" in out


def test_held_data_taken_on_first_stage_fails(tmp_path):
    cells = {
        "toggle": flop(2, 10, 10),
        "word": flop(2, 20, 20),
        "first": flop(3, 10, 11),
        "second": flop(3, 11, 12),
        "select": lut([11, 20, 21], 22),
        "capture": flop(3, 22, 21),
    }
    names = {"u.toggle": 10, "u.toggle_sync1": 11, "u.toggle_sync2": 12,
             "u.word": 20, "u.copy": 21}
    code, out = run(tmp_path, design(cells, names))
    assert code == 1
    assert "u.copy" in out and "UNSYNCHRONIZED" in out


def test_held_data_taken_a_cycle_after_the_toggle(tmp_path):
    cells = {
        "toggle": flop(2, 10, 10),
        "word": flop(2, 20, 20),
        "first": flop(3, 10, 11),
        "second": flop(3, 11, 12),
        "late": flop(3, 12, 13),
        "select": lut([13, 20, 21], 22),
        "capture": flop(3, 22, 21),
    }
    names = {"u.toggle": 10, "u.toggle_sync1": 11, "u.toggle_sync2": 12, "u.late": 13,
             "u.word": 20, "u.copy": 21}
    code, out = run(tmp_path, design(cells, names))
    assert code == 0, out
    assert "a cycle late through u.late" in out


def test_held_data_two_cycles_after_the_toggle_fails(tmp_path):
    cells = {
        "toggle": flop(2, 10, 10),
        "word": flop(2, 20, 20),
        "first": flop(3, 10, 11),
        "second": flop(3, 11, 12),
        "late": flop(3, 12, 13),
        "later": flop(3, 13, 14),
        "select": lut([14, 20, 21], 22),
        "capture": flop(3, 22, 21),
    }
    names = {"u.toggle": 10, "u.toggle_sync1": 11, "u.toggle_sync2": 12, "u.late": 13,
             "u.later": 14, "u.word": 20, "u.copy": 21}
    code, out = run(tmp_path, design(cells, names))
    assert code == 1
    assert "u.copy" in out and "UNSYNCHRONIZED" in out


def test_reset_into_plain_flop_fails(tmp_path):
    cells = {
        "source": flop(2, 10, 10),
        "target": flop(3, 4, 12, reset=10, srmode="ASYNC"),
    }
    code, out = run(tmp_path, design(cells, {"u.rst_a": 10, "u.state": 12}))
    assert code == 1
    assert "reset" in out and "UNSYNCHRONIZED" in out


def test_hierarchical_netlist_is_refused(tmp_path):
    netlist = design({"child": {"type": "inner", "port_directions": {},
                                "connections": {}}}, {})
    netlist["modules"]["inner"] = {"cells": {"x": flop(2, 4, 5)}, "ports": {},
                                   "netnames": {}}
    code, out = run(tmp_path, netlist)
    assert code == 2
    assert "flatten" in out and "FAIL" in out


def test_required_delays_without_sdf_fail(tmp_path):
    cells = {"source": flop(2, 10, 10), "first": flop(3, 10, 11)}
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps(design(cells, {"u.ptr": 10, "u.ptr_meta": 11})))
    result = subprocess.run([sys.executable, SCRIPT, str(path), "--require-delays"],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "no routed delays" in result.stdout


def test_missing_file_fails(tmp_path):
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "absent.json")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 2
    assert "FAIL" in result.stdout


def test_sdf_without_delays_fails(tmp_path):
    cells = {"source": flop(2, 10, 10)}
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps(design(cells, {"u.a": 10})))
    sdf = tmp_path / "routed.sdf"
    sdf.write_text("(DELAYFILE\n  (TIMESCALE 1ps)\n)\n")
    result = subprocess.run([sys.executable, SCRIPT, str(path), "--sdf", str(sdf)],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 2
    assert "no INTERCONNECT" in result.stdout


SDF = """(DELAYFILE
  (SDFVERSION "3.0")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT word/Q logic/A (100:200:%d) (100:200:%d))
        (INTERCONNECT logic/Z capture/DI (50:60:70) (50:60:70))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE word)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
  )
  (CELL
    (CELLTYPE "LUT4")
    (INSTANCE logic)
    (DELAY
      (ABSOLUTE
        (IOPATH A Z (141:150:160) (141:150:160))
      )
    )
  )
)
"""


@pytest.mark.parametrize("wire, code", [(1000, 0), (9000, 1)])
def test_routed_delay_is_bounded(tmp_path, wire, code):
    cells = {
        "toggle": flop(2, 10, 10),
        "first": flop(3, 10, 11),
        "second": flop(3, 11, 12),
        "word": flop(2, 20, 20),
        "logic": lut([20, 12, 21], 22),
        "capture": flop(3, 22, 21),
    }
    names = {"u.toggle": 10, "u.toggle_sync1": 11, "u.toggle_sync2": 12,
             "u.word": 20, "u.copy": 21}
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps(design(cells, names)))
    sdf = tmp_path / "routed.sdf"
    sdf.write_text(SDF % (wire, wire))
    result = subprocess.run([sys.executable, SCRIPT, str(path), "--sdf", str(sdf)],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == code, result.stdout
    delay = 0.395 + wire / 1000 + 0.160 + 0.070
    assert "%.2f" % delay in result.stdout
    assert ("OVER BOUND" in result.stdout) == (code == 1)


def frame_design(skip_name=None):
    """six PHY links' frame numbers, rx clock clk_b, into their arrival fronts on clk_a"""
    cells = {}
    names = {}
    bit = 100
    for port in range(6):
        for index in range(-1, 12):
            source, target = "src_%d_%d" % (port, index), "dst_%d_%d" % (port, index)
            cells[source] = flop(3, bit, bit)
            cells[target] = flop(2, bit, bit + 1)
            if index < 0:
                cells[target]["parameters"]["CLKMUX"] = "INV"
                names["g_rx[%d].u_port.mac.frame_bin[0]" % port] = bit
                names["u_time.u_arrival.g_port[%d].u_front.frame_fall_sync_1" % port] = bit + 1
            else:
                names["g_rx[%d].u_port.mac.frame_gray[%d]" % (port, index)] = bit
                names["u_time.u_arrival.g_port[%d].u_front.frame_sync_1[%d]" % (port, index)] = bit + 1
            bit += 2
    if skip_name:
        names = {name: value for name, value in names.items() if name != skip_name}
    return design(cells, names)


def frame_sdf(route_ps, drop=None):
    wires = []
    paths = []
    for port in range(6):
        for index in range(-1, 12):
            source, target = "src_%d_%d" % (port, index), "dst_%d_%d" % (port, index)
            if (port, index) != drop:
                wire = route_ps.get((port, index), 1000)
                wires.append("        (INTERCONNECT %s/Q %s/DI (%d:%d:%d) (%d:%d:%d))"
                             % (source, target, *([wire] * 6)))
            paths.append('  (CELL\n    (CELLTYPE "TRELLIS_FF")\n    (INSTANCE %s)\n'
                         '    (DELAY\n      (ABSOLUTE\n'
                         '        (IOPATH CLK Q (395:395:395) (395:395:395))\n'
                         '      )\n    )\n  )' % source)
    return ('(DELAYFILE\n  (SDFVERSION "3.0")\n  (DIVIDER /)\n  (TIMESCALE 1ps)\n'
            '  (CELL\n    (CELLTYPE "top")\n    (INSTANCE )\n    (DELAY\n      (ABSOLUTE\n'
            + "\n".join(wires) + '\n      )\n    )\n  )\n' + "\n".join(paths) + "\n)\n")


def run_frames(tmp_path, netlist, sdf, *options):
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps(netlist))
    command = [sys.executable, SCRIPT, str(path)]
    if sdf is not None:
        (tmp_path / "routed.sdf").write_text(sdf)
        command += ["--sdf", str(tmp_path / "routed.sdf")]
    result = subprocess.run(command + list(options), capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


@pytest.mark.parametrize("route_ps, code", [(1500, 0), (2000, 1)])
def test_frame_number_route_takes_its_own_bound(tmp_path, route_ps, code):
    sdf = frame_sdf({(4, 7): route_ps})
    result, out = run_frames(tmp_path, frame_design(), sdf, "--frame-route-bound", "2")
    assert result == code, out
    assert "78 of 78 frame number routes timed, worst %.2f ns" % (0.395 + route_ps / 1000) in out
    assert ("frame number route above 2.00 ns" in out) == (code == 1)
    assert "0 over 8.00 ns" in out
    assert "PHY link 4, worst %.2f ns" % (0.395 + route_ps / 1000) in out

    result, out = run_frames(tmp_path, frame_design(), sdf)
    assert result == 0, out


def test_frame_number_route_falling_edge_is_bounded(tmp_path):
    sdf = frame_sdf({(2, -1): 3000})
    result, out = run_frames(tmp_path, frame_design(), sdf, "--frame-route-bound", "1.8")
    assert result == 1
    assert "g_port[2].u_front.frame_fall_sync_1" in out and "OVER BOUND" in out


@pytest.mark.parametrize("netlist, drop, message", [
    (frame_design(), (0, 5), "no routed delay"),
    (frame_design("u_time.u_arrival.g_port[3].u_front.frame_sync_1[11]"), None,
     "no register named u_time.u_arrival.g_port[3].u_front.frame_sync_1[11]"),
    (frame_design("g_rx[5].u_port.mac.frame_bin[0]"), None, "not its own frame number"),
])
def test_frame_number_route_missing_fails(tmp_path, netlist, drop, message):
    result, out = run_frames(tmp_path, netlist, frame_sdf({}, drop), "--frame-route-bound", "1.8")
    assert result == 1, out
    assert message in out
    assert "list_crossings: FAIL" in out


def test_frame_number_route_needs_delays(tmp_path):
    result, out = run_frames(tmp_path, frame_design(), None, "--frame-route-bound", "1.8")
    assert result == 1
    assert "no routed delays for the frame number routes" in out
