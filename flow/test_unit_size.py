import json
import os
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("unit_size.py")


def netlist(path, rewriter_luts, counters_luts, rewriter_carries=1, rewriter_rams=0, drop=None):
    def leaf(count, carries=0, rams=0):
        cells = {f"l{i}": {"type": "LUT4"} for i in range(count)}
        cells.update({f"c{i}": {"type": "CCU2C"} for i in range(carries)})
        cells.update({f"r{i}": {"type": "TRELLIS_DPR16X4"} for i in range(rams)})
        return {"cells": cells}

    modules = {
        "olinda_top": {"cells": {"r": {"type": "$paramod\\egress_rewriter\\PORT=1"},
                                 "c": {"type": "counters"}}},
        "$paramod\\egress_rewriter\\PORT=1": {
            "attributes": {"hdlname": "egress_rewriter"},
            "cells": {"s": {"type": "store"}}},
        "store": leaf(rewriter_luts, rewriter_carries, rewriter_rams),
        "counters": leaf(counters_luts),
        "$paramod$1\\mac_tx": dict(leaf(5), attributes={"hdlname": "mac_tx"},
                                   parameter_default_values={"CHIP_LINK": "0"}),
        "$paramod$2\\mac_tx": dict(leaf(6), attributes={"hdlname": "mac_tx"},
                                   parameter_default_values={"CHIP_LINK": "1"}),
        "time_unit": leaf(7),
        "reg_bus": leaf(8),
    }
    if drop:
        del modules[drop]
    path.write_text(json.dumps({"modules": modules}))
    return str(path)


def run(base, now, own=None):
    own = own or base
    return subprocess.run([sys.executable, str(SCRIPT), "--base", base, "--base-own-flow", own, now],
                          capture_output=True, text=True)


def test_within_bound(tmp_path):
    result = run(netlist(tmp_path / "a.json", 98, 200), netlist(tmp_path / "b.json", 108, 220))
    assert result.returncode == 0, result.stdout
    assert "| egress_rewriter | 100 | 110 | +10.0% | 10% | 98 | 108 | +10.2% |" in result.stdout


def test_rewriter_above_bound(tmp_path):
    result = run(netlist(tmp_path / "a.json", 98, 200), netlist(tmp_path / "b.json", 109, 200))
    assert result.returncode == 1
    assert "FAIL" in result.stdout and "egress_rewriter 111 logic cells" in result.stdout


def test_counters_above_bound(tmp_path):
    result = run(netlist(tmp_path / "a.json", 100, 200), netlist(tmp_path / "b.json", 100, 221))
    assert result.returncode == 1
    assert "counters 221 logic cells against 200" in result.stdout


def test_distributed_ram_counts_six_cells(tmp_path):
    # the LUT4 alone stays the same, the two added DPR16X4 take 12 logic cells
    result = run(netlist(tmp_path / "a.json", 98, 200), netlist(tmp_path / "b.json", 98, 200, rewriter_rams=2))
    assert result.returncode == 1
    assert "| egress_rewriter | 100 | 112 | +12.0% | 10% | 98 | 98 | +0.0% |" in result.stdout


def test_chains_moved_to_luts(tmp_path):
    # the base's own flow keeps 20 CCU2C, which this flow maps to 30 LUT4: the LUT4
    # column grows by a third while the logic cells fall, and only the cells are bounded
    own = netlist(tmp_path / "own.json", 90, 200, rewriter_carries=20)
    base = netlist(tmp_path / "a.json", 120, 200, rewriter_carries=0)
    now = netlist(tmp_path / "b.json", 125, 200, rewriter_carries=0)
    result = run(base, now, own)
    assert result.returncode == 0, result.stdout
    assert "| egress_rewriter | 120 | 125 | +4.2% | 10% | 90 | 125 | +38.9% |" in result.stdout


def test_missing_unit(tmp_path):
    result = run(netlist(tmp_path / "a.json", 100, 200),
                 netlist(tmp_path / "b.json", 100, 200, drop="time_unit"))
    assert result.returncode != 0
    assert "no module for time_unit" in (result.stdout + result.stderr)


def test_missing_file(tmp_path):
    result = run(str(tmp_path / "none.json"), netlist(tmp_path / "b.json", 100, 200))
    assert result.returncode != 0


def test_missing_own_flow_base(tmp_path):
    base = netlist(tmp_path / "a.json", 100, 200)
    result = subprocess.run([sys.executable, str(SCRIPT), "--base", base, base],
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert "--base-own-flow" in result.stderr


def test_empty_base_unit(tmp_path):
    result = run(netlist(tmp_path / "a.json", 0, 200, rewriter_carries=0),
                 netlist(tmp_path / "b.json", 100, 200))
    assert result.returncode != 0
    assert "egress_rewriter has no logic cells in the base" in (result.stdout + result.stderr)


# a distributed RAM, a counter on a carry chain and LUT logic, for the cell weights
PACKED_DESIGN = """
module weights (input clk, input write, input [3:0] address, input [7:0] data,
                input [7:0] mask, output reg [7:0] word, output reg [23:0] count);
    reg [7:0] memory [0:15];
    always @(posedge clk) begin
        if (write)
            memory[address] <= data;
        word <= memory[address] ^ (mask & {data[0], data[7:1]});
        count <= count + 24'd1;
    end
endmodule
"""


def test_weights_match_a_pack(tmp_path):
    sys.path.insert(0, str(SCRIPT.parent))
    import unit_size

    design = tmp_path / "weights.v"
    design.write_text(PACKED_DESIGN)
    synthesized, packed = tmp_path / "weights.json", tmp_path / "packed.json"
    subprocess.run(["yosys", "-q", "-p", f"read_verilog {design}; "
                    f"synth_ecp5 -top weights -nowidelut -json {synthesized}"],
                   check=True, env=dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp")))
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "-q",
                    "--json", str(synthesized), "--pack-only", "--write", str(packed),
                    "--log", str(tmp_path / "pack.log")], check=True)

    cells = json.loads(synthesized.read_text())["modules"]["weights"]["cells"].values()
    counts = {kind: sum(cell["type"] == kind for cell in cells) for kind in unit_size.COUNTED}
    assert counts["LUT4"] and counts["CCU2C"] and counts["TRELLIS_DPR16X4"], counts

    # the packer's carry feed-ins and feed-outs and its two constant drivers are
    # the only logic cells that the weights leave out
    packed_cells = json.loads(packed.read_text())["modules"]["top"]["cells"]
    logic = [name for name, cell in packed_cells.items() if cell["type"] == "TRELLIS_COMB"]
    added = [name for name in logic if name.startswith(("$nextpnr_CCU2C", "$PACKER_"))]
    assert len(logic) - len(added) == unit_size.logic_cells(counts), (counts, len(logic), added)
