import copy
import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("cell_account.py")

LOGIC_CELLS = [
    "g_port[0].u_egress.state_LUT4_Z", "g_port[1].u_egress.state_LUT4_Z", "g_port[2].u_egress.state_LUT4_Z",
    "g_port[3].u_egress.state_LUT4_Z", "g_port[4].u_egress.state_LUT4_Z", "g_port[5].u_egress.state_LUT4_Z",
    "g_rx[0].u_port.mac.crc_LUT4_Z", "g_rx[7].u_port.mac.crc_LUT4_Z", "g_port[2].u_phy_tx.mac.consume_LUT4_Z",
    "g_port[3].u_chip_tx.mac.consume_LUT4_Z", "g_port[0].u_ingress.tag_LUT4_Z", "u_lookup.hit_LUT4_Z",
    "u_counters.h_read_LUT4_Z", "u_counters.u_rx_rows.sum_LUT4_Z", "u_counters.u_tx_rows.sum_LUT4_Z",
    "u_counters.u_egress_ram.sum_LUT4_Z", "u_counters.u_sid_ram.sum_LUT4_Z", "u_counters.u_delay.max_LUT4_Z",
    "u_time.ns_LUT4_Z", "u_regs.addr_LUT4_Z", "u_spi.shift_LUT4_Z", "g_port[1].u_rst_egress.hold_LUT4_Z",
    "rx_read_rst_LUT4_Z",
]


def comb(mode=None, initval="0000000000000000", inject="NO", **connections):
    parameters = {"INITVAL": initval}
    if mode:
        parameters.update(MODE=mode, CCU2_INJECT1=inject)
    ports = ["A", "B", "C", "D", "FCI", "F", "FCO"]
    return {"type": "TRELLIS_COMB", "parameters": parameters, "attributes": {},
            "port_directions": {port: "output" if port in ("F", "FCO") else "input" for port in ports},
            "connections": {port: connections.get(port, []) for port in ports}}


def flop(clock, reset):
    return {"type": "TRELLIS_FF", "parameters": {"REGSET": "RESET", "CLKMUX": "CLK", "LSRMUX": "LSR"},
            "attributes": {}, "port_directions": {"CLK": "input", "LSR": "input", "DI": "input", "Q": "output"},
            "connections": {"CLK": [clock], "LSR": [reset], "DI": [], "Q": []}}


def netlist():
    cells = {name: comb() for name in LOGIC_CELLS}
    cells["$PACKER_GND"] = comb(F=[2])

    # one CCU2C of port 1, its sum used, with the packer's feed-in and feed-out
    sum_cell = "g_port[1].u_egress.length_CCU2C"
    cells["$nextpnr_CCU2C_0$CCU2_COMB0"] = comb("CCU2", "0000000000001010", A=[2], FCO=[10])
    cells["$nextpnr_CCU2C_0$CCU2_COMB1"] = comb("CCU2", "1111111111111111", "YES", FCI=[10], FCO=[11])
    cells[sum_cell + "$CCU2_COMB0"] = comb("CCU2", FCI=[11], FCO=[12], F=[13])
    cells[sum_cell + "$CCU2_COMB1"] = comb("CCU2", FCI=[12], FCO=[14], F=[15])
    cells["$nextpnr_CCU2C_1$CCU2_COMB0"] = comb("CCU2", FCI=[14], F=[16], FCO=[17])
    cells["$nextpnr_CCU2C_1$CCU2_COMB1"] = comb("CCU2", "0000000000001010", FCI=[17])
    cells["g_port[1].u_egress.state_LUT4_Z"]["connections"]["A"] = [13]

    # one distributed RAM of the time unit
    for index in range(4):
        cells[f"u_time.history.0.0$DPRAM_COMB{index}"] = comb("DPRAM")
    for index in range(2):
        cells[f"u_time.history.0.0$RAMW_BLOCK{index}"] = comb("RAMW_BLOCK")
    cells["u_time.history.0.0$RAMW_SLICE"] = {"type": "TRELLIS_RAMW", "parameters": {}, "attributes": {},
                                              "port_directions": {}, "connections": {}}

    # two flops of the register bus in one slice, the second without a LUT beside it
    cells["u_regs.ack_TRELLIS_FF_Q"] = flop(3, 4)
    cells["u_regs.rdata_TRELLIS_FF_Q"] = flop(3, 4)

    slot = 0
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_COMB":
            cell["attributes"]["NEXTPNR_BEL"] = f"X{2 + slot // 8}/Y5/SLICE{'ABCD'[slot % 8 // 2]}.K{slot % 2}"
            slot += 1
    cells["u_regs.ack_TRELLIS_FF_Q"]["attributes"]["NEXTPNR_BEL"] = "X2/Y5/SLICEA.FF0"
    cells["u_regs.rdata_TRELLIS_FF_Q"]["attributes"]["NEXTPNR_BEL"] = "X90/Y5/SLICEA.FF1"
    return {"creator": "hand-written", "modules": {"top": {"attributes": {"top": "1"}, "cells": cells}}}


