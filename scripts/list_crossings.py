#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

# Synchronizer naming in the RTL. A first stage is named *_meta, *_sync1,
# *_sync_1 or bit 0 of a *_sync shift register. A reset synchronizer is any
# stage of a *_sync, *_hold or *_seen register taking the reset on its
# asynchronous pin.
FIRST_STAGE = re.compile(r"(_meta|_sync1|_sync_1)(\[\d+\])?$|_sync\[0\]$")
RESET_STAGE = re.compile(r"(_sync|_hold|_seen)(\d)?(\[\d+\])?$")
POINTER_STAGE = re.compile(r"gray_meta(\[\d+\])?$")
SECOND_STAGE = re.compile(r"(_sync2|_sync_2|_sync\[1\])(\[\d+\])?$")

# Crossings that no structure in the netlist shows to be safe, by source clock,
# target clock and target edge. Each is held by the protocol for a bound given in
# the clock and reset plan.
PROTOCOL_HELD = [
    ("clk_proc", "spi_sck", "falling",
     "read word fetched 8.5 spi_sck periods before it is shifted out"),
]

# The frame number of each PHY link's receive MAC, Gray code and its lowest binary bit,
# into the first rising and falling flops of that port's arrival front. The arrival
# stamp does not compensate these routes, so they take a bound of their own.
FRAME_PORTS = 6
FRAME_BITS = 12
FRAME_SOURCE = re.compile(r"g_rx\[(\d+)\]\.u_port\.mac\.(frame_gray\[(\d+)\]|frame_bin\[0\])$")
FRAME_TARGET = re.compile(r"u_time\.u_arrival\.g_port\[(\d+)\]\.u_front\."
                          r"(frame_sync_1\[(\d+)\]|frame_fall_sync_1)$")

# ports that belong to a clock rather than being asynchronous
PORT_CLOCKS = {"spi_mosi": "spi_sck", "spi_cs_n": "spi_sck"}

# cell type -> clock pin -> (prefixes of input pins, prefixes of output pins)
SEQUENTIAL = {
    "TRELLIS_FF": {"CLK": (("DI", "M", "CE", "LSR"), ("Q",))},
    "DP16KD": {
        "CLKA": (("ADA", "DIA", "CEA", "OCEA", "WEA", "CSA", "RSTA"), ("DOA",)),
        "CLKB": (("ADB", "DIB", "CEB", "OCEB", "WEB", "CSB", "RSTB"), ("DOB",)),
    },
    "PDPW16KD": {
        "CLKW": (("ADW", "DI", "BE", "CEW", "CSW"), ()),
        "CLKR": (("ADR", "CER", "OCER", "CSR", "RST"), ("DO",)),
    },
    "TRELLIS_DPR16X4": {"WCK": (("DI", "WAD", "WRE"), ())},
    "IDDRX1F": {"SCLK": (("D", "RST"), ("Q0", "Q1"))},
    "ODDRX1F": {"SCLK": (("D0", "D1", "RST"), ("Q",))},
    "IOLOGIC": {"CLK": (("DI", "TXDATA", "LSR", "CE"), ("RXDATA", "IOLDO"))},
    "SIOLOGIC": {"CLK": (("DI", "TXDATA", "LSR", "CE"), ("RXDATA", "IOLDO"))},
}

# pins of a packed I/O cell that pass the pad through its delay line
IO_DELAY_PATHS = {"INDD": "PADDI"}

# cells whose outputs a clock passes through unchanged
CLOCK_BUFFERS = {"DCCA": "CLKI", "DCSC": "CLK0", "TRELLIS_IO": "B", "$_TBUF_": "A"}
CLOCK_SOURCES = {"EHXPLLL": ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")}
MEMORY_TYPES = {"DP16KD", "PDPW16KD"}
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "$_TBUF_", "DELAYF", "DELAYG",
                 "TRELLIS_COMB", "TRELLIS_RAMW", "$scopeinfo", "GSR", "SGSR", "$comb_mult"}

