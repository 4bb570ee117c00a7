#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from list_crossings import Netlist, NetlistError, find_crossings, load_sdf, path_delay  # noqa: E402

LIMIT_NS = 8.0
TRELLIS_TIMING = os.path.join(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"),
                              "ECP5", "timing", "speed_8", "cells.json")

# assumed figures, from the interface timing budgets and the clock and reset plan
DUTY_AND_SKEW_NS = 0.4 + 0.3
CLOCK_SKEW_NS = 0.3
RX_INSERTION_NS = 3.0
LINK_PPM_NS = 32.0 * 200e-6
LOOP_RIPPLE_NS = 0.5

# bounds on routed figures ahead of routing, around the figures of the interface
# timing budgets (1.84 and 1.83 ns)
PPS_ROUTE_NS = (1.5, 2.2)
REF_ROUTE_NS = (1.5, 2.2)

# constants of the RTL: file, name
CONSTANTS = [
    ("rtl/time/time_core.v", "PPS_INPUT_NS"),
    ("rtl/time/time_core.v", "PPS_DELAY_NS"),
    ("rtl/time/time_core.v", "PPS_EARLY_NS"),
    ("rtl/time/time_discipline.v", "REF_INPUT_PS"),
    ("rtl/time/time_discipline.v", "SYNC_DELAY"),
    ("rtl/time/time_dist.v", "DEPARTURE_OUTPUT_NS"),
    ("rtl/time/time_unit.v", "ARRIVAL_LATENCY_NS"),
    ("rtl/time/time_arrival.v", "LATE_DELAY_NS"),
    ("rtl/time/time_arrival.v", "FRAME_ROUTE_NS"),
]

# registers of the routed terms, as the synthesized netlist names them
PPS_FIRST = re.compile(r"u_time\.u_core\.pps_sync\[0\]$")
PPS_FALL_FIRST = re.compile(r"u_time\.u_core\.pps_fall_sync_1$")
REF_FIRST = re.compile(r"u_time\.u_core\.u_discipline\.ref_sync\[0\]$")
FRONT = re.compile(r"u_time\.u_arrival\.g_port\[(\d)\]\.u_front\.(frame_sync_1\[\d+\]|frame_fall_sync_1)$")
FRAME_SOURCE = re.compile(r"\.(frame_gray\[\d+\]|frame_bin\[0\])$")
PORTS = 6


class BudgetError(Exception):
    pass


def value_of(expression, known):
    text = re.sub(r"\d+'s?[dD](\d+)", r"\1", expression.strip())
    text = re.sub(r"\b([A-Z][A-Z0-9_]*)\b(\[[^\]]*\])?",
                  lambda match: str(known[match.group(1)]) if match.group(1) in known
                  else match.group(0), text)
    if not re.fullmatch(r"[\d\s+\-*/()]+", text):
        raise BudgetError("cannot evaluate %r" % expression)
    try:
        return eval(text.replace("/", "//"))
    except SyntaxError:
        raise BudgetError("cannot evaluate %r" % expression)


def rtl_constants(root):
    found = {}
    for path, name in CONSTANTS:
        try:
            with open(os.path.join(root, path)) as handle:
                text = handle.read()
        except OSError as error:
            raise BudgetError(str(error))
        known = {}
        for match in re.finditer(r"\b(?:localparam|parameter)\b(?:\s+integer|\s+signed|\s*\[[^\]]*\])*"
                                 r"\s+([A-Z][A-Z0-9_]*)\s*=\s*([^;,\n]+)", text):
            try:
                known[match.group(1)] = value_of(match.group(2), known)
            except BudgetError:
                continue
        if name not in known:
            raise BudgetError("%s: no constant %s" % (path, name))
        found[name] = known[name]
    return found