def comb_count(design):
    return sum(cell["type"] == "TRELLIS_COMB" for cell in design["modules"]["top"]["cells"].values())


def run(tmp_path, design, comb_total=None, log_text=None, *options):
    (tmp_path / "routed.json").write_text(json.dumps(design))
    total = comb_count(design) if comb_total is None else comb_total
    log = log_text if log_text is not None else f"Info: Device utilisation:\nInfo: \t TRELLIS_COMB: {total}/ 83640 0%\n"
    (tmp_path / "pnr.log").write_text(log)
    return subprocess.run([sys.executable, str(SCRIPT), *options, str(tmp_path / "routed.json"),
                           str(tmp_path / "pnr.log")], capture_output=True, text=True)


def row(output, label):
    return next(line for line in output.splitlines() if line.startswith(f"| {label} |"))


def test_small_routed_netlist(tmp_path):
    result = run(tmp_path, netlist())
    assert result.returncode == 0, result.stdout + result.stderr
    assert row(result.stdout, "rewriter, port 1") == "| rewriter, port 1 | 1 | 2 | 2 | 2 | 0 | 0 | 7 | 0 | 0 | 0 | 0 |"
    assert row(result.stdout, "time unit") == "| time unit | 1 | 0 | 0 | 0 | 4 | 2 | 7 | 0 | 0 | 0 | 0 |"
    assert row(result.stdout, "register bus") == "| register bus | 1 | 0 | 0 | 0 | 0 | 0 | 1 | 2 | 1 | 1 | 2 |"
    assert row(result.stdout, "top level").startswith("| top level | 1 |")
    assert row(result.stdout, "constants").startswith("| constants | 1 |")
    assert row(result.stdout, "total").startswith(f"| total | 24 | 2 | 2 | 2 | 4 | 2 | {comb_count(netlist())} |")
    # one chain of one CCU2C, 2 cells and 4 feed cells, against one LUT for its only used sum
    assert row(result.stdout, "1").endswith("| 1 | 2 | 4 | 6 | 1 |")


def test_packed_netlist_has_no_placement(tmp_path):
    design = netlist()
    for cell in design["modules"]["top"]["cells"].values():
        cell["attributes"].pop("NEXTPNR_BEL", None)
    result = run(tmp_path, design)
    assert result.returncode == 0, result.stdout
    assert "| register bus | 1 | 0 | 0 | 0 | 0 | 0 | 1 | 2 | n/a | 1 | 2 |" in result.stdout
    assert "not available" in result.stdout


def test_counters_by_function(tmp_path):
    result = run(tmp_path, netlist(), None, None, "--counters")
    assert result.returncode == 0, result.stdout
    assert row(result.stdout, "host read path").startswith("| host read path | 1 |")
    assert row(result.stdout, "counter_ram").startswith("| counter_ram | 2 |")
    assert row(result.stdout, "not attributed").startswith("| not attributed | 0 |")


def failure(tmp_path, design, comb_total=None, log_text=None):
    result = run(tmp_path, design, comb_total, log_text)
    assert result.returncode == 1, result.stdout
    return result.stdout


def test_unknown_cell_type(tmp_path):
    design = netlist()
    design["modules"]["top"]["cells"]["u_time.mult"] = {"type": "MULT18X18D", "connections": {}}
    assert "unknown type 'MULT18X18D'" in failure(tmp_path, design)


def test_unknown_comb_mode(tmp_path):
    design = netlist()
    design["modules"]["top"]["cells"]["u_time.ns_LUT4_Z"]["parameters"]["MODE"] = "WIDEFN9"
    assert "unknown TRELLIS_COMB mode 'WIDEFN9'" in failure(tmp_path, design)


def test_missing_module(tmp_path):
    design = netlist()
    del design["modules"]["top"]["cells"]["g_port[5].u_egress.state_LUT4_Z"]
    assert "no cells for rewriter, port 5" in failure(tmp_path, design)


def test_unparsable_name(tmp_path):
    design = netlist()
    cells = design["modules"]["top"]["cells"]
    cells["g_port[0].u_stray.state_LUT4_Z"] = copy.deepcopy(cells["u_time.ns_LUT4_Z"])
    assert "unparsable cell name 'g_port[0].u_stray.state_LUT4_Z'" in failure(tmp_path, design)


def test_unknown_packer_carry(tmp_path):
    design = netlist()
    design["modules"]["top"]["cells"]["$nextpnr_CCU2C_0$CCU2_COMB1"]["parameters"]["CCU2_INJECT1"] = "NO"
    assert "neither a feed-in nor a feed-out" in failure(tmp_path, design)


def test_total_against_utilisation(tmp_path):
    assert "counted, the utilisation gives" in failure(tmp_path, netlist(), comb_count(netlist()) + 1)


def test_log_without_utilisation(tmp_path):
    assert "no TRELLIS_COMB line" in failure(tmp_path, netlist(), None, "Info: Packing IOs..\n")
