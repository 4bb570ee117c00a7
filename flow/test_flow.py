import json
import os
import struct
import subprocess
import sys
import zlib

FLOW = os.path.dirname(os.path.abspath(__file__))
CLOCK_NETS = (["$glbnet$clk_tx", "$glbnet$clk_proc", "$glbnet$spi_sck$TRELLIS_IO_IN"] +
              ["$glbnet$phy_rxc[%d]$TRELLIS_IO_IN" % link for link in range(6)] +
              ["$glbnet$chip_rxc[%d]$TRELLIS_IO_IN" % link for link in range(6)])
TARGETS = {"$glbnet$clk_proc": 62.5, "$glbnet$spi_sck$TRELLIS_IO_IN": 25.0}


def run(script, *args):
    result = subprocess.run([sys.executable, os.path.join(FLOW, script), *map(str, args)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def write_run(folder, achieved=None, log_extra="", drop=None, outside=0):
    fmax = {}
    for net in CLOCK_NETS:
        if net == drop:
            continue
        target = TARGETS.get(net, 125.0)
        fmax[net] = {"achieved": (achieved or {}).get(net, target * 1.2), "constraint": target}
    utilization = {bel: {"used": 10, "available": 100} for bel in
                   ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "DCCA", "EHXPLLL", "TRELLIS_IO",
                    "MULT18X18D")}
    folder.mkdir(exist_ok=True)
    (folder / "report.json").write_text(json.dumps({"utilization": utilization, "fmax": fmax}))
    (folder / "pnr.log").write_text("Info: routing done\n" + log_extra + "Info: Program finished normally.\n")
    if outside is not None:
        (folder / "nextpnr.out").write_text(
            "floorplan: 79367 constrained cells placed, %d outside their region\n" % outside)
    return folder


def test_summary_passes_a_clean_run(tmp_path):
    code, output = run("pnr_summary.py", "--status", "0", write_run(tmp_path / "run"))
    assert code == 0, output
    assert "result: PASS" in output
    assert "hold: no violation reported" in output


def test_summary_fails_a_slow_clock(tmp_path):
    folder = write_run(tmp_path / "run", achieved={"$glbnet$clk_proc": 42.2})
    code, output = run("pnr_summary.py", "--status", "1", folder)
    assert code == 0
    assert "clk_proc" in output and "FAIL" in output
    assert "result: FAIL" in output


def test_summary_fails_a_hold_violation(tmp_path):
    folder = write_run(tmp_path / "run", log_extra="Info: 3 Hold/min time violations (showing 10 worst paths):\n")
    code, output = run("pnr_summary.py", "--status", "0", folder)
    assert "hold: 3 violations" in output
    assert "result: FAIL" in output


def test_summary_flags_a_missing_clock(tmp_path):
    folder = write_run(tmp_path / "run", drop="$glbnet$chip_rxc[4]$TRELLIS_IO_IN")
    code, output = run("pnr_summary.py", "--status", "0", folder)
    assert "rx_clk[10]" in output and "MISSING" in output
    assert "result: FAIL" in output


def test_summary_fails_an_ignored_floorplan(tmp_path):
    code, output = run("pnr_summary.py", "--status", "0", write_run(tmp_path / "run", outside=900))
    assert "900 of 79367 constrained cells outside their region, FAIL" in output
    assert "result: FAIL" in output


def test_summary_fails_without_a_floorplan_check(tmp_path):
    code, output = run("pnr_summary.py", "--status", "0", write_run(tmp_path / "run", outside=None))
    assert "placement was not checked" in output
    assert "result: FAIL" in output


def test_summary_fails_without_report(tmp_path):
    (tmp_path / "run").mkdir()
    code, output = run("pnr_summary.py", "--status", "0", tmp_path / "run")
    assert code == 1
    assert "missing" in output


def routed_netlist(path, cells):
    netnames = {"g_port[0].u_egress.state": {"bits": [2], "hide_name": 0},
                "u_time.second": {"bits": [3], "hide_name": 0}}
    module = {"cells": cells, "netnames": netnames}
    path.write_text(json.dumps({"modules": {"olinda_top": module}}))
    return path


def test_placement_png_draws_tiles(tmp_path):
    cells = {"a": {"type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": "X3/Y4/SLICEA"},
                   "connections": {"Q": [2]}},
             "b": {"type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": "X10/Y7/SLICEB"},
                   "connections": {"Q": [3]}}}
    picture = tmp_path / "placement.png"
    code, output = run("placement_png.py", routed_netlist(tmp_path / "routed.json", cells), picture)
    assert code == 0, output
    data = picture.read_bytes()
    assert data[:8] == b"\x89PNG\r\n\x1a\n"
    width, height = struct.unpack(">II", data[16:24])
    assert (width, height) == (11 * 4, 8 * 4)
    length = struct.unpack(">I", data[33:37])[0]
    assert data[37:41] == b"IDAT"
    raw = zlib.decompress(data[41:41 + length])
    assert len(raw) == height * (1 + 3 * width)
    assert "egress rewriter" in output and "time unit" in output