def trellis_figures(path):
    try:
        with open(path) as handle:
            cells = json.load(handle)
    except (OSError, ValueError) as error:
        raise BudgetError("Trellis timing database: %s" % error)

    def iopath(cell, source, sink):
        for entry in cells.get(cell, []):
            if entry.get("type") == "IOPath" and entry.get("from_pin") == source and \
                    entry.get("to_pin") == sink:
                values = entry["rising"] + entry["falling"]
                return min(values) / 1000.0, max(values) / 1000.0
        raise BudgetError("Trellis timing database: no %s %s to %s" % (cell, source, sink))

    return {
        "input buffer, LVCMOS33": iopath("PIO:IOTYPE=LVCMOS33", "PAD", "PADDI"),
        "output buffer, LVCMOS18": iopath("PIO:IOTYPE=LVCMOS18", "PADDO", "PAD"),
        "ODDRX1F clock to output": iopath("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO"),
    }


def check_sdf_lines(path):
    """every delay line of the SDF must be one that load_sdf reads"""
    wire = re.compile(r"\(INTERCONNECT \S+ \S+ \([\d.:]+\)")
    cell = re.compile(r"\(IOPATH \S+ \S+ \([\d.:]+\)")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if "(INTERCONNECT" in line and not wire.search(line):
                raise BudgetError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
            if "(IOPATH" in line and not cell.search(line):
                raise BudgetError("%s:%d: unparsed line: %s" % (path, number, line.strip()))


def routed_figures(seed_dir, names_path):
    routed_path = os.path.join(seed_dir, "routed.json")
    sdf_path = os.path.join(seed_dir, "olinda.sdf")
    try:
        with open(routed_path) as handle:
            netlist = Netlist(json.load(handle))
        with open(names_path) as handle:
            netlist.take_names(Netlist(json.load(handle)))
        check_sdf_lines(sdf_path)
        delays = load_sdf(sdf_path)
    except (OSError, ValueError, KeyError, NetlistError) as error:
        raise BudgetError(str(error))
    wires = delays[0]

    def input_route(pattern, label):
        cells = [name for name, cell in netlist.cells.items()
                 if cell["type"] == "TRELLIS_FF" and pattern.search(netlist.register_names.get(name, ""))]
        if len(cells) != 1:
            raise BudgetError("%s: %d flip-flops named like %s" % (label, len(cells), pattern.pattern))
        cell = netlist.cells[cells[0]]
        for pin in ("DI", "M"):
            bits = cell["connections"].get(pin, [])
            if bits and not isinstance(bits[0], str):
                driver = netlist.driver.get(bits[0])
                if driver is None or driver[0] == "$port" or \
                        netlist.cells[driver[0]]["type"] != "TRELLIS_IO":
                    raise BudgetError("%s: %s is not fed by an input buffer" % (label, cells[0]))
                delay = wires.get((driver[0], driver[1], cells[0], pin))
                if delay is None:
                    raise BudgetError("%s: no routed delay from %s/%s to %s/%s" %
                                      (label, driver[0], driver[1], cells[0], pin))
                return delay
        raise BudgetError("%s: %s has no data input" % (label, cells[0]))

    pps_routes = (input_route(PPS_FIRST, "1PPS"), input_route(PPS_FALL_FIRST, "1PPS falling edge"))
    pps = (min(pps_routes), max(pps_routes))
    ref = input_route(REF_FIRST, "10 MHz")

    fronts = {}
    for crossing in find_crossings(netlist):
        match = FRONT.search(crossing.target)
        if not match or crossing.kind != "data":
            continue
        if not FRAME_SOURCE.search(crossing.source):
            raise BudgetError("arrival front %s is fed by %s" % (crossing.target, crossing.source))
        delay = path_delay(netlist, delays, crossing)
        if delay is None:
            raise BudgetError("no routed delay from %s to %s" % (crossing.source, crossing.target))
        fronts.setdefault(int(match.group(1)), {})[match.group(2)] = delay
    for port in range(PORTS):
        targets = fronts.get(port, {})
        if len(targets) != 13:
            raise BudgetError("arrival front of port %d: %d of its 13 frame number routes found" %
                              (port, len(targets)))
    return pps, ref, {port: (min(t.values()), max(t.values())) for port, t in fronts.items()}