# names that yosys makes up from the cells around a net
MADE_UP = re.compile(r"_(LUT4|TRELLIS_[A-Z0-9]+|CCU2C|PFUMX|L6MUX21|DP16KD|DELAYF|IDDRX1F)_")
IO_REGISTERS = {"IDDRX1F", "ODDRX1F", "IOLOGIC", "SIOLOGIC"}


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, design, top=None):
        modules = design.get("modules")
        if not modules:
            raise NetlistError("no modules in the netlist")
        if top is None:
            tops = [name for name, module in modules.items()
                    if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
            if len(tops) != 1:
                raise NetlistError("cannot tell the top module, give --top")
            top = tops[0]
        if top not in modules:
            raise NetlistError("top module %s not in the netlist" % top)
        module = modules[top]
        self.cells = module.get("cells", {})
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in SEQUENTIAL or kind in COMBINATIONAL or kind in CLOCK_BUFFERS or \
                    kind in CLOCK_SOURCES:
                continue
            if kind == "MULT18X18D" and all(
                    value == "NONE" for key, value in cell.get("parameters", {}).items()
                    if key.startswith("REG_") and key.endswith("_CLK")):
                cell["type"] = "$comb_mult"
                continue
            if kind in modules and modules[kind].get("cells"):
                raise NetlistError("cell %s is an instance of %s, flatten the netlist first"
                                   % (name, kind))
            if kind in modules:
                raise NetlistError("cell %s is the black box %s, the netlist is incomplete"
                                   % (name, kind))
            raise NetlistError("cell %s has the unknown type %s" % (name, kind))

        # bit names, the best one and all of them
        self.bit_name = {}
        self.bit_labels = collections.defaultdict(list)
        ranked = {}
        for name, net in module.get("netnames", {}).items():
            width = len(net["bits"])
            offset = net.get("offset", 0)
            hidden = net.get("hide_name", 0) or name.startswith("$")
            made_up = "hdlname" not in net.get("attributes", {}) and bool(MADE_UP.search(name))
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                label = name if width == 1 else "%s[%d]" % (name, index + offset)
                self.bit_labels[bit].append(label)
                rank = (hidden, made_up, label.count("$"), len(label))
                if bit not in ranked or rank < ranked[bit]:
                    ranked[bit] = rank
                    self.bit_name[bit] = label

        # drivers and sinks
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.port_bits = {}
        for name, port in module.get("ports", {}).items():
            width = len(port["bits"])
            for index, bit in enumerate(port["bits"]):
                label = name if width == 1 else "%s[%d]" % (name, index + port.get("offset", 0))
                if isinstance(bit, str):
                    continue
                self.port_bits[bit] = label
                if port["direction"] in ("input", "inout"):
                    self.driver[bit] = ("$port", label)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell.get("connections", {}).items():
                direction = directions.get(pin)
                if direction is None:
                    raise NetlistError("cell %s pin %s has no direction" % (name, pin))
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    pin_bit = pin if len(bits) == 1 else "%s[%d]" % (pin, index)
                    if direction == "output":
                        self.driver[bit] = (name, pin_bit)
                    else:
                        self.sinks[bit].append((name, pin_bit))

        self.register_names = {}
        self.register_labels = {}

    def take_names(self, other):
        """name every flip-flop as the same cell is named in the synthesized netlist"""
        for cell_name in self.cells:
            cell = other.cells.get(cell_name)
            if cell is not None and cell["type"] == "TRELLIS_FF":
                self.register_names[cell_name] = register_name(other, cell_name, "TRELLIS_FF")
                self.register_labels[cell_name] = other.labels(cell_name)

    def labels(self, cell_name):
        """every name of a flip-flop's output"""
        if cell_name in self.register_labels:
            return self.register_labels[cell_name]
        bits = self.cells[cell_name]["connections"].get("Q", [])
        if not bits or isinstance(bits[0], str):
            return []
        return self.bit_labels.get(bits[0], [])

    def name(self, bit):
        source = self.driver.get(bit)
        if source is not None and source[0] in self.register_names and source[1] == "Q":
            return self.register_names[source[0]]
        return self.bit_name.get(bit, "net %s" % bit)

    def pin_bits(self, cell_name, pin):
        cell = self.cells[cell_name]
        match = re.fullmatch(r"(.*)\[(\d+)\]", pin)
        if match and match.group(1) in cell["connections"]:
            return [cell["connections"][match.group(1)][int(match.group(2))]]
        return cell["connections"].get(pin, [])


def clock_pin_of(cell_type, pin, cell=None):
    """clock pin that times pin of a sequential cell, None for a pin it does not time"""
    if cell_type == "DP16KD" and cell is not None and wide_memory(cell):
        # 36-bit mode writes DIA and DIB on port A and reads DOA and DOB on port B
        if pin.startswith("DI"):
            return "CLKA"
        if pin.startswith("DO"):
            return "CLKB"
    for clock, (inputs, outputs) in SEQUENTIAL.get(cell_type, {}).items():
        base = pin.split("[")[0]
        if any(base.startswith(prefix) for prefix in inputs + outputs):
            # DI of PDPW16KD also matches DIA of DP16KD, but the types differ
            return clock
    return None


def parameter_value(value):
    text = str(value).strip()
    if len(text) >= 8 and set(text) <= {"0", "1"}:
        return int(text, 2)
    return int(text)


def wide_memory(cell):
    parameters = cell.get("parameters", {})
    return any(parameter_value(parameters.get(key, "0")) == 36
               for key in ("DATA_WIDTH_A", "DATA_WIDTH_B"))


class Analysis:
    def __init__(self, netlist):
        self.net = netlist
        self.domain_memo = {}
        self.cone_memo = {}

    # clock domains
    def clock_domain(self, bit, depth=0):
        if isinstance(bit, str):
            return None
        if bit in self.domain_memo:
            return self.domain_memo[bit]
        if depth > 50:
            raise NetlistError("clock path of %s too deep" % self.net.name(bit))
        source = self.net.driver.get(bit)
        result = None
        if source is None:
            result = None
        elif source[0] == "$port":
            result = source[1]
        else:
            cell = self.net.cells[source[0]]
            kind = cell["type"]
            if kind in CLOCK_BUFFERS:
                through = self.net.pin_bits(source[0], CLOCK_BUFFERS[kind])
                if through and not isinstance(through[0], str):
                    result = self.clock_domain(through[0], depth + 1)
                else:
                    result = self.net.name(bit)
            elif kind in CLOCK_SOURCES or kind in SEQUENTIAL:
                result = self.net.name(bit)
            elif kind in ("LUT4", "TRELLIS_COMB"):
                inputs = [b for pin, bits in cell["connections"].items()
                          if cell["port_directions"][pin] == "input"
                          for b in bits if not isinstance(b, str)]
                if len(set(inputs)) == 1:
                    result = self.clock_domain(inputs[0], depth + 1)
                else:
                    result = "derived " + self.net.name(bit)
            else:
                result = self.net.name(bit)
        self.domain_memo[bit] = result
        return result

    def cell_domain(self, cell_name, clock_pin):
        bits = self.net.pin_bits(cell_name, clock_pin)
        if not bits:
            return None
        return self.clock_domain(bits[0])

    # startpoints of a bit, through combinational cells
    def startpoints(self, root):
        if root in self.cone_memo:
            return self.cone_memo[root]
        stack = [(root, False)]
        on_stack = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in self.cone_memo:
                continue
            source = self.net.driver.get(bit)
            inputs = self.through_inputs(source)
            if not expanded:
                if inputs is None:
                    self.cone_memo[bit] = self.own_start(bit, source)
                    continue
                on_stack.add(bit)
                stack.append((bit, True))
                for pin_bit in inputs:
                    if pin_bit not in self.cone_memo and pin_bit not in on_stack:
                        stack.append((pin_bit, False))
            else:
                on_stack.discard(bit)
                found = set(self.own_start(bit, source))
                for pin_bit in inputs:
                    found |= self.cone_memo.get(pin_bit, frozenset())
                self.cone_memo[bit] = frozenset(found)
        return self.cone_memo[root]

    def through_inputs(self, source):
        """input bits of a combinational driver, None for a startpoint"""
        if source is None or source[0] == "$port":
            return None
        cell = self.net.cells[source[0]]
        kind = cell["type"]
        if kind in CLOCK_SOURCES:
            return None
        if kind in IO_REGISTERS and source[1] in IO_DELAY_PATHS:
            return [bit for bit in cell["connections"].get(IO_DELAY_PATHS[source[1]], [])
                    if not isinstance(bit, str)]
        if kind in SEQUENTIAL and kind != "TRELLIS_DPR16X4":
            return None
        if kind == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == "DPRAM":
            kind = "TRELLIS_DPR16X4"
        bits = []
        for pin, pin_bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                continue
            if kind == "TRELLIS_DPR16X4" and not pin.startswith(("RAD", "A", "B", "C", "D")):
                continue
            if kind == "TRELLIS_DPR16X4" and pin.startswith("DI"):
                continue
            bits += [bit for bit in pin_bits if not isinstance(bit, str)]
        return bits

    def own_start(self, bit, source):
        """the bit itself as a startpoint, with its domain"""
        if source is None:
            return frozenset()
        if source[0] == "$port":
            port = source[1]
            domain = PORT_CLOCKS.get(port.split("[")[0], "pin " + port)
            return frozenset([(bit, domain, "port")])
        cell = self.net.cells[source[0]]
        kind = cell["type"]
        if kind == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == "DPRAM":
            return frozenset([(bit, self.cell_domain(source[0], "WCK"), "lutram")])
        if kind == "TRELLIS_DPR16X4":
            return frozenset([(bit, self.cell_domain(source[0], "WCK"), "lutram")])
        if kind in CLOCK_SOURCES:
            if source[1] in CLOCK_SOURCES[kind]:
                return frozenset()
            return frozenset([(bit, "pin " + self.net.name(bit), "port")])
        clock = clock_pin_of(kind, source[1], cell)
        if clock is None:
            return frozenset()
        return frozenset([(bit, self.cell_domain(source[0], clock), kind)])


def endpoint_pins(netlist):
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == "DPRAM":
            kind = "TRELLIS_DPR16X4"
        if kind not in SEQUENTIAL:
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] != "input":
                continue
            clock = clock_pin_of(kind, pin, cell)
            if clock is None or pin == clock:
                continue
            for bit in bits:
                if not isinstance(bit, str):
                    yield name, kind, pin, clock, bit


