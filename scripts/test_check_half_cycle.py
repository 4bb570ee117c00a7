import json
import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_half_cycle.py")

FF_PINS = {"CLK": "input", "M": "input", "Q": "output"}


def flop(data, q, clock_mux):
    return {
        "type": "TRELLIS_FF",
        "parameters": {"CLKMUX": clock_mux, "REGSET": "RESET"},
        "port_directions": FF_PINS,
        "connections": {"CLK": [2], "M": [data], "Q": [q]},
    }


def lut(data, output):
    return {
        "type": "TRELLIS_COMB",
        "parameters": {"MODE": "LOGIC"},
        "port_directions": {"A": "input", "F": "output"},
        "connections": {"A": [data], "F": [output]},
    }


def netlist(source_edge="INV", through_lut=False, source_name="u.frame_fall_sync_2",
            pps_name="u_core.pps_fall_sync_2"):
    """clk_tx is bit 2, frame_no bit 4, pps bit 5, the falling-edge stages bits 11 and 21"""
    cells = {"fall": flop(4, 11, source_edge), "pps_fall": flop(5, 21, "INV"),
             "pps_rise": flop(21, 22, "CLK")}
    if through_lut:
        cells["logic"] = lut(11, 13)
        cells["rise"] = flop(13, 12, "CLK")
    else:
        cells["rise"] = flop(11, 12, "CLK")
    return {"modules": {"top": {
        "attributes": {"top": "00000000000000000000000000000001"},
        "ports": {"clk_tx": {"direction": "input", "bits": [2]},
                  "frame_no": {"direction": "input", "bits": [4]},
                  "pps": {"direction": "input", "bits": [5]}},
        "cells": cells,
        "netnames": {"clk_tx": {"bits": [2], "hide_name": 0},
                     "frame_no": {"bits": [4], "hide_name": 0},
                     "pps": {"bits": [5], "hide_name": 0},
                     source_name: {"bits": [11], "hide_name": 0},
                     "u.frame_fall": {"bits": [12], "hide_name": 0},
                     "u.logic": {"bits": [13], "hide_name": 0},
                     pps_name: {"bits": [21], "hide_name": 0},
                     "u_core.pps_fall": {"bits": [22], "hide_name": 0}},
    }}}


HEAD = """(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT frame_no$TRELLIS_IO_IN/O fall/M (900:950:1000) (900:950:1000))
"""

ROUTE = "        (INTERCONNECT fall/Q rise/M (400:450:{0}) (400:450:{0}))\n"

PPS_ROUTE = "        (INTERCONNECT pps_fall/Q pps_rise/M (300:350:{0}) (300:350:{0}))\n"

ROUTE_LUT = """        (INTERCONNECT fall/Q logic/A (300:320:340) (300:320:340))
        (INTERCONNECT logic/F rise/M (200:220:240) (200:220:240))
"""

PPS_CELLS = """  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE pps_fall)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE pps_rise)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
"""

CELLS = """      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE fall)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE logic)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE rise)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      {check}
    )
  )
)
"""

CHECK = "(SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))"


def sdf(route=ROUTE.format(500), check=CHECK, pps_route=PPS_ROUTE.format(400)):
    cells = CELLS.replace("{check}", check)
    return HEAD + route + pps_route + cells[:-2] + PPS_CELLS + ")\n"


def run(tmp_path, design, sdf_text=None, extra=()):
    netlist_path = tmp_path / "routed.json"
    netlist_path.write_text(json.dumps(design))
    sdf_path = tmp_path / "olinda.sdf"
    if sdf_text is not None:
        sdf_path.write_text(sdf_text)
    result = subprocess.run([sys.executable, SCRIPT, str(netlist_path), "--sdf", str(sdf_path)]
                            + list(extra), capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def test_short_path_passes(tmp_path):
    code, out = run(tmp_path, netlist(), sdf())
    assert code == 0, out
    # clock to output 0.395, route 0.5, setup taken as the 0.231 hold figure
    assert "1.13 " in out
    # the 1PPS path: 0.395, 0.4 and 0.231
    assert "1.03 " in out
    assert "2 paths timed, worst 1.13 ns against 3.30 ns" in out
    assert out.rstrip().endswith("PASS")


def test_path_through_logic_adds_the_cell(tmp_path):
    code, out = run(tmp_path, netlist(through_lut=True), sdf(route=ROUTE_LUT))
    assert code == 0, out
    assert "worst 1.39 ns" in out


def test_long_route_fails(tmp_path):
    code, out = run(tmp_path, netlist(), sdf(route=ROUTE.format(2700)))
    assert code == 1
    assert "3.33 " in out and "OVER BOUND" in out
    assert "1 failing" in out
    assert out.rstrip().endswith("FAIL")


def test_skew_and_duty_cycle_count(tmp_path):
    code, out = run(tmp_path, netlist(), sdf(route=ROUTE.format(2500)))
    assert code == 0, out
    code, out = run(tmp_path, netlist(), sdf(route=ROUTE.format(2500)), ["--skew", "0.5"])
    assert code == 1
    assert "against 3.10 ns" in out


def test_missing_sdf_fails(tmp_path):
    code, out = run(tmp_path, netlist())
    assert code == 2
    assert "FAIL" in out


def test_sdf_without_the_path_fails(tmp_path):
    code, out = run(tmp_path, netlist(), sdf(route=""))
    assert code == 2
    assert "no routed delay from fall/Q to rise/M" in out


def test_missing_setup_check_fails(tmp_path):
    code, out = run(tmp_path, netlist(), sdf(check=""))
    assert code == 2
    assert "no setup check" in out


def test_unparsed_sdf_fails(tmp_path):
    code, out = run(tmp_path, netlist(), "(DELAYFILE (SDFVERSION \"3.0\"))\n")
    assert code == 2
    assert "no TIMESCALE" in out


def test_unparsed_timing_check_fails(tmp_path):
    code, out = run(tmp_path, netlist(), sdf(check="(SETUPHOLD (posedge M) (posedge CLK) (bad))"))
    assert code == 2
    assert "unparsed timing check" in out


def test_long_1pps_route_fails(tmp_path):
    code, out = run(tmp_path, netlist(), sdf(pps_route=PPS_ROUTE.format(2800)))
    assert code == 1
    assert "3.43 " in out and "OVER BOUND" in out
    assert "u_core.pps_fall_sync_2" in out
    assert "1 failing" in out


def test_no_falling_stage_fails(tmp_path):
    code, out = run(tmp_path, netlist(source_name="u.frame_sync_2"), sdf())
    assert code == 2
    assert "no flip-flop named frame_fall_sync_2" in out


def test_no_1pps_falling_stage_fails(tmp_path):
    code, out = run(tmp_path, netlist(pps_name="u_core.pps_sync_2"), sdf())
    assert code == 2
    assert "no flip-flop named pps_fall_sync_2" in out


def test_rising_source_fails(tmp_path):
    code, out = run(tmp_path, netlist(source_edge="CLK"), sdf())
    assert code == 1
    assert "NOT FALLING EDGE" in out