def test_placement_png_fails_without_placement(tmp_path):
    cells = {"a": {"type": "TRELLIS_FF", "attributes": {}, "connections": {"Q": [2]}}}
    code, output = run("placement_png.py", routed_netlist(tmp_path / "routed.json", cells),
                       tmp_path / "placement.png")
    assert code != 0
    assert "no placed cells" in output


def test_check_instances_fails_on_a_removed_instance(tmp_path):
    netnames = {}
    cells = {}
    prefixes = ["u_reset", "u_spi", "u_regs", "u_time", "u_lookup", "u_counters"]
    prefixes += ["g_rx[%d].u_io" % link for link in range(12)]
    prefixes += ["g_rx[%d].u_port" % link for link in range(12)]
    prefixes += ["g_tx[%d].u_io" % link for link in range(12)]
    prefixes += ["g_port[%d].%s" % (port, name) for port in range(6)
                 for name in ("u_egress", "u_phy_tx", "u_ingress", "u_chip_tx")]
    prefixes += ["u_reset.g_link[%d].u_down_lane" % link for link in range(12)]
    prefixes += ["u_time.u_dist.g_port[%d].u_port" % port for port in range(6)]
    for index, prefix in enumerate(prefixes):
        netnames[prefix + ".q"] = {"bits": [index + 10]}
        cells["ff%d" % index] = {"type": "TRELLIS_FF", "port_directions": {"Q": "output"},
                                 "connections": {"Q": [index + 10]}}
    cells["pll"] = {"type": "EHXPLLL", "port_directions": {}, "connections": {}}
    netlist = tmp_path / "olinda.json"

    netlist.write_text(json.dumps({"modules": {"olinda_top": {"cells": cells, "netnames": netnames}}}))
    code, output = run("check_instances.py", netlist)
    assert code == 0, output

    ingress = netnames.pop("g_port[3].u_ingress.q")
    netlist.write_text(json.dumps({"modules": {"olinda_top": {"cells": cells, "netnames": netnames}}}))
    code, output = run("check_instances.py", netlist)
    assert code == 1
    assert "g_port[3].u_ingress" in output.splitlines()[-1]

    netnames["g_port[3].u_ingress.q"] = ingress
    del netnames["u_reset.g_link[7].u_down_lane.q"]
    netlist.write_text(json.dumps({"modules": {"olinda_top": {"cells": cells, "netnames": netnames}}}))
    code, output = run("check_instances.py", netlist)
    assert code == 1
    assert "u_down_lane" in output.splitlines()[-1]


def stage(tmp_path, command):
    script = "source %s; %s" % (os.path.join(FLOW, "stage.sh"), command)
    return subprocess.run(["bash", "-c", script], cwd=tmp_path, capture_output=True, text=True)


def test_stage_hash_follows_content_not_dates(tmp_path):
    (tmp_path / "input.v").write_text("module a; endmodule\n")
    first = stage(tmp_path, "stage_hash 'echo tool 1' input.v").stdout
    os.utime(tmp_path / "input.v", (1, 1))
    assert stage(tmp_path, "stage_hash 'echo tool 1' input.v").stdout == first
    (tmp_path / "input.v").write_text("module b; endmodule\n")
    assert stage(tmp_path, "stage_hash 'echo tool 1' input.v").stdout != first
    assert stage(tmp_path, "stage_hash 'echo tool 2' input.v").stdout != first


def test_stage_current_needs_stamp_and_outputs(tmp_path):
    (tmp_path / "out.json").write_text("{}")
    assert stage(tmp_path, "stage_current stamp abc out.json").returncode != 0
    (tmp_path / "stamp").write_text("abc\n")
    assert stage(tmp_path, "stage_current stamp abc out.json").returncode == 0
    assert stage(tmp_path, "stage_current stamp abd out.json").returncode != 0
    (tmp_path / "out.json").write_text("")
    assert stage(tmp_path, "stage_current stamp abc out.json").returncode != 0


def test_heatmap_locates_overuse(tmp_path):
    grid = [[0] * 97 for _ in range(128)]
    grid[60][50] = 12
    grid[61][51] = 3
    path = tmp_path / "iteration_congestion_by_coordinate_9.csv"
    path.write_text("".join(",".join(map(str, column)) + ",\n" for column in grid))
    nets = tmp_path / "iteration_congestion_by_net_9.csv"
    nets.write_text("u_lookup.u_hash_a.part[3],9\ng_port[2].u_egress.state[1],6\n")
    code, output = run("heatmap.py", path, "--nets", nets, "--png", tmp_path / "heat.png")
    assert code == 0, output
    assert "15 overused wires" in output
    assert "region lookup           15" in output
    assert "worst tiles (60, 50) 12" in output
    assert "unit u_lookup" in output and "unit g_port[*].u_egress" in output


def test_heatmap_fails_on_an_empty_file(tmp_path):
    path = tmp_path / "empty.csv"
    path.write_text("")
    code, output = run("heatmap.py", path)
    assert code == 1
    assert "holds no tiles" in output