class Budget:
    def __init__(self, constants, trellis, pps_route, ref_route, frame_route, routed):
        self.rows = []
        self.routed = routed
        route_source = "routed" if routed else "bound, assumed"
        buffer_in = trellis["input buffer, LVCMOS33"]

        # an early edge is sampled half a cycle further from the load and carries
        # PPS_EARLY_NS more, so both halves give the same terms
        if constants["PPS_EARLY_NS"] != 4:
            raise BudgetError("PPS_EARLY_NS is %d ns, not half a clk_tx cycle" %
                              constants["PPS_EARLY_NS"])
        load = [
            ("1PPS load compensation (PPS_DELAY_NS)", constants["PPS_DELAY_NS"],
             constants["PPS_DELAY_NS"], "RTL"),
            ("four edges from the first sampling edge to the load", -32.0, -32.0, "RTL"),
            ("1PPS sampling phase, half a clk_tx cycle", -4.0, 0.0, "RTL"),
            ("1PPS falling edge off mid-cycle, duty cycle and skew", -DUTY_AND_SKEW_NS,
             DUTY_AND_SKEW_NS, "assumed"),
            ("1PPS input buffer, LVCMOS33", -buffer_in[1], -buffer_in[0], "Trellis"),
            ("1PPS routes to pps_sync[0] and pps_fall_sync_1", -pps_route[1], -pps_route[0],
             route_source),
        ]
        sync_delay = constants["SYNC_DELAY"] / 256.0
        loop = [
            ("10 MHz sampling dead zone, two phases 4 ns apart", -2.0, 2.0, "RTL"),
            ("loop ripple inside the dead zone", -LOOP_RIPPLE_NS, LOOP_RIPPLE_NS, "assumed"),
            ("10 MHz compensation (REF_INPUT_PS in SYNC_DELAY)", sync_delay - 4.0,
             sync_delay - 4.0, "RTL"),
            ("10 MHz input buffer, LVCMOS33", -buffer_in[1], -buffer_in[0], "Trellis"),
            ("10 MHz route to ref_sync[0]", -ref_route[1], -ref_route[0], route_source),
        ]
        oddr = trellis["ODDRX1F clock to output"]
        buffer_out = trellis["output buffer, LVCMOS18"]
        departure = [
            ("output path compensation (DEPARTURE_OUTPUT_NS)", constants["DEPARTURE_OUTPUT_NS"],
             constants["DEPARTURE_OUTPUT_NS"], "RTL"),
            ("ODDRX1F clock to output", -oddr[1], -oddr[0], "Trellis"),
            ("output buffer, LVCMOS18", -buffer_out[1], -buffer_out[0], "Trellis"),
            ("time bus fraction dropped", -1.0, 0.0, "RTL"),
            ("clk_tx skew, IOLOGIC against the counter side", -CLOCK_SKEW_NS, CLOCK_SKEW_NS,
             "assumed"),
        ]
        late = constants["LATE_DELAY_NS"]
        arrival = [
            ("synchronizer, centred by LATE_DELAY_NS", 8.0 - late, 12.0 - late, "RTL"),
            ("falling edge off mid-cycle, duty cycle and skew", -DUTY_AND_SKEW_NS,
             DUTY_AND_SKEW_NS, "assumed"),
            ("frame number clock to output and route", frame_route[0], frame_route[1],
             "routed" if routed else "bound"),
            ("frame number route compensation (FRAME_ROUTE_NS)", -constants["FRAME_ROUTE_NS"],
             -constants["FRAME_ROUTE_NS"], "RTL"),
            ("receive clock insertion less its compensation",
             RX_INSERTION_NS - (constants["ARRIVAL_LATENCY_NS"] - 32),
             RX_INSERTION_NS - (constants["ARRIVAL_LATENCY_NS"] - 32), "assumed"),
            ("four receive cycles, link 200 ppm off", -LINK_PPM_NS, LINK_PPM_NS, "spec"),
            ("counter fraction dropped", -1.0, 0.0, "RTL"),
        ]
        self.points = [
            ("counter after a 1PPS load, discipline off", load),
            ("counter, discipline on", loop),
            ("departure, discipline off", load + departure),
            ("departure, discipline on", loop + departure),
            ("arrival, discipline off", load + arrival),
            ("arrival, discipline on", loop + arrival),
        ]

    @staticmethod
    def total(terms):
        return sum(t[1] for t in terms), sum(t[2] for t in terms)

    def worst(self):
        return max(max(-low, high) for low, high in (self.total(t) for _, t in self.points))

    def report(self):
        lines = []
        for name, terms in self.points:
            lines.append(name)
            for term, low, high, source in terms:
                lines.append("  %-52s %+8.3f %+8.3f  %s" % (term, low, high, source))
            low, high = self.total(terms)
            verdict = "ok" if max(-low, high) <= LIMIT_NS else "OVER %.0f NS" % LIMIT_NS
            lines.append("  %-52s %+8.3f %+8.3f  %s" % ("stamp error", low, high, verdict))
        return lines


