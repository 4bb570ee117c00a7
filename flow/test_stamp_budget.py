import json
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
SCRIPT = os.path.join(HERE, "stamp_budget.py")
RTL_FILES = ["rtl/time/time_core.v", "rtl/time/time_discipline.v", "rtl/time/time_dist.v",
             "rtl/time/time_unit.v", "rtl/time/time_arrival.v"]

def run(*args):
    result = subprocess.run([sys.executable, SCRIPT] + list(args),
                            capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout


def rtl_copy(tmp_path, name=None, old=None, new=None):
    for path in RTL_FILES:
        target = tmp_path / path
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(os.path.join(ROOT, path), target)
    if name:
        target = tmp_path / name
        text = target.read_text()
        assert old in text
        target.write_text(text.replace(old, new))
    return str(tmp_path)


def test_tree_passes_and_gives_the_frame_route_bound():
    code, out = run()
    assert code == 0, out
    assert out.rstrip().endswith("stamp_budget: PASS")
    assert "bound, assumed" in out
    code, bound = run("--frame-route-bound")
    assert code == 0, bound
    assert 0.0 < float(bound) < 8.0
    assert "route bound %s ns" % bound.strip() in out


def test_uncompensated_1pps_input_fails(tmp_path):
    tree = rtl_copy(tmp_path, "rtl/time/time_core.v",
                    "localparam [29:0] PPS_INPUT_NS = 30'd3;", "localparam [29:0] PPS_INPUT_NS = 30'd0;")
    code, out = run("--rtl", tree)
    assert code != 0
    assert "FAIL" in out
    code, out = run("--rtl", tree, "--frame-route-bound")
    assert code != 0


def test_missing_constant_fails(tmp_path):
    tree = rtl_copy(tmp_path, "rtl/time/time_dist.v", "DEPARTURE_OUTPUT_NS", "OUTPUT_AHEAD_NS")
    code, out = run("--rtl", tree)
    assert code == 2
    assert "no constant DEPARTURE_OUTPUT_NS" in out and "FAIL" in out


def test_missing_trellis_database_fails(tmp_path):
    code, out = run("--trellis", str(tmp_path / "cells.json"))
    assert code == 2
    assert "FAIL" in out


# a routed seed in miniature: the two input synchronizers and six arrival fronts

FF_PINS = {"CLK": "input", "DI": "input", "LSR": "input", "Q": "output"}


class Seed:
    def __init__(self):
        self.cells = {}
        self.netnames = {}
        self.ports = {}
        self.next_bit = 10
        self.wires = []
        self.paths = []

    def bit(self):
        self.next_bit += 1
        return self.next_bit

    def port(self, name, direction="input"):
        bit = self.bit()
        self.ports[name] = {"direction": direction, "bits": [bit]}
        self.netnames[name] = {"bits": [bit], "hide_name": 0}
        return bit

    def flop(self, cell, clock, data, name, falling=False):
        q = self.bit()
        self.cells[cell] = {
            "type": "TRELLIS_FF",
            "parameters": {"SRMODE": "LSR_OVER_CE", "REGSET": "RESET",
                           "CLKMUX": "INV" if falling else "CLK"},
            "port_directions": FF_PINS,
            "connections": {"CLK": [clock], "DI": [data], "LSR": ["0"], "Q": [q]},
        }
        self.netnames[name] = {"bits": [q], "hide_name": 0}
        self.paths.append((cell, "CLK", "Q", 0.395))
        return q

    def buffer(self, cell, pad):
        out = self.bit()
        self.cells[cell] = {
            "type": "TRELLIS_IO", "parameters": {},
            "port_directions": {"B": "inout", "O": "output"},
            "connections": {"B": [pad], "O": [out]},
        }
        return out

    def netlist(self):
        return {"modules": {"olinda_top": {
            "attributes": {"top": "00000000000000000000000000000001"},
            "ports": self.ports, "cells": self.cells, "netnames": self.netnames}}}

    def sdf(self):
        lines = ["(DELAYFILE", "  (SDFVERSION \"3.0\")", "  (TIMESCALE 1ps)",
                 "  (CELL (CELLTYPE \"top\") (INSTANCE )", "    (DELAY (ABSOLUTE"]
        for source, source_pin, sink, sink_pin, ns in self.wires:
            ps = int(ns * 1000)
            lines.append("      (INTERCONNECT %s/%s %s/%s (%d:%d:%d))" %
                         (source, source_pin, sink, sink_pin, ps, ps, ps))
        lines.append("  )))")
        for cell, source, sink, ns in self.paths:
            ps = int(ns * 1000)
            lines.append("  (CELL (CELLTYPE \"TRELLIS_FF\") (INSTANCE %s)" % cell)
            lines.append("    (DELAY (ABSOLUTE (IOPATH %s %s (%d:%d:%d)))))" %
                         (source, sink, ps, ps, ps))
        lines.append(")")
        return "\n".join(lines) + "\n"


def make_seed(tmp_path, frame_route=0.2, pps_route=1.84, pps_fall_route=1.86, drop_wire=None,
              bad_line=False, pps_fall=True):
    seed = Seed()
    clk_tx = seed.port("clk_tx")
    for name, cell, register in (("pps", "pps_ff", "u_time.u_core.pps_sync[0]"),
                                 ("ref_10m", "ref_ff", "u_time.u_core.u_discipline.ref_sync[0]")):
        pad = seed.port(name)
        out = seed.buffer(name + "$tr_io", pad)
        seed.flop(cell, clk_tx, out, register)
        seed.wires.append((name + "$tr_io", "O", cell, "DI", pps_route))
        if name == "pps" and pps_fall:
            seed.flop("pps_fall_ff", clk_tx, out, "u_time.u_core.pps_fall_sync_1", falling=True)
            seed.wires.append((name + "$tr_io", "O", "pps_fall_ff", "DI", pps_fall_route))
    for port in range(6):
        rxc = seed.port("phy_rxc[%d]" % port)
        front = "u_time.u_arrival.g_port[%d].u_front." % port
        mac = "g_rx[%d].u_port.u_mac." % port
        for index in range(12):
            gray = seed.flop("gray_%d_%d" % (port, index), rxc, seed.bit(),
                             mac + "frame_gray[%d]" % index)
            seed.flop("sync_%d_%d" % (port, index), clk_tx, gray, front + "frame_sync_1[%d]" % index)
            seed.wires.append(("gray_%d_%d" % (port, index), "Q", "sync_%d_%d" % (port, index), "DI",
                               frame_route))
        binary = seed.flop("bin_%d" % port, rxc, seed.bit(), mac + "frame_bin[0]")
        seed.flop("fall_%d" % port, clk_tx, binary, front + "frame_fall_sync_1", falling=True)
        seed.wires.append(("bin_%d" % port, "Q", "fall_%d" % port, "DI", frame_route))
    if drop_wire is not None:
        seed.wires = [wire for wire in seed.wires if wire[2] != drop_wire]
    directory = tmp_path / "seed-1"
    directory.mkdir()
    (directory / "routed.json").write_text(json.dumps(seed.netlist()))
    sdf = seed.sdf()
    if bad_line:
        sdf = sdf.replace("(INTERCONNECT pps$tr_io/O", "(INTERCONNECT pps$tr_io/O (1.0) ", 1)
    (directory / "olinda.sdf").write_text(sdf)
    names = tmp_path / "olinda_flat.json"
    names.write_text(json.dumps(seed.netlist()))
    return str(directory), str(names)


def test_routed_seed_within_the_bound_passes(tmp_path):
    directory, names = make_seed(tmp_path, frame_route=0.2)
    code, out = run("--routed", directory, "--names", names)
    assert code == 0, out
    assert "routed figures of" in out and "stamp_budget: PASS" in out


def test_routed_seed_with_a_long_frame_route_fails(tmp_path):
    directory, names = make_seed(tmp_path, frame_route=5.0)
    code, out = run("--routed", directory, "--names", names)
    assert code == 1
    assert "OVER 8 NS" in out and "stamp_budget: FAIL" in out


def test_routed_seed_with_a_long_1pps_falling_edge_route_fails(tmp_path):
    directory, names = make_seed(tmp_path, pps_fall_route=5.0)
    code, out = run("--routed", directory, "--names", names)
    assert code == 1
    assert "-5.000   -1.840" in out
    assert "OVER 8 NS" in out and "stamp_budget: FAIL" in out


def test_routed_seed_without_the_1pps_falling_edge_flop_fails(tmp_path):
    directory, names = make_seed(tmp_path, pps_fall=False)
    code, out = run("--routed", directory, "--names", names)
    assert code == 2
    assert "1PPS falling edge: 0 flip-flops" in out and "FAIL" in out


def test_1pps_early_step_other_than_half_a_cycle_fails(tmp_path):
    tree = rtl_copy(tmp_path, "rtl/time/time_core.v",
                    "localparam [29:0] PPS_EARLY_NS = 30'd4;", "localparam [29:0] PPS_EARLY_NS = 30'd8;")
    code, out = run("--rtl", tree)
    assert code == 2
    assert "PPS_EARLY_NS is 8 ns" in out and "FAIL" in out


def test_routed_seed_without_a_route_fails(tmp_path):
    directory, names = make_seed(tmp_path, drop_wire="sync_3_7")
    code, out = run("--routed", directory, "--names", names)
    assert code == 2
    assert "FAIL" in out


def test_routed_seed_with_an_unparsed_line_fails(tmp_path):
    directory, names = make_seed(tmp_path, bad_line=True)
    code, out = run("--routed", directory, "--names", names)
    assert code == 2
    assert "unparsed line" in out


def test_routed_seed_without_its_sdf_fails(tmp_path):
    directory, names = make_seed(tmp_path)
    os.remove(os.path.join(directory, "olinda.sdf"))
    code, out = run("--routed", directory, "--names", names)
    assert code == 2
    assert "FAIL" in out