def test_summary_of_a_stopped_run(tmp_path):
    folder = tmp_path / "run"
    folder.mkdir()
    (folder / "pnr.log").write_text(
        "Info: Running Static placer...\n"
        "Info:     iter=1 wires=100 overused=900 overuse=950 archfail=NA\n"
        "Info:     iter=2 wires=100 overused=300 overuse=310 archfail=NA\n"
        "Info:     iter=3 wires=100 overused=600 overuse=640 archfail=NA\n")
    code, output = run("pnr_summary.py", "--seed", "11", "--status", "124", folder)
    assert code == 1
    assert "overuse 640 at iteration 3 when stopped, least 310 at iteration 2" in output
    assert "result: FAIL" in output


class Location:
    def __init__(self, x, y):
        self.x, self.y = x, y


class Cell:
    def __init__(self, kind, bel=None):
        self.type, self.bel = kind, bel


class Context:
    """the few calls of nextpnr's Python context that the floorplan makes"""

    def __init__(self, cells):
        self.cells = list(cells.items())
        self.regions = {}
        self.constrained = {}

    def getBels(self):
        return [(x, y) for x in range(2, 125) for y in range(1, 95)]

    def getBelType(self, bel):
        return "TRELLIS_FF"

    def getBelLocation(self, bel):
        return Location(*bel)

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = (x0, y0, x1, y1)

    def constrainCellToRegion(self, cell, region):
        self.constrained[cell] = region


def load_floorplan(context):
    scope = {"ctx": context}
    with open(os.path.join(FLOW, "floorplan.py")) as handle:
        exec(compile(handle.read(), "floorplan.py", "exec"), scope)
    return scope


def receive_rows():
    """rows of each PHY link's receive data pins, from the pin constraints and the
    Trellis package data"""
    sys.path.insert(0, os.path.join(FLOW, "..", "scripts"))
    import pinplan
    package = pinplan.load_package()
    with open(os.path.join(FLOW, "..", "constraints", "olinda.lpf")) as handle:
        text = handle.read()
    rows = {}
    for line in text.splitlines():
        parts = line.replace('"', " ").split()
        if line.startswith("LOCATE COMP") and parts[2].startswith("phy_rxd["):
            link = int(parts[2][8:-1]) // 4
            rows.setdefault(link, []).append(package[parts[4]]["row"])
    return rows


def test_arrival_fronts_are_held_on_the_phy_side(capsys):
    cells = {"u_time.u_arrival.g_port[%d].u_front.frame_sync_1_TRELLIS_FF_Q" % port:
             Cell("TRELLIS_FF") for port in range(6)}
    cells["u_time.u_arrival.g_port[1].u_queue.ahead_TRELLIS_FF_Q"] = Cell("TRELLIS_FF")
    context = Context(cells)
    load_floorplan(context)
    rows = receive_rows()
    assert sorted(rows) == list(range(6))
    for port in range(6):
        region = context.constrained["u_time.u_arrival.g_port[%d].u_front."
                                     "frame_sync_1_TRELLIS_FF_Q" % port]
        x0, y0, x1, y1 = context.regions[region]
        assert x0 <= 2 and x1 < 63, region
        assert y0 <= min(rows[port]) and max(rows[port]) <= y1, (port, rows[port])
    assert "u_time.u_arrival.g_port[1].u_queue.ahead_TRELLIS_FF_Q" not in context.constrained
    assert "floorplan: front_bottom TRELLIS_FF         3   2115" in capsys.readouterr().out


class Reference:
    def __init__(self, cell):
        self.cell = cell


class Net:
    def __init__(self, driver, users):
        self.driver = Reference(driver)
        self.users = [Reference(user) for user in users]


def test_frame_number_routes_are_measured(capsys):
    def flop(name, x, y):
        cell = Cell("TRELLIS_FF", (x, y))
        cell.name = name
        return cell

    source = flop("g_rx[0].u_port.mac.frame_no_TRELLIS_FF_Q_3", 10, 40)
    near = flop("u_time.u_arrival.g_port[0].u_front.frame_sync_1_TRELLIS_FF_Q_3", 12, 41)
    toggle = flop("g_rx[0].u_port.mac.frame_toggle_TRELLIS_FF_Q", 10, 42)
    far = flop("u_time.u_arrival.g_port[0].u_front.frame_fall_sync_1_TRELLIS_FF_Q", 40, 45)
    other = flop("g_rx[1].u_port.mac.frame_no_TRELLIS_FF_Q", 3, 30)
    queue = flop("u_time.u_arrival.g_port[1].u_queue.ahead_TRELLIS_FF_Q", 90, 30)
    context = Context({})
    context.nets = [("a", Net(source, [near])), ("b", Net(toggle, [far, near])),
                    ("c", Net(other, [queue]))]
    context.getNetinfoRouteDelay = lambda net, user: \
        abs(net.driver.cell.bel[0] - user.cell.bel[0]) * 0.1
    context.getDelayNS = lambda delay: delay
    scope = load_floorplan(Context({}))
    scope["frame_registers"](context)
    out = capsys.readouterr().out
    assert "frame number of PHY link 0, 3 routes, longest 33 tiles, estimate 3.00 ns" in out
    assert "frame number routes of PHY link 1 not found" in out
