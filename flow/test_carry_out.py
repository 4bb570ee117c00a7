import json
import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "carry_out.py")


def ccu2c(cin, cout, s0, s1):
    return {"type": "CCU2C",
            "port_directions": {"CIN": "input", "COUT": "output", "S0": "output", "S1": "output"},
            "connections": {"CIN": [cin], "COUT": [cout], "S0": [s0], "S1": [s1]}}


def design():
    # chain a -> b; a's carry feeds b, b's carry is read by a LUT in one module and
    # by nothing in the other; an output port reads c's carry
    lut = {"type": "LUT4", "port_directions": {"A": "input", "Z": "output"},
           "connections": {"A": [12], "Z": [13]}}
    return {"modules": {
        "read": {"ports": {"y": {"direction": "output", "bits": [13]}},
                 "cells": {"a": ccu2c("0", 11, 20, 21), "b": ccu2c(11, 12, 22, 23), "lut": lut}},
        "unread": {"ports": {"y": {"direction": "output", "bits": [33]}},
                   "cells": {"a": ccu2c("0", 31, 20, 21), "b": ccu2c(31, 32, 22, 23),
                             "c": ccu2c("0", 33, 24, 25)}},
    }}


def run(tmp_path, netlist):
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps(netlist))
    result = subprocess.run([sys.executable, SCRIPT, str(path)], capture_output=True, text=True)
    return result, json.loads(path.read_text())


def test_only_unread_carry_outs_are_cut(tmp_path):
    result, out = run(tmp_path, design())
    assert result.returncode == 0, result.stderr
    assert "1 unread carry outs" in result.stdout
    read, unread = out["modules"]["read"]["cells"], out["modules"]["unread"]["cells"]
    assert read["a"]["connections"]["COUT"] == [11]
    assert read["b"]["connections"]["COUT"] == [12]
    assert unread["a"]["connections"]["COUT"] == [31]
    assert unread["b"]["connections"]["COUT"] == ["x"]
    assert unread["c"]["connections"]["COUT"] == [33]


def test_fails_on_missing_directions(tmp_path):
    netlist = design()
    del netlist["modules"]["read"]["cells"]["a"]["port_directions"]
    result, _ = run(tmp_path, netlist)
    assert result.returncode != 0
    assert "no port directions" in result.stderr


def test_fails_on_empty_netlist(tmp_path):
    result, _ = run(tmp_path, {"modules": {}})
    assert result.returncode != 0
    assert "no modules" in result.stderr