def is_async_reset(cell, pin):
    return cell["type"] == "TRELLIS_FF" and pin == "LSR" and \
        cell.get("parameters", {}).get("SRMODE", "LSR_OVER_CE") == "ASYNC"


def register_name(netlist, cell_name, kind):
    if netlist.register_names and cell_name in netlist.register_names:
        return netlist.register_names[cell_name]
    cell = netlist.cells[cell_name]
    if kind == "TRELLIS_FF":
        bits = cell["connections"].get("Q", [])
        if bits and not isinstance(bits[0], str):
            return netlist.name(bits[0])
    return cell_name


class Crossing:
    def __init__(self, kind, source_domain, target_domain, source, target, status, note):
        self.kind = kind
        self.source_domain = source_domain
        self.target_domain = target_domain
        self.source = source
        self.target = target
        self.status = status
        self.note = note
        self.delay = None
        self.start_bit = None
        self.target_cell = None


def find_crossings(netlist):
    analysis = Analysis(netlist)
    crossings = []
    ff_of_q = {}
    for name, cell in netlist.cells.items():
        if cell["type"] == "TRELLIS_FF":
            for bit in cell["connections"].get("Q", []):
                ff_of_q[bit] = name

    def direct_flop(bit):
        """the flip-flop that drives bit with no logic between, or None"""
        return ff_of_q.get(bit)

    def data_bit(cell):
        for pin in ("DI", "M"):
            for bit in cell["connections"].get(pin, []):
                if not isinstance(bit, str):
                    return bit
        return None

    def past_buffers(bit):
        """the bit an input buffer passes on, for a pin that reaches a flop through its pad"""
        driver = netlist.driver.get(bit)
        while driver is not None and driver[0] != "$port" and \
                netlist.cells[driver[0]]["type"] == "TRELLIS_IO":
            pad = netlist.cells[driver[0]]["connections"].get("B", [])
            if not pad or isinstance(pad[0], str):
                break
            bit = pad[0]
            driver = netlist.driver.get(bit)
        return bit

    def enabled(cell):
        bits = cell["connections"].get("CE", [])
        return not bits or all(isinstance(bit, str) for bit in bits)

    def shape_of_first_stage(cell_name, domain):
        """takes another clock's flop or a pin straight in and feeds only flops of its own clock"""
        cell = netlist.cells[cell_name]
        data = data_bit(cell)
        if data is None or not enabled(cell):
            return False
        source = netlist.driver.get(data)
        if source is None:
            return False
        if source[0] != "$port" and direct_flop(data) is None:
            return False
        sinks = netlist.sinks.get(cell["connections"]["Q"][0], [])
        if not sinks:
            return False
        for sink_cell, sink_pin in sinks:
            other = netlist.cells[sink_cell]
            if other["type"] != "TRELLIS_FF" or sink_pin not in ("DI", "M") or \
                    analysis.cell_domain(sink_cell, "CLK") != domain:
                return False
        return True

    def first_stage(cell_name, domain):
        """'name' or 'structure' when the flop is a synchronizer's first stage, else None"""
        name = register_name(netlist, cell_name, "TRELLIS_FF")
        if FIRST_STAGE.search(name):
            return "name"
        if MADE_UP.search(name) and shape_of_first_stage(cell_name, domain):
            return "structure"
        return None

    second_stage_bits = set()
    for bit, name in ff_of_q.items():
        label = netlist.name(bit)
        if SECOND_STAGE.search(label):
            second_stage_bits.add(bit)
            continue
        cell = netlist.cells[name]
        feeder = direct_flop(data_bit(cell)) if data_bit(cell) is not None else None
        if feeder is not None and MADE_UP.search(label):
            domain = analysis.cell_domain(name, "CLK")
            feeder_data = data_bit(netlist.cells[feeder])
            crosses = feeder_data is not None and any(
                other != domain for _, other, _ in analysis.startpoints(feeder_data))
            if crosses and first_stage(feeder, domain):
                second_stage_bits.add(bit)

    def qualified(cell_name, domain, late=True):
        """a capture whose enable comes from a synchronizer of its own domain, or
        from one register of its own domain that such an enable loads"""
        cell = netlist.cells[cell_name]
        for pin in ("CE", "DI", "M"):
            for bit in cell["connections"].get(pin, []):
                if isinstance(bit, str):
                    continue
                for start_bit, start_domain, _ in analysis.startpoints(bit):
                    if start_domain != domain:
                        continue
                    if start_bit in second_stage_bits:
                        return netlist.name(start_bit)
                    source = ff_of_q.get(start_bit)
                    if late and source is not None and source != cell_name:
                        enable = qualified(source, domain, late=False)
                        if enable:
                            return "%s, a cycle late through %s" % (enable, netlist.name(start_bit))
        return None

    def follows_reset(cell_name):
        """D is a flop of the same domain, reset by the same net to the same value"""
        cell = netlist.cells[cell_name]
        source = ff_of_q.get(data_bit(cell))
        if source is None:
            return None
        other = netlist.cells[source]
        same = other["connections"].get("LSR") == cell["connections"].get("LSR") and \
            other["connections"].get("CLK") == cell["connections"].get("CLK")
        if same and is_async_reset(other, "LSR") and \
                other["parameters"].get("REGSET") == cell["parameters"].get("REGSET"):
            return netlist.name(data_bit(cell))
        return None

    def classify(cell_name, kind, target, target_domain, source_domain, start_bit, reset):
        cell = netlist.cells[cell_name]
        if reset:
            if RESET_STAGE.search(target):
                return "reset", "ok", "reset synchronizer"
            follower = follows_reset(cell_name)
            if follower:
                return "reset", "ok", "reset release follows %s" % follower
            return "reset", "UNSYNCHRONIZED", "asynchronous reset of a plain flop"
        if kind in IO_REGISTERS:
            return "io", "ok", "I/O register, interface budget"
        how = first_stage(cell_name, target_domain) if kind == "TRELLIS_FF" else None
        if how and past_buffers(data_bit(cell)) != start_bit:
            return "data", "UNSYNCHRONIZED", "logic ahead of the first stage"
        if how:
            note = "Gray pointer" if POINTER_STAGE.search(target) else "synchronizer"
            return "data", "ok", note + (", by structure" if how == "structure" else "")
        edge = "falling" if cell.get("parameters", {}).get("CLKMUX") == "INV" else "rising"
        for held_source, held_target, held_edge, reason in PROTOCOL_HELD:
            if (held_source, held_target, held_edge) == (source_domain, target_domain, edge):
                return "data", "waived", reason
        enable = qualified(cell_name, target_domain) if kind == "TRELLIS_FF" else None
        if enable:
            return "data", "ok", "held data, taken on %s" % enable
        return "data", "UNSYNCHRONIZED", "not a synchronizer stage"

    seen = set()
    for cell_name, kind, pin, clock, bit in endpoint_pins(netlist):
        target_domain = analysis.cell_domain(cell_name, clock)
        if target_domain is None:
            continue
        cell = netlist.cells[cell_name]
        reset = is_async_reset(cell, pin)
        target = register_name(netlist, cell_name, kind)
        for start_bit, source_domain, _ in analysis.startpoints(bit):
            if source_domain is None or source_domain == target_domain:
                continue
            source = netlist.name(start_bit)
            if (source, target, reset) in seen:
                continue
            seen.add((source, target, reset))
            kind_of_row, status, note = classify(cell_name, kind, target, target_domain,
                                                 source_domain, start_bit, reset)
            row = Crossing(kind_of_row, source_domain, target_domain, source, target,
                           status, note)
            row.start_bit = start_bit
            row.target_cell = cell_name
            crossings.append(row)

    # dual-clock memories
    scopes = set()
    for bit in ff_of_q:
        label = netlist.name(bit)
        if POINTER_STAGE.search(label):
            scopes.add(label.rsplit(".", 1)[0] if "." in label else "")
    for cell_name, cell in netlist.cells.items():
        if cell["type"] not in MEMORY_TYPES:
            continue
        clocks = {pin: analysis.cell_domain(cell_name, pin)
                  for pin in SEQUENTIAL[cell["type"]]}
        domains = sorted(set(d for d in clocks.values() if d))
        if len(domains) < 2:
            continue
        parent = cell_name
        guarded = False
        while "." in parent:
            parent = parent.rsplit(".", 1)[0]
            if parent in scopes:
                guarded = True
                break
        write, read = write_read_domains(netlist, cell_name, clocks)
        crossings.append(Crossing(
            "memory", write, read, cell_name, cell_name,
            "ok" if guarded else "UNSYNCHRONIZED",
            "dual-clock RAM, Gray pointers in %s" % parent if guarded
            else "dual-clock RAM with no pointer synchronizer"))
    return crossings


