#!/usr/bin/env python3
"""Logic cells (TRELLIS_COMB) of a packed or routed nextpnr-ecp5 netlist, by unit and by kind."""

import argparse
import json
import re
import sys
from pathlib import Path
from collections import Counter, defaultdict


class AccountError(Exception):
    pass


KNOWN_TYPES = {
    "TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC",
    "DCCA", "EHXPLLL", "DELAYF", "DELAYG",
}
COMB_MODES = {None: "logic", "LOGIC": "logic", "CCU2": "carry", "DPRAM": "dpram", "RAMW_BLOCK": "ramw"}
FEED_PREFIX = "$nextpnr_CCU2C_"
CONSTANTS = {"$PACKER_GND", "$PACKER_VCC"}

# instance path, row, unit kind
UNIT_RULES = [
    (r"g_port\[([0-5])\]\.u_egress\.", lambda m: f"rewriter, port {m[1]}", "rewriter"),
    (r"g_rx\[(\d+)\]\.u_port\.",
     lambda m: "receive MAC, PHY side" if int(m[1]) < 6 else "receive MAC, chip side", "receive MAC"),
    (r"g_port\[[0-5]\]\.u_phy_tx\.", lambda m: "transmit MAC, PHY side", "transmit MAC"),
    (r"g_port\[[0-5]\]\.u_chip_tx\.", lambda m: "transmit MAC, chip side", "transmit MAC"),
    (r"g_port\[[0-5]\]\.u_ingress\.", lambda m: "ingress lanes", "ingress"),
    (r"g_(?:rx|tx)\[\d+\]\.u_io\.", lambda m: "RGMII I/O", "other"),
    (r"u_lookup\.", lambda m: "lookup", "lookup"),
    (r"u_counters\.u_rx_(?:rows|ram)\.", lambda m: "counters: link statistics, receive", "counters"),
    (r"u_counters\.u_tx_(?:rows|ram)\.", lambda m: "counters: link statistics, transmit", "counters"),
    (r"u_counters\.u_egress_ram\.", lambda m: "counters: counter_ram, egress", "counters"),
    (r"u_counters\.u_sid_ram\.", lambda m: "counters: counter_ram, per SID", "counters"),
    (r"u_counters\.u_delay\.", lambda m: "counters: counter_delay", "counters"),
    (r"u_counters\.", lambda m: "counters: own logic", "counters"),
    (r"u_time\.", lambda m: "time unit", "time"),
    (r"u_regs\.", lambda m: "register bus", "register bus"),
    (r"u_spi\.", lambda m: "host SPI", "register bus"),
    (r"u_reset\.", lambda m: "reset control", "other"),
    (r"(?:g_port\[[0-5]\]\.|g_tx\[\d+\]\.)?u_rst_[a-z_]+\.", lambda m: "reset stages", "other"),
    # cells of the top level's generate blocks, which a flat synthesis names there
    (r"g_(?:port|rx|tx)\[\d+\]\.(?!u_)", lambda m: "top level", "other"),
]
UNIT_RULES = [(re.compile(pattern), row, kind) for pattern, row, kind in UNIT_RULES]

ROWS = [f"rewriter, port {port}" for port in range(6)] + [
    "receive MAC, PHY side", "receive MAC, chip side", "transmit MAC, PHY side", "transmit MAC, chip side",
    "ingress lanes", "lookup", "counters: own logic", "counters: link statistics, receive",
    "counters: link statistics, transmit", "counters: counter_ram, egress", "counters: counter_ram, per SID",
    "counters: counter_delay", "time unit", "register bus", "host SPI", "RGMII I/O", "reset control",
    "reset stages", "top level", "constants",
]
REQUIRED = ROWS[:-6]
KINDS = ["rewriter", "receive MAC", "transmit MAC", "ingress", "lookup", "counters", "time",
         "register bus", "other"]


