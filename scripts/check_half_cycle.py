#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from list_crossings import (Analysis, Netlist, NetlistError, SEQUENTIAL,  # noqa: E402
                            load_sdf, register_name)

# falling-edge stages, each launched half a clk_tx cycle before the rising edge that
# takes it: the arrival fronts and the 1PPS input
SOURCES = [
    ("frame_fall_sync_2", re.compile(r"frame_fall_sync_2(\[\d+\])?$")),
    ("pps_fall_sync_2", re.compile(r"pps_fall_sync_2$")),
]

# terms of the clock and reset plan, section Falling-edge arrival path
HALF_PERIOD = 4.0
DUTY_CYCLE = 0.4
CLOCK_SKEW = 0.3


def falling(cell):
    return cell.get("parameters", {}).get("CLKMUX", "CLK").strip() == "INV"


def endpoints(netlist, delays, checks, source):
    """(target cell, pin, clock to output plus route, logic and setup) for every
    flip-flop input that the source reaches"""
    wires, cells = delays
    launch = cells.get((source, "CLK", "Q"))
    if launch is None:
        raise NetlistError("%s has no clock to output delay in the SDF" % source)
    found = []
    start = netlist.cells[source]["connections"]["Q"][0]
    stack = [(start, launch, 0)]
    while stack:
        bit, total, depth = stack.pop()
        if depth > 16:
            raise NetlistError("path from %s deeper than 16 cells" % source)
        driver = netlist.driver[bit]
        for sink_cell, sink_pin in netlist.sinks.get(bit, []):
            wire = wires.get((driver[0], driver[1], sink_cell, sink_pin))
            if wire is None:
                raise NetlistError("no routed delay from %s/%s to %s/%s" %
                                   (driver[0], driver[1], sink_cell, sink_pin))
            cell = netlist.cells[sink_cell]
            if cell["type"] in SEQUENTIAL:
                check = checks.get((sink_cell, sink_pin))
                if check is None:
                    raise NetlistError("%s/%s has no setup check in the SDF" % (sink_cell, sink_pin))
                # nextpnr-ecp5 writes zero setup and a positive hold for the M and DI
                # inputs, so the larger of the two is taken as the setup
                found.append((sink_cell, sink_pin, total + wire + max(check[2], check[3])))
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "output":
                    continue
                through = cells.get((sink_cell, sink_pin, pin))
                if through is None:
                    continue
                for out in bits:
                    if not isinstance(out, str):
                        stack.append((out, total + wire + through, depth + 1))
    return found


def check(netlist, delays, checks, bound):
    """rows of (source, target, delay, status) and the number of problems"""
    analysis = Analysis(netlist)
    sources = []
    for label, pattern in SOURCES:
        found = sorted(name for name, cell in netlist.cells.items()
                       if cell["type"] == "TRELLIS_FF" and
                       pattern.search(register_name(netlist, name, "TRELLIS_FF")))
        if not found:
            raise NetlistError("no flip-flop named %s in the netlist" % label)
        sources += found
    rows = []
    problems = 0
    for source in sources:
        source_name = register_name(netlist, source, "TRELLIS_FF")
        if not falling(netlist.cells[source]):
            rows.append((source_name, "-", None, "NOT FALLING EDGE"))
            problems += 1
            continue
        domain = analysis.cell_domain(source, "CLK")
        timed = 0
        for target, pin, delay in endpoints(netlist, delays, checks, source):
            target_cell = netlist.cells[target]
            if target_cell["type"] != "TRELLIS_FF" or falling(target_cell):
                continue
            target_name = "%s.%s" % (register_name(netlist, target, "TRELLIS_FF"), pin)
            if analysis.cell_domain(target, "CLK") != domain:
                rows.append((source_name, target_name, delay, "OTHER CLOCK"))
                problems += 1
                continue
            timed += 1
            status = "ok" if delay <= bound else "OVER BOUND"
            problems += status != "ok"
            rows.append((source_name, target_name, delay, status))
        if not timed:
            rows.append((source_name, "-", None, "NO RISING-EDGE PATH"))
            problems += 1
    return rows, problems


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Bound the half-cycle paths from frame_fall_sync_2 and pps_fall_sync_2 "
                    "to the rising edge of clk_tx in the routed SDF.")
    parser.add_argument("netlist", help="routed JSON netlist that nextpnr-ecp5 writes")
    parser.add_argument("--sdf", required=True, help="SDF of the routed netlist")
    parser.add_argument("--names", help="synthesized netlist whose register names are used")
    parser.add_argument("--half-period", type=float, default=HALF_PERIOD)
    parser.add_argument("--duty-cycle", type=float, default=DUTY_CYCLE,
                        help="largest shift of the falling edge from mid-cycle in ns")
    parser.add_argument("--skew", type=float, default=CLOCK_SKEW,
                        help="largest clock skew between the two flip-flops in ns")
    args = parser.parse_args(argv)
    bound = args.half_period - args.duty_cycle - args.skew

    try:
        with open(args.netlist) as handle:
            netlist = Netlist(json.load(handle))
        if args.names:
            with open(args.names) as handle:
                netlist.take_names(Netlist(json.load(handle)))
        checks = {}
        delays = load_sdf(args.sdf, checks)
        rows, problems = check(netlist, delays, checks, bound)
    except (OSError, ValueError, KeyError, IndexError, TypeError, NetlistError) as error:
        print("check_half_cycle: %s" % error)
        print("check_half_cycle: FAIL")
        return 2

    print("%-8s %-62s %-72s %s" % ("delay", "source", "target", "status"))
    for source, target, delay, status in rows:
        print("%-8s %-62s %-72s %s" % ("-" if delay is None else "%.2f" % delay,
                                        source, target, status))
    timed = [row for row in rows if row[2] is not None]
    worst = max(timed, key=lambda row: row[2]) if timed else None
    print("check_half_cycle: %d paths timed, worst %s against %.2f ns (%.2f ns less %.2f ns "
          "duty cycle and %.2f ns skew), %d failing" % (
              len(timed), "%.2f ns" % worst[2] if worst else "none", bound,
              args.half_period, args.duty_cycle, args.skew, problems))
    if problems:
        print("check_half_cycle: FAIL")
        return 1
    print("check_half_cycle: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