def write_read_domains(netlist, cell_name, clocks):
    cell = netlist.cells[cell_name]
    if cell["type"] == "PDPW16KD" or wide_memory(cell):
        return clocks.get("CLKW", clocks.get("CLKA")), clocks.get("CLKR", clocks.get("CLKB"))
    writes = {pin[-1] for pin, bits in cell["connections"].items()
              if pin in ("WEA", "WEB") and bits and bits[0] != "0"}
    if writes == {"A"}:
        return clocks.get("CLKA"), clocks.get("CLKB")
    return clocks.get("CLKB"), clocks.get("CLKA")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def load_sdf(path, checks=None):
    """interconnect and cell delays in ns, the largest of the three corners, and into
    checks, when given, the setup and hold of every timing check by instance and pin"""
    wires = {}
    cells = {}
    instance = None
    pattern_wire = re.compile(r"\(INTERCONNECT (\S+) (\S+) \(([\d.:]+)\)")
    pattern_path = re.compile(r"\(IOPATH (\S+) (\S+) \(([\d.:]+)\)")
    pattern_instance = re.compile(r"\(INSTANCE ?([^)]*)\)")
    pattern_check = re.compile(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) "
                               r"\(([-\d.:]+)\) \(([-\d.:]+)\)\)")
    scale = None
    with open(path) as handle:
        for line in handle:
            if scale is None and "TIMESCALE" in line:
                unit = re.search(r"TIMESCALE\s+(\d+)\s*(ps|ns)", line)
                if not unit:
                    raise NetlistError("%s: unparsed TIMESCALE" % path)
                scale = int(unit.group(1)) * (0.001 if unit.group(2) == "ps" else 1.0)
                continue
            match = pattern_instance.search(line)
            if match:
                instance = unescape(match.group(1).strip())
                continue
            match = pattern_wire.search(line)
            if match:
                source = unescape(match.group(1)).rsplit("/", 1)
                sink = unescape(match.group(2)).rsplit("/", 1)
                value = max(float(v) for v in match.group(3).split(":"))
                wires[(source[0], source[1], sink[0], sink[1])] = value
                continue
            match = pattern_path.search(line)
            if match:
                value = max(float(v) for v in match.group(3).split(":"))
                cells[(instance, match.group(1), match.group(2))] = value
                continue
            if checks is not None and "SETUPHOLD" in line:
                match = pattern_check.search(line)
                if not match:
                    raise NetlistError("%s: unparsed timing check: %s" % (path, line.strip()))
                setup = max(float(v) for v in match.group(4).split(":"))
                hold = max(float(v) for v in match.group(5).split(":"))
                key = (instance, match.group(1))
                edge, clock, old_setup, old_hold = checks.get(key, (match.group(2), match.group(3),
                                                                    setup, hold))
                checks[key] = (edge, clock, max(setup, old_setup), max(hold, old_hold))
    if scale is None or not wires:
        raise NetlistError("%s has no TIMESCALE or no INTERCONNECT delays" % path)
    wires = {key: value * scale for key, value in wires.items()}
    cells = {key: value * scale for key, value in cells.items()}
    if checks is not None:
        for key, (edge, clock, setup, hold) in checks.items():
            checks[key] = (edge, clock, setup * scale, hold * scale)
    return wires, cells