def frame_route_bound(constants, trellis):
    """what the arrival budget leaves for the frame number route, routed terms at their bound"""
    probe = Budget(constants, trellis, PPS_ROUTE_NS, REF_ROUTE_NS, (0.0, 0.0), False)
    bound = None
    for name, terms in probe.points:
        if name.startswith("arrival"):
            low, high = probe.total(terms)
            if -low > LIMIT_NS:
                raise BudgetError("%s: early side %.3f ns with no route at all" % (name, low))
            room = LIMIT_NS - high
            bound = room if bound is None else min(bound, room)
    bound = int(bound * 100.0) / 100.0
    if bound <= 0.0:
        raise BudgetError("no room left for the frame number route (%.2f ns)" % bound)
    return bound


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Worst stamp errors from the RTL's compensation, the Trellis figures "
        "and the routed figures, against one clk_tx cycle.")
    parser.add_argument("--routed", metavar="SEED_DIR",
                        help="routed seed (build/pnr/seed-N) whose olinda.sdf and routed.json are read")
    parser.add_argument("--names", default=os.path.join(ROOT, "build", "synth", "olinda_flat.json"),
                        help="synthesized flat netlist whose register names are used")
    parser.add_argument("--rtl", default=ROOT, help="tree whose RTL constants are read")
    parser.add_argument("--trellis", default=TRELLIS_TIMING, help="Trellis cells.json, speed grade 8")
    parser.add_argument("--frame-route-bound", action="store_true",
                        help="print the bound on the frame number route in ns and stop")
    args = parser.parse_args(argv)

    try:
        constants = rtl_constants(args.rtl)
        trellis = trellis_figures(args.trellis)
        bound = frame_route_bound(constants, trellis)
        if args.frame_route_bound:
            print("%.2f" % bound)
            return 0
        if args.routed:
            pps, ref, fronts = routed_figures(args.routed, args.names)
            budgets = {port: Budget(constants, trellis, pps, (ref, ref), fronts[port], True)
                       for port in fronts}
            worst_port = max(budgets, key=lambda port: budgets[port].worst())
            budget = budgets[worst_port]
            header = "routed figures of %s, frame number routes of port %d (%.2f to %.2f ns, " \
                "bound %.2f ns)" % (args.routed, worst_port, fronts[worst_port][0],
                                    fronts[worst_port][1], bound)
        else:
            budget = Budget(constants, trellis, PPS_ROUTE_NS, REF_ROUTE_NS, (0.0, bound), False)
            header = "before routing, routed terms at their bound (assumed), frame number " \
                "route bound %.2f ns" % bound
    except BudgetError as error:
        print("stamp_budget: %s" % error)
        print("stamp_budget: FAIL")
        return 2

    print("stamp_budget: %s" % header)
    print("  %-52s %8s %8s  %s" % ("term, ns", "least", "most", "source"))
    for line in budget.report():
        print(line)
    worst = budget.worst()
    if worst > LIMIT_NS:
        print("stamp_budget: worst stamp error %.3f ns, over %.0f ns" % (worst, LIMIT_NS))
        print("stamp_budget: FAIL")
        return 1
    print("stamp_budget: worst stamp error %.3f ns, within %.0f ns" % (worst, LIMIT_NS))
    print("stamp_budget: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