def unit_of(name):
    if name in CONSTANTS:
        return "constants", "other"
    for pattern, row, kind in UNIT_RULES:
        match = pattern.match(name)
        if match:
            return row(match), kind
    # a top-level cell has no instance in its path, and a packer suffix follows a '$'
    if "." not in name.split("$")[0] and not name.startswith("$"):
        return "top level", "other"
    raise AccountError(f"unparsable cell name {name!r}")


def comb_base(name):
    for suffix in ("$CCU2_COMB0", "$CCU2_COMB1"):
        if name.endswith(suffix):
            return name[: -len(suffix)], int(suffix[-1])
    raise AccountError(f"carry cell {name!r} is not half of a CCU2C")


def connected(cell, port):
    return bool(cell["connections"].get(port))


def bit(cell, port):
    bits = cell["connections"].get(port) or []
    return bits[0] if bits else None


def utilisation(log_path):
    try:
        with open(log_path) as handle:
            text = handle.read()
    except OSError as error:
        raise AccountError(f"cannot read {log_path}: {error}")
    found = re.findall(r"^Info:\s+TRELLIS_COMB:\s+(\d+)/\s*\d+", text, re.M)
    if not found:
        raise AccountError(f"no TRELLIS_COMB line in the utilisation of {log_path}")
    return int(found[-1])