def path_delay(netlist, delays, crossing):
    """worst delay from the source clock edge to the target pin, cells and routing"""
    if crossing.kind == "memory" or crossing.start_bit is None:
        return None
    wires, cells = delays
    driver = netlist.driver.get(crossing.start_bit)
    if driver is None or driver[0] == "$port":
        return None
    launch = cells.get((driver[0], "CLK", driver[1]), 0.0)
    best = None
    stack = [(crossing.start_bit, launch, 0)]
    while stack:
        bit, total, depth = stack.pop()
        if depth > 16:
            continue
        driver = netlist.driver.get(bit)
        if driver is None:
            continue
        for sink_cell, sink_pin in netlist.sinks.get(bit, []):
            wire = wires.get((driver[0], driver[1], sink_cell, sink_pin))
            if wire is None:
                continue
            if sink_cell == crossing.target_cell:
                if best is None or total + wire > best:
                    best = total + wire
                continue
            cell = netlist.cells[sink_cell]
            if cell["type"] in SEQUENTIAL:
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
    return best


def frame_key(netlist, cell_name, pattern):
    """(port, bit) of a frame number register by any of its names, bit -1 for the
    lowest binary bit and its falling-edge flop"""
    if cell_name is None or cell_name not in netlist.cells or \
            netlist.cells[cell_name]["type"] != "TRELLIS_FF":
        return None
    for label in netlist.labels(cell_name):
        match = pattern.search(label)
        if match:
            return int(match.group(1)), int(match.group(3)) if match.group(3) else -1
    return None


