import os

from .counters import Counters
from .egress import EgressConfig, egress, zero_stamp
from .ingress import chip_expected, ingress
from .table import SLOT_BASE, SidTable, TableImage

CTRL = 0x000010
NODE_ID = 0x000014
TLV_CFG = 0x000018
ECC_INJECT = 0x000038
TIME_CTRL = 0x000100
TIME_LOAD_SEC_H = 0x000108
TIME_LOAD_SEC_L = 0x00010C
TIME_LOAD_NS = 0x000110


def byte_line(data):
    return " ".join("%02x" % b for b in data)


class Case:
    def __init__(self, name, seconds=0x65A0B1C2, nanoseconds=250000000, node_id=0x0A01,
                 tlv_type=0xFC, domain=0x0001, egress_mask=0x3F, ingress_stamps=True, base_gap=12):
        self.name = name
        self.seconds = seconds
        self.nanoseconds = nanoseconds
        self.node_id = node_id
        self.tlv_type = tlv_type
        self.domain = domain
        self.egress_mask = egress_mask
        self.ingress_stamps = ingress_stamps
        self.base_gap = base_gap
        self.table = SidTable()
        self.image = TableImage()
        self.table_writes = []
        self.in_chip = [[] for _ in range(6)]
        self.in_phy = [[] for _ in range(6)]
        self.out_phy = [[] for _ in range(6)]
        self.out_chip = [[] for _ in range(6)]
        self.last_growth = [0] * 6
        self.counters = Counters()
        self.results = []
        self.post = []

    def load(self, profiles, double_error=(), single_error=()):
        # profiles maps sid to profile word; the listed sids get an injected ecc error
        writes = self.table.load(list(profiles), profiles)
        marks = {}
        for sid in double_error:
            marks[SLOT_BASE + 4 * self.table.slot_of[bytes(sid)]] = 2
        for sid in single_error:
            marks[SLOT_BASE + 4 * self.table.slot_of[bytes(sid)]] = 1
        for address, data in writes:
            if address in marks:
                self.table_writes.append((ECC_INJECT, marks[address]))
            self.table_writes.append((address, data))
        self.image.apply(self.table_writes)

    def entry(self, sid):
        return self.table.entry_of[bytes(sid)]

    def config(self, port):
        return EgressConfig(port=port, enabled=bool(self.egress_mask >> port & 1),
                            node_id=self.node_id, tlv_type=self.tlv_type, domain=self.domain)

    def chip(self, port, wire, rx_error=-1, gap=None):
        wire = bytes(wire)
        if gap is None:
            gap = self.base_gap + self.last_growth[port]
        self.in_chip[port].append((gap, wire, rx_error))
        result = egress(wire, rx_error, self.config(port), self.image.lookup)
        self.last_growth[port] = result.growth
        if result.forwarded:
            self.out_phy[port].append(result)
        self.counters.egress(port, wire, rx_error, result, self.table.entry_of)
        self.results.append((port, result))
        return result

    def phy(self, port, wire, rx_error=-1, gap=None):
        wire = bytes(wire)
        if gap is None:
            gap = self.base_gap
        self.in_phy[port].append((gap, wire, rx_error))
        result = ingress(wire, rx_error, self.ingress_stamps)
        if result.forwarded:
            self.out_chip[port].append(result)
        self.counters.ingress(port, wire, rx_error, result)
        return result

    def regs_pre(self):
        ctrl = (self.egress_mask & 0x3F) | (0x100 if self.ingress_stamps else 0)
        lines = [(1, 0x000000, 0x4F494F41), (0, CTRL, ctrl), (0, NODE_ID, self.node_id),
                 (0, TLV_CFG, self.domain << 16 | self.tlv_type)]
        lines += [(0, address, data) for address, data in self.table_writes]
        lines += [(0, TIME_LOAD_SEC_H, self.seconds >> 32 & 0xFFFF),
                  (0, TIME_LOAD_SEC_L, self.seconds & 0xFFFFFFFF),
                  (0, TIME_LOAD_NS, self.nanoseconds), (0, TIME_CTRL, 1)]
        return lines

    def regs_post(self):
        reads = self.counters.reads() + self.post
        return [(1, address, value) for address, value in reads]

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)

        def save(name, lines):
            with open(os.path.join(folder, name), "w") as handle:
                handle.write("".join(line + "\n" for line in lines))

        save("regs_pre.txt", ["%d %06x %08x" % line for line in self.regs_pre()])
        save("regs_post.txt", ["%d %06x %08x" % line for line in self.regs_post()])
        save("time.txt", ["%x %d" % (self.seconds, self.nanoseconds)])
        for port in range(6):
            lines = []
            for gap, wire, rx_error in self.in_chip[port]:
                lines += ["%d %d %d" % (gap, len(wire), rx_error), byte_line(wire)]
            save("in_chip%d.txt" % port, lines)
            lines = []
            for gap, wire, rx_error in self.in_phy[port]:
                lines += ["%d %d %d" % (gap, len(wire), rx_error), byte_line(wire)]
            save("in_phy%d.txt" % port, lines)
            lines = []
            for result in self.out_phy[port]:
                frame = zero_stamp(result.frame, result.stamp_offset)
                lines += ["%d %d %d %d" % (len(frame), result.stamp_offset, result.fcs_mode,
                                           result.outcome), byte_line(frame)]
            save("out_phy%d.txt" % port, lines)
            lines = []
            for result in self.out_chip[port]:
                data = chip_expected(result)
                lines += ["%d %d" % (len(data), 1 if result.time_valid else 0), byte_line(data)]
            save("out_chip%d.txt" % port, lines)