def load(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise AccountError(f"cannot read {path}: {error}")
    modules = design.get("modules", {})
    tops = [name for name, module in modules.items() if "top" in module.get("attributes", {})]
    if len(modules) != 1 and len(tops) != 1:
        raise AccountError(f"{path} has {len(modules)} modules and no single top")
    module = modules[tops[0] if tops else next(iter(modules))]
    if "cells" not in module:
        raise AccountError(f"{path} has no cells")
    return module["cells"]


class Account:
    def __init__(self, cells):
        self.cells = cells
        self.unit = {}
        self.kind_of_unit = {}
        self.comb = defaultdict(Counter)
        self.ff = Counter()
        self.lone_ff = Counter()
        self.feeds = {}
        self.drivers = {}
        self.carry_users = defaultdict(list)
        self.users = Counter()

        for name, cell in cells.items():
            kind = cell.get("type")
            if kind not in KNOWN_TYPES:
                raise AccountError(f"cell {name!r} has unknown type {kind!r}")
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for net in bits:
                    if not isinstance(net, int):
                        continue
                    if directions.get(port) == "output":
                        self.drivers[net] = (name, port)
                    else:
                        self.users[net] += 1
                        if port == "FCI":
                            self.carry_users[net].append(name)

        self.placed = all("NEXTPNR_BEL" in cell.get("attributes", {}) for cell in cells.values()
                          if cell["type"] in ("TRELLIS_COMB", "TRELLIS_FF"))
        self.classify()
        self.count()

    # packer carry cells
    def feed_kind(self, base):
        comb0 = self.cells.get(base + "$CCU2_COMB0")
        comb1 = self.cells.get(base + "$CCU2_COMB1")
        if comb0 is None or comb1 is None:
            raise AccountError(f"packer carry cell {base!r} is not a pair")
        if connected(comb0, "A") and not connected(comb0, "FCI") and connected(comb1, "FCO") \
                and comb1["parameters"].get("CCU2_INJECT1") == "YES":
            return "feed-in"
        if connected(comb0, "FCI") and not connected(comb0, "A"):
            return "feed-out"
        raise AccountError(f"packer carry cell {base!r} is neither a feed-in nor a feed-out")

    def carry_next(self, base):
        net = bit(self.cells[base + "$CCU2_COMB1"], "FCO")
        users = self.carry_users.get(net, []) if net is not None else []
        if len(users) > 1:
            raise AccountError(f"carry out of {base!r} drives {len(users)} carry inputs")
        return comb_base(users[0])[0] if users else None

    def carry_previous(self, base):
        net = bit(self.cells[base + "$CCU2_COMB0"], "FCI")
        driver = self.drivers.get(net) if net is not None else None
        if driver is None or driver[1] != "FCO":
            return None
        return comb_base(driver[0])[0]

    def feed_owner(self, base, kind):
        step = self.carry_next if kind == "feed-in" else self.carry_previous
        current = base
        for _ in range(4):
            current = step(current)
            if current is None:
                break
            if not current.startswith(FEED_PREFIX):
                return current
        raise AccountError(f"{kind} {base!r} reaches no carry cell from synthesis")

    def classify(self):
        for name, cell in self.cells.items():
            if cell["type"] not in ("TRELLIS_COMB", "TRELLIS_FF"):
                continue
            if cell["type"] == "TRELLIS_COMB" and name.startswith(FEED_PREFIX):
                base = comb_base(name)[0]
                if base not in self.feeds:
                    kind = self.feed_kind(base)
                    self.feeds[base] = (kind, self.feed_owner(base, kind))
                owner = self.feeds[base][1]
                self.unit[name] = unit_of(owner + "$CCU2_COMB0")[0]
            else:
                self.unit[name] = unit_of(name)[0]

        for name, row in self.unit.items():
            if row not in self.kind_of_unit and not name.startswith(FEED_PREFIX):
                self.kind_of_unit[row] = unit_of(name)[1]

    def count(self):
        combs_at = set()
        for name, cell in self.cells.items():
            if cell["type"] != "TRELLIS_COMB":
                continue
            mode = cell.get("parameters", {}).get("MODE")
            if mode not in COMB_MODES:
                raise AccountError(f"cell {name!r} has unknown TRELLIS_COMB mode {mode!r}")
            kind = COMB_MODES[mode]
            if kind == "carry":
                kind = self.feeds[comb_base(name)[0]][0] if name.startswith(FEED_PREFIX) else "ccu2c"
            self.comb[self.unit[name]][kind] += 1
            if self.placed:
                combs_at.add(cell["attributes"]["NEXTPNR_BEL"])

        self.control_sets = defaultdict(Counter)
        for name, cell in self.cells.items():
            if cell["type"] != "TRELLIS_FF":
                continue
            row = self.unit[name]
            self.ff[row] += 1
            parameters = cell.get("parameters", {})
            key = (bit(cell, "CLK"), parameters.get("CLKMUX", "CLK"), bit(cell, "LSR"),
                   parameters.get("LSRMUX", "LSR"), parameters.get("SRMODE", "LSR_OVER_CE"))
            self.control_sets[row][key] += 1
            if self.placed:
                bel = cell["attributes"]["NEXTPNR_BEL"]
                match = re.fullmatch(r"(X\d+/Y\d+/SLICE[A-D])\.FF([01])", bel)
                if not match:
                    raise AccountError(f"flip-flop {name!r} placed at unparsable bel {bel!r}")
                if f"{match[1]}.K{match[2]}" not in combs_at:
                    self.lone_ff[row] += 1

    def total(self, row):
        return sum(self.comb[row].values())

    def small_sets(self, row):
        small = [count for count in self.control_sets[row].values() if count < 8]
        return len(small), sum(small)

    # carry chains of synthesis, joined across the packer's loop-through feed-outs
    def chains(self):
        bases = {comb_base(name)[0] for name, cell in self.cells.items()
                 if cell["type"] == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == "CCU2"}
        synthesis = {base for base in bases if not base.startswith(FEED_PREFIX)}
        following = {}
        feeds_after = defaultdict(list)
        for base in synthesis:
            current = base
            while True:
                current = self.carry_next(current)
                if current is None:
                    break
                if current.startswith(FEED_PREFIX):
                    feeds_after[base].append(current)
                    continue
                following[base] = current
                break
        starts = synthesis - set(following.values())
        result = []
        for start in starts:
            chain, feeds = [start], []
            previous = self.carry_previous(start)
            if previous is not None:
                if not previous.startswith(FEED_PREFIX):
                    raise AccountError(f"chain start {start!r} follows {previous!r}")
                feeds.append(previous)
            while True:
                feeds.extend(feeds_after.get(chain[-1], []))
                if chain[-1] not in following:
                    break
                chain.append(following[chain[-1]])
            result.append((chain, feeds))
        if sum(len(chain) for chain, _ in result) != len(synthesis):
            raise AccountError("carry chains do not cover every CCU2C, a chain is closed on itself")
        return result

    def chain_estimate(self, chain, feeds):
        bits = []
        for base in chain:
            for half in (0, 1):
                net = bit(self.cells[f"{base}$CCU2_COMB{half}"], "F")
                bits.append(net is not None and self.users[net] > 0)
        carry_out = False
        for feed in feeds:
            if self.feeds[feed][0] == "feed-out":
                net = bit(self.cells[feed + "$CCU2_COMB0"], "F")
                carry_out = carry_out or (net is not None and self.users[net] > 0)
        sums = sum(bits)
        highest = max((index for index, used in enumerate(bits) if used), default=-1)
        stages = len(bits) if carry_out else max(highest, 0)
        return sums + stages


BINS = [(1, 1), (2, 2), (3, 3), (4, 4), (5, 6), (7, 8), (9, 12), (13, 16), (17, 32), (33, 10 ** 6)]


def bin_label(low, high):
    if low == high:
        return str(low)
    return f"{low} to {high}" if high < 10 ** 6 else f"{low} or more"


def print_units(account, expected):
    print("| Unit | Logic LUT4 | CCU2C cells | Feed-in | Feed-out | DPRAM | RAMW | TRELLIS_COMB "
          "| FF | FF without LUT | Small control sets | FF in them |")
    print("|---|" + "---|" * 11)
    grand = Counter()
    for row in ROWS:
        counts = account.comb[row]
        sets, set_ffs = account.small_sets(row)
        lone = str(account.lone_ff[row]) if account.placed else "n/a"
        values = [counts["logic"], counts["ccu2c"], counts["feed-in"], counts["feed-out"],
                  counts["dpram"], counts["ramw"], account.total(row), account.ff[row]]
        print(f"| {row} | " + " | ".join(str(value) for value in values) + f" | {lone} | {sets} | {set_ffs} |")
        for key, value in zip(["logic", "ccu2c", "feed-in", "feed-out", "dpram", "ramw", "total", "ff"], values):
            grand[key] += value
        grand["lone"] += account.lone_ff[row]
        grand["sets"] += sets
        grand["set_ffs"] += set_ffs
    lone = str(grand["lone"]) if account.placed else "n/a"
    print("| total | " + " | ".join(str(grand[key]) for key in
                                      ["logic", "ccu2c", "feed-in", "feed-out", "dpram", "ramw", "total", "ff"])
          + f" | {lone} | {grand['sets']} | {grand['set_ffs']} |")
    if not account.placed:
        print("\nFlip-flops without a LUT need a placed netlist and are not available for this one.")
    if grand["total"] != expected:
        raise AccountError(f"{grand['total']} TRELLIS_COMB counted, the utilisation gives {expected}")


def print_chains(account):
    chains = account.chains()
    table = defaultdict(Counter)
    cost = defaultdict(Counter)
    for chain, feeds in chains:
        kind = account.kind_of_unit.get(account.unit[chain[0] + "$CCU2_COMB0"], "other")
        label = next(bin_label(low, high) for low, high in BINS if low <= len(chain) <= high)
        table[label][kind] += 1
        cost[label]["chains"] += 1
        cost[label]["ccu2c"] += 2 * len(chain)
        cost[label]["feeds"] += 2 * len(feeds)
        cost[label]["estimate"] += account.chain_estimate(chain, feeds)
    print("\n| CCU2C in chain | " + " | ".join(KINDS) + " | Chains | CCU2C cells | Feed cells "
          "| Cells | LUT-only estimate |")
    print("|---|" + "---|" * (len(KINDS) + 5))
    total = Counter()
    for low, high in BINS:
        label = bin_label(low, high)
        if label not in cost:
            continue
        row = cost[label]
        cells = row["ccu2c"] + row["feeds"]
        print(f"| {label} | " + " | ".join(str(table[label][kind]) for kind in KINDS) +
              f" | {row['chains']} | {row['ccu2c']} | {row['feeds']} | {cells} | {row['estimate']} |")
        for key in ("chains", "ccu2c", "feeds", "estimate"):
            total[key] += row[key]
    print("| all | " + " | ".join(str(sum(table[label][kind] for label in table)) for kind in KINDS) +
          f" | {total['chains']} | {total['ccu2c']} | {total['feeds']} | {total['ccu2c'] + total['feeds']} "
          f"| {total['estimate']} |")
    read = Counter()
    for base, (kind, _) in account.feeds.items():
        if kind == "feed-out":
            net = bit(account.cells[base + "$CCU2_COMB0"], "F")
            read[net is not None and account.users[net] > 0] += 1
    print(f"\nFeed-outs whose carry is read: {read[True]}, whose carry is read by nothing: {read[False]}.")

# counters' own logic by function, from the signal that names each cell
COUNTER_FUNCTIONS = [
    ("per-link accumulators", r"g_(?:rx|tx)\[\d+\]\."),
    ("egress code RAM", r"g_port\[\d+\]\.code|egress_epoch"),
    ("per-port accumulators", r"g_port\[\d+\]\.|egress_(?:cut_)?pending"),
    ("flush rings and multiplexers",
     r"(?:rx|tx|egress)_(?:flush|ring|clearing|host)|egress_(?:port|slot)_ring|slot_code|flush_code|"
     r"flush_entry|running|u_(?:rx_rows|tx_rows|egress_ram)_op_"),
    ("status capture", r"(?:rx|tx)_(?:sync[12]|seen|change|take|word)|egress_(?:evt|code|flags|cut|drop)|fb_drop"),
    ("per-SID capture and sweep", r"sid_(?:entry|bytes|pending|pick|new|event|sweep)|sweep_|u_sid_ram_op_"),
    ("host read path", r"h_|in_(?:link|egress|stamp|sid|delay)|addr_|rb_|ack|rdata|high_|sid_(?:held|hold|latch)|"
     r"event_lost"),
]
COUNTER_FUNCTIONS = [(label, re.compile(pattern)) for label, pattern in COUNTER_FUNCTIONS]
COUNTER_SUBUNITS = {
    "counters: link statistics, receive": "link statistics", "counters: link statistics, transmit": "link statistics",
    "counters: counter_ram, egress": "counter_ram", "counters: counter_ram, per SID": "counter_ram",
    "counters: counter_delay": "counter_delay",
}
CELL_SUFFIX = re.compile(r"_(?:LUT4|TRELLIS_FF|CCU2C|TRELLIS_DPR16X4|PFUMX|L6MUX21|DP16KD)(?:_|\$|$)|\$")


GENERATE_PREFIX = re.compile(r"(?:g_\w+\[\d+\]\.)+")
ASSIGNED = re.compile(r"\s*(?:wire\s*(?:\[[^\]]*\])?\s*)?(\w+)\s*(?:\[[^\]]*\]\s*)*<?=[^=]")
SOURCE_LINES = {}


def source_signal(account, name):
    # a carry cell's src names the adder's line, and the signal assigned there
    # names its function better than the neighbour that yosys named the cell after
    source = account.cells[name].get("attributes", {}).get("src", "")
    match = re.match(r"(rtl/regs/counters\.v):(\d+)\.", source)
    if not match:
        return None
    path = Path(__file__).resolve().parent.parent / match[1]
    if path not in SOURCE_LINES:
        try:
            SOURCE_LINES[path] = path.read_text().splitlines()
        except OSError as error:
            raise AccountError(f"cannot read {path} for the src of {name!r}: {error}")
    line = int(match[2])
    if line > len(SOURCE_LINES[path]):
        raise AccountError(f"src of {name!r} is past the end of {path}")
    assigned = ASSIGNED.match(SOURCE_LINES[path][line - 1])
    if not assigned:
        return None
    # a signal of a generate block is known by its scope, which the line does not give
    if any(pattern.match(assigned[1]) for _, pattern in COUNTER_FUNCTIONS):
        return assigned[1]
    prefix = GENERATE_PREFIX.match(name[len("u_counters."):])
    return (prefix[0] if prefix else "") + assigned[1]


def counter_function(account, name):
    row = account.unit[name]
    if row in COUNTER_SUBUNITS:
        return COUNTER_SUBUNITS[row], "instance"
    if name.startswith(FEED_PREFIX):
        name = account.feeds[comb_base(name)[0]][1] + "$CCU2_COMB0"
    for signal, method in ((source_signal(account, name), "src"),
                           (CELL_SUFFIX.split(name[len("u_counters."):])[0], "name")):
        if signal is None:
            continue
        for label, pattern in COUNTER_FUNCTIONS:
            if pattern.match(signal):
                return label, method
    return None, None


def print_functions(account):
    counts = defaultdict(Counter)
    methods = Counter()
    for name, row in account.unit.items():
        if not row.startswith("counters"):
            continue
        cell = account.cells[name]
        label, method = counter_function(account, name)
        label = label or "not attributed"
        methods[method] += 1
        if cell["type"] == "TRELLIS_FF":
            counts[label]["ff"] += 1
            continue
        kind = COMB_MODES[cell.get("parameters", {}).get("MODE")]
        if kind == "carry":
            kind = "feed" if name.startswith(FEED_PREFIX) else "ccu2c"
        counts[label][kind] += 1
    labels = [label for label, _ in COUNTER_FUNCTIONS] + ["link statistics", "counter_ram", "counter_delay"]
    labels.append("not attributed")
    print("\n| Counters function | Logic LUT4 | CCU2C cells | Feed cells | DPRAM and RAMW | TRELLIS_COMB | FF |")
    print("|---|---|---|---|---|---|---|")
    total = Counter()
    for label in labels:
        row = counts[label]
        comb = row["logic"] + row["ccu2c"] + row["feed"] + row["dpram"] + row["ramw"]
        values = [row["logic"], row["ccu2c"], row["feed"], row["dpram"] + row["ramw"], comb, row["ff"]]
        print(f"| {label} | " + " | ".join(str(value) for value in values) + " |")
        for key, value in zip(["logic", "ccu2c", "feed", "ram", "comb", "ff"], values):
            total[key] += value
    print("| total | " + " | ".join(str(total[key]) for key in ["logic", "ccu2c", "feed", "ram", "comb", "ff"])
          + " |")
    print(f"\nCells placed by instance {methods['instance']}, by the src line {methods['src']}, "
          f"by the cell name {methods['name']}, not attributed {methods[None]}.")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="packed or routed nextpnr-ecp5 JSON")
    parser.add_argument("log", help="nextpnr log with the device utilisation")
    parser.add_argument("--counters", action="store_true", help="break the counters down by function")
    args = parser.parse_args()
    try:
        expected = utilisation(args.log)
        account = Account(load(args.netlist))
        for row in REQUIRED:
            if account.total(row) == 0 and account.ff[row] == 0:
                raise AccountError(f"no cells for {row}, its module is missing")
        print_units(account, expected)
        print_chains(account)
        if args.counters:
            print_functions(account)
    except AccountError as error:
        print(f"cell_account: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