def bound_frame_routes(netlist, crossings, bound):
    """mark the frame number routes over the bound, list the missing ones, and
    return the routes found with the failures"""
    expected = {(port, bit) for port in range(FRAME_PORTS) for bit in range(-1, FRAME_BITS)}
    targets = {}
    for cell_name in netlist.cells:
        key = frame_key(netlist, cell_name, FRAME_TARGET)
        if key is not None:
            targets[key] = cell_name
    routes = {}
    failures = []
    for crossing in crossings:
        key = frame_key(netlist, crossing.target_cell, FRAME_TARGET)
        if key is None:
            continue
        driver = netlist.driver.get(crossing.start_bit)
        source = frame_key(netlist, driver[0] if driver else None, FRAME_SOURCE)
        if source != key:
            failures.append("frame number target %s takes %s, not its own frame number"
                            % (crossing.target, crossing.source))
            continue
        routes[key] = crossing
        crossing.note += ", frame number route"
        if crossing.delay is None:
            failures.append("frame number route %s to %s has no routed delay"
                            % (crossing.source, crossing.target))
        elif crossing.delay > bound:
            crossing.status = "OVER BOUND"
            crossing.note = "frame number route above %.2f ns" % bound
    for port, bit in sorted(expected):
        what = "frame_fall_sync_1" if bit < 0 else "frame_sync_1[%d]" % bit
        if (port, bit) not in targets:
            failures.append("no register named u_time.u_arrival.g_port[%d].u_front.%s"
                            % (port, what))
        elif (port, bit) not in routes:
            failures.append("no route from PHY link %d's frame number into %s" % (port, what))
    unexpected = sorted(set(targets) - expected)
    if unexpected:
        failures.append("frame number registers outside %d ports of %d bits: %s"
                        % (FRAME_PORTS, FRAME_BITS, unexpected))
    return routes, failures


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="List the clock-domain crossings of a yosys or nextpnr-ecp5 JSON netlist.")
    parser.add_argument("netlist", help="synthesized or routed JSON netlist, flattened")
    parser.add_argument("--sdf", help="SDF that nextpnr-ecp5 writes for the routed netlist")
    parser.add_argument("--names", help="synthesized netlist whose register names are used, "
                        "for a routed netlist in which nextpnr has renamed the nets")
    parser.add_argument("--bound", type=float, default=8.0,
                        help="largest routed delay of a data crossing in ns (default 8)")
    parser.add_argument("--frame-route-bound", type=float,
                        help="largest routed delay in ns of the frame number routes from "
                        "frame_gray and frame_bin[0] to frame_sync_1 and frame_fall_sync_1, "
                        "each of which must be found with a delay")
    parser.add_argument("--require-delays", action="store_true",
                        help="fail unless every data crossing from a flip-flop has a routed delay")
    parser.add_argument("--top")
    parser.add_argument("--all", action="store_true", help="list every bit, not one line a bus")
    args = parser.parse_args(argv)

    try:
        with open(args.netlist) as handle:
            netlist = Netlist(json.load(handle), args.top)
        if args.names:
            with open(args.names) as handle:
                netlist.take_names(Netlist(json.load(handle), args.top))
        crossings = find_crossings(netlist)
        delays = load_sdf(args.sdf) if args.sdf else None
    except (OSError, ValueError, KeyError, TypeError, NetlistError) as error:
        print("list_crossings: %s" % error)
        print("list_crossings: FAIL")
        return 2

    if delays is not None:
        for crossing in crossings:
            crossing.delay = path_delay(netlist, delays, crossing)
            if crossing.kind == "data" and crossing.status != "UNSYNCHRONIZED" and \
                    crossing.delay is not None and crossing.delay > args.bound:
                crossing.status = "OVER BOUND"
                crossing.note = "routed delay above %.2f ns" % args.bound

    frame_failures = []
    if args.frame_route_bound is not None:
        routes, frame_failures = bound_frame_routes(netlist, crossings, args.frame_route_bound)
        if delays is None:
            frame_failures.append("no routed delays for the frame number routes, give --sdf")

    rows = crossings if args.all else group_buses(crossings)
    print("%-7s %-14s %-14s %-8s %-62s %-62s %s" % (
        "kind", "from", "to", "delay", "source", "target", "status"))
    for row in rows:
        delay = "-" if row.delay is None else "%.2f" % row.delay
        print("%-7s %-14s %-14s %-8s %-62s %-62s %s, %s" % (
            row.kind, row.source_domain, row.target_domain, delay,
            row.source, row.target, row.status, row.note))

    if args.frame_route_bound is not None:
        for port in range(FRAME_PORTS):
            own = [route.delay for (link, _), route in routes.items()
                   if link == port and route.delay is not None]
            if own:
                print("list_crossings: frame number route of PHY link %d, worst %.2f ns"
                      % (port, max(own)))
        for failure in frame_failures:
            print("list_crossings: %s" % failure)

    counts = collections.Counter(c.status for c in crossings)
    over_bound = sum(1 for c in crossings if c.status == "OVER BOUND" and
                     not c.note.startswith("frame number route"))
    print("list_crossings: %d crossings, %d synchronized, %d waived, %d unsynchronized, "
          "%d over %.2f ns" % (len(crossings), counts["ok"], counts["waived"],
                               counts["UNSYNCHRONIZED"], over_bound, args.bound))
    untimed = 0
    if delays is None:
        print("list_crossings: no routed delays, give a routed netlist and its --sdf")
    else:
        timed = [c.delay for c in crossings if c.kind == "data" and c.delay is not None]
        untimed = sum(1 for c in crossings if c.kind == "data" and c.delay is None and
                      netlist.driver.get(c.start_bit, ("$port",))[0] != "$port")
        print("list_crossings: %d data crossings timed, worst %.2f ns, %d from a flip-flop "
              "without a delay" % (len(timed), max(timed) if timed else 0.0, untimed))
    if args.frame_route_bound is not None:
        timed = [route.delay for route in routes.values() if route.delay is not None]
        over = sum(1 for delay in timed if delay > args.frame_route_bound)
        print("list_crossings: %d of %d frame number routes timed, worst %s, %d over %.2f ns" % (
            len(timed), FRAME_PORTS * (FRAME_BITS + 1),
            "%.2f ns" % max(timed) if timed else "none", over, args.frame_route_bound))
    missing = args.require_delays and (delays is None or untimed)
    if counts["UNSYNCHRONIZED"] or counts["OVER BOUND"] or missing or frame_failures:
        print("list_crossings: FAIL")
        return 1
    print("list_crossings: PASS")
    return 0


def group_buses(crossings):
    """one row per bus, bit indexes folded to [*], worst delay kept"""
    groups = collections.OrderedDict()
    for crossing in crossings:
        key = (crossing.kind, crossing.source_domain, crossing.target_domain,
               re.sub(r"\[\d+\]", "[*]", crossing.source),
               re.sub(r"\[\d+\]", "[*]", crossing.target),
               crossing.status, re.sub(r"\[\d+\]", "[*]", crossing.note))
        groups.setdefault(key, []).append(crossing)
    rows = []
    for key, members in groups.items():
        first = members[0]
        if len(members) == 1:
            row = Crossing(first.kind, first.source_domain, first.target_domain,
                           first.source, first.target, first.status, first.note)
        else:
            row = Crossing(first.kind, first.source_domain, first.target_domain,
                           key[3], key[4], first.status, key[6])
        delays = [member.delay for member in members if member.delay is not None]
        row.delay = max(delays) if delays else None
        rows.append(row)
    return rows


if __name__ == "__main__":
    sys.exit(main())
