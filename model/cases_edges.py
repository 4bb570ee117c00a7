import os

from olinda.case import TIME_CTRL, TIME_LOAD_NS, TIME_LOAD_SEC_H, TIME_LOAD_SEC_L, Case
from olinda.counters import LINK_BASE, OUTCOME_BASE, STAMP_BASE
from olinda.egress import PROFILE_OFF
from olinda.frames import phy_wire
from olinda.table import profile_word

ID = 0x000000
IRQ_STATUS = 0x000020
RESET_CTRL = 0x000044
PORT_STATUS = 0x000040

# traffic and regs_mid.txt start 1 us after the 1pps edge, event times count from the edge
TRAFFIC_START_NS = 1000
BYTE_NS = 8
TAG_NS = 64
BILLION = 10 ** 9

# spi accesses at 25 mhz as the testbench makes them
SPI_WRITE_NS = 2680
SPI_READ_NS = 3000
SPI_WRITE_EFFECT_NS = 2560


def base():
    # the frame helpers live in the generator, which imports this module first
    import gen_cases
    return gen_cases


def link_bytes(frames):
    return sum(gap + len(wire) for gap, wire, _ in frames)


def gap_to(frames, least, start_ns):
    # idle bytes that start the next frame at start_ns, or least if that is later
    return max(least, (start_ns - TRAFFIC_START_NS) // BYTE_NS - link_bytes(frames))


class TimedCase(Case):
    def __init__(self, name, **options):
        super().__init__(name, **options)
        self.mid_lines = []
        self.mid_ns = TRAFFIC_START_NS
        self.overlap_phy = [dict() for _ in range(6)]
        self.overlap_chip = [dict() for _ in range(6)]
        self.link_ppm = {}

    def mid_write(self, address, data):
        effect = self.mid_ns + SPI_WRITE_EFFECT_NS
        self.mid_lines.append((0, address, data))
        self.mid_ns += SPI_WRITE_NS
        return effect

    def mid_read(self, address, data):
        self.mid_lines.append((1, address, data))
        self.mid_ns += SPI_READ_NS

    def mid_pad(self, until_ns):
        while self.mid_ns < until_ns:
            self.mid_read(ID, 0x4F494F41)

    def chip_at(self, port, wire, start_ns, **options):
        least = self.base_gap + self.last_growth[port]
        gap = gap_to(self.in_chip[port], least, start_ns)
        return self.chip(port, wire, gap=gap, **options)

    def phy_at(self, port, wire, start_ns):
        gap = gap_to(self.in_phy[port], self.base_gap, start_ns)
        return self.phy(port, wire, gap=gap)

    def write(self, root):
        super().write(root)
        folder = os.path.join(root, self.name)

        def save(name, lines):
            with open(os.path.join(folder, name), "w") as handle:
                handle.write("".join(line + "\n" for line in lines))

        if self.mid_lines:
            save("regs_mid.txt", ["%d %06x %08x" % line for line in self.mid_lines])
        if self.link_ppm:
            save("links.txt", ["%d %d" % item for item in sorted(self.link_ppm.items())])
        for port in range(6):
            for kind, overlap in (("phy", self.overlap_phy[port]), ("chip", self.overlap_chip[port])):
                if overlap:
                    save("overlap_%s%d.txt" % (kind, port),
                         ["%d %d %s" % (out, overlap[out][0], overlap[out][1])
                          for out in sorted(overlap)])


# time-of-day label window

# A round loads the time at one 1PPS edge and labels the edge 730 us (plus a phase)
# later, with the message sent between them. The load edges of later rounds keep the
# phase of the first one against the 8 ns counter clock.
LABEL_SPAN_NS = 730000
TOD_START_NS = 10000
NEXT_LOAD_NS = 20000
LABEL_SECONDS = 0x65A0B1C3

# no frame is at the pins from this long before a 1PPS event to its edge, so that every
# stamp is judged against the time line that held at its pin time
EDGE_QUIET_NS = 6000


class LabelCase(TimedCase):
    def __init__(self, name, rounds, **options):
        # rounds: (offset, phase), the time at the labelled edge less the label, in ns
        offset, phase = rounds[0]
        first = LABEL_SECONDS * BILLION + offset - LABEL_SPAN_NS - phase
        super().__init__(name, seconds=first // BILLION, nanoseconds=first % BILLION, **options)
        self.edges = []
        load_ns = 0
        for index, (offset, phase) in enumerate(rounds):
            label = LABEL_SECONDS + 2 * index
            label_ns = load_ns + LABEL_SPAN_NS + phase
            loaded = label * BILLION + offset - LABEL_SPAN_NS - phase
            if index:
                # load registers after the labelled edge before, so the label is not overruled
                self.mid_pad(self.edges[-1] + 2000)
                self.mid_write(TIME_LOAD_SEC_H, loaded // BILLION >> 32 & 0xFFFF)
                self.mid_write(TIME_LOAD_SEC_L, loaded // BILLION & 0xFFFFFFFF)
                self.mid_write(TIME_LOAD_NS, loaded % BILLION)
                effect = self.mid_write(TIME_CTRL, 0x9)
                if effect > load_ns - 1000:
                    raise ValueError("load written too late for its edge")
                self.event(load_ns, "pps", "%d" % loaded)
            self.event(load_ns + TOD_START_NS, "tod", "%x" % label)

            # the specification's rule: a time within 64 ns of the label is kept
            kept = -64 <= offset < 64
            self.event(label_ns, "pps", "%d" % (label * BILLION + (offset if kept else 0)))
            self.edges += [load_ns, label_ns]
            load_ns = (label_ns + NEXT_LOAD_NS + 199) // 200 * 200

    def regs_pre(self):
        lines = super().regs_pre()
        if lines[-1] != (0, TIME_CTRL, 1):
            raise ValueError("unexpected register sequence")
        # the time-of-day UART is enabled with the first load
        return lines[:-1] + [(0, TIME_CTRL, 0x9)]

    def traffic(self):
        g = base()
        times = []
        for load_ns, label_ns in zip(self.edges[0::2], self.edges[1::2]):
            times += [load_ns + 3000, load_ns + 300000, label_ns + 3000, label_ns + 8000]
        for index, start in enumerate(times):
            for edge in self.edges:
                if edge - EDGE_QUIET_NS < start + 4000 and start < edge:
                    raise ValueError("frame too close to a 1PPS edge")
            for port in (0, 1):
                frame = g.srv6(g.HIT[(index + port) % 4], 1 + port, payload=g.payload(40, index))
                self.chip_at(port, g.tagged(frame, queue=index % 8, depth=index), start + 200 * port)
                self.phy_at(port, phy_wire(g.plain_frame(96 + 32 * port, index)), start + 100 + 200 * port)


def label_case(name, rounds):
    case = LabelCase(name, rounds, node_id=0x0E11)
    case.load({base().HIT[i]: profile_word(True, 0x30 + i) for i in range(4)})
    case.traffic()
    return case


# The load leaves the time up to 4 ns off the pin time and the labelled edge is sampled
# to 4 ns, so only offsets at least 8 ns inside or outside the 64 ns window have one
# outcome at every phase. The rounds sit at 55 to 57 ns after the label and 72 ns before
# it, at three phases of the labelled edge against the counter clock.
def case_tod_label_keep():
    return label_case("tod_label_keep", [(55, 0), (56, 3), (57, 5)])


def case_tod_label_set():
    return label_case("tod_label_set", [(-72, 0), (-72, 3), (-72, 5)])


# hop delay of the shortest frames

SHORT_SETTLE_LOG2 = 10


class ShortDelayCase(Case):
    # a snapshot of every block, of which those of ports 0 and 1 are read back
    def regs_post(self):
        reads = self.counters.reads(self.quiet_entries) + self.post
        return [(1, address, value) for address, value in reads] + self.delay_snapshot(
            0x100, blocks=list(range(16)))


def case_hop_delay_short():
    # Frames of 1 to 4 bytes behind the tag on port 0 and of 5 to 8 on port 1, queue 0
    # with an arrival 10 us before and queue 1 with one 40 us before, all after the mark.
    g = base()
    case = ShortDelayCase("hop_delay_short", node_id=0x0C08, ingress_stamps=False,
                          transit_ctrl=0x3F00, settle_log2=SHORT_SETTLE_LOG2)
    case.load(g.transit_profiles(alloc=2))
    for port, shortest in ((0, 1), (1, 5)):
        start = 12000
        for index in range(40):
            queue = index % 2
            upstream = 10000 if queue == 0 else 40000
            arrival = (case.nanoseconds + start + TAG_NS - upstream) % BILLION % (1 << 24)
            wire = g.tagged(g.payload(shortest + index % 4, index), queue=queue, depth=index,
                            reserved=0x08, arrival=arrival)
            gap = 40 if index else gap_to(case.in_chip[port], 40, start)
            case.chip(port, wire, gap=gap)
            start = TRAFFIC_START_NS + BYTE_NS * link_bytes(case.in_chip[port]) + BYTE_NS * 40
    return case


# chip frames longer than 8 KB

def case_jumbo_rewrite():
    # 9,000-byte frames whose Payload Length covers the SRH alone: an insert with a length
    # mismatch, the same frame left unchanged by a lookup miss, and an 8,000-byte insert
    g = base()
    case = Case("jumbo_rewrite")
    case.load(g.standard_profiles())
    for port, active, length in ((0, g.HIT[0], 9000), (1, g.MISS[0], 9000), (2, g.HIT[1], 8000)):
        frame = g.srv6(active, 1, payload=g.payload(length - 14 - 40 - 24 - 4, port), payload_length=24)
        if len(frame) != length:
            raise ValueError("jumbo frame length")
        case.chip(port, g.tagged(frame, queue=port, depth=0x900 + port))
        case.chip(port, g.tagged(g.srv6(g.HIT[2 + port], 1, payload=g.payload(60, port))), idle=40)
    return case


# frames cut by a receive link reset

def hide_links(case, links, ports):
    # the counts of a frame in flight are not defined
    for link in links:
        case.counters.unknown.update(LINK_BASE + 0x100 * link + 8 * index for index in range(12))
    for port in ports:
        case.counters.unknown.update(OUTCOME_BASE + 0x100 * port + 8 * code for code in range(28))


# Wire bytes of the cut frame (tag included) that have arrived when each receive reset
# falls, from just after the header end (134) to the end of the rewriter's bank (264).
# The outcome depends on how far the emitter is behind the reader, which changes as the
# emitter catches up after the lookup and with the reader's word against clk_proc, so
# the link also runs 37 ppm fast to move that phase by about 0.7 ns a round.
STOMP_CUTS = tuple(range(136, 268, 3))
STOMP_LINK_PPM = 37
STOMP_ROUND_NS = 20000


def case_cut_reset_stomp():
    # Receive resets of chip link 9, each falling late in a 277-byte frame whose profile
    # is off, after it has begun to leave on PHY link 3. Each is cut with a stomped FCS.
    g = base()
    case = TimedCase("cut_reset_stomp", node_id=0x0B03)
    case.load(g.standard_profiles())
    port = 3
    case.link_ppm[6 + port] = STOMP_LINK_PPM
    for index in range(3):
        case.chip_at(port, g.tagged(g.srv6(g.HIT[index], 1, payload=g.payload(50, index))),
                     TRAFFIC_START_NS + 3000 * index)
    entries = set()
    for index, arrived in enumerate(STOMP_CUTS):
        case.mid_pad(TRAFFIC_START_NS + 20000 + STOMP_ROUND_NS * index)
        reset_ns = case.mid_write(RESET_CTRL, 1 << (16 + 6 + port))
        case.mid_read(PORT_STATUS, 0xFFF)
        cut = g.tagged(g.srv6(g.OFF, 4, payload=g.payload(147, index)), queue=2, depth=0x277)
        if len(cut) != 285:
            raise ValueError("cut frame length")
        result = case.chip_at(port, cut, reset_ns - BYTE_NS * arrived)
        if result.outcome != PROFILE_OFF or result.stamp_offset >= 0:
            raise ValueError("the cut frame must leave unchanged")
        case.cut_frames.add((port, len(case.out_phy[port]) - 1))
        entries.add(result.entry)
        case.chip_at(port, g.tagged(g.srv6(g.HIT[4 + index % 8], 1, payload=g.payload(70, index))),
                     reset_ns + 10000)
    case.mid_read(IRQ_STATUS, 0)
    hide_links(case, (6 + port, port), (port,))
    case.counters.sid_uncertain.update(entries)
    case.post.append((PORT_STATUS, 0xFFF))
    return case


# bytes into frame B at which the receive reset falls, nominally, on PHY links 0 to 5
# and chip links 10 and 11, spread because the reset's own delay is known only to 0.1 us
EARLY_PHY = (11, 12, 13, 14, 15, 16)
EARLY_CHIP = {4: 15, 5: 16}


def case_cut_reset_early():
    # A 400-byte frame A and a 300-byte frame B at a 12-byte gap on each link, with the
    # receive reset a few bytes into B. PHY links forward through the ingress lane and
    # chip links 10 and 11 have their egress enable clear, so B follows its input. B must
    # leave as its leading bytes and a stomped FCS, or be absent.
    g = base()
    case = TimedCase("cut_reset_early", node_id=0x0B04, egress_mask=0x0F)
    case.load(g.standard_profiles())
    mask = sum(1 << (16 + link) for link in range(6)) + sum(1 << (22 + port) for port in EARLY_CHIP)
    case.mid_pad(TRAFFIC_START_NS + 20000)
    reset_ns = case.mid_write(RESET_CTRL, mask)
    case.mid_read(PORT_STATUS, 0xFFF)
    case.mid_read(IRQ_STATUS, 0)

    for port, into in enumerate(EARLY_PHY):
        first = phy_wire(g.plain_frame(392, 20 + port))
        second = phy_wire(g.plain_frame(292, 30 + port))
        start = reset_ns - BYTE_NS * (into + 12 + len(first))
        case.phy_at(port, first, start)
        case.overlap_chip[port][len(case.out_chip[port])] = (len(case.in_phy[port]), "es")
        case.phy(port, second, gap=12)
        # a cut frame keeps its leading bytes, stamp aside, so its tag may have time valid clear
        case.overlap_chip[port][len(case.out_chip[port])] = (len(case.in_phy[port]), "asu")
        case.phy_at(port, phy_wire(g.plain_frame(128, 40 + port)), reset_ns + 10000)
    for port, into in EARLY_CHIP.items():
        first = g.tagged(g.plain_frame(392, 50 + port))
        second = g.tagged(g.srv6(g.HIT[port], 1, payload=g.payload(292 - 82, port)))
        if len(first) != 400 or len(second) != 300:
            raise ValueError("early cut frame lengths")
        start = reset_ns - BYTE_NS * (into + 12 + len(first))
        case.chip_at(port, first, start)
        case.overlap_phy[port][len(case.out_phy[port])] = (len(case.in_chip[port]), "es")
        case.chip(port, second, gap=12)
        case.overlap_phy[port][len(case.out_phy[port])] = (len(case.in_chip[port]), "as")
        case.chip_at(port, g.tagged(g.srv6(g.HIT[8 + port], 1, payload=g.payload(40, port))),
                     reset_ns + 10000)
    hide_links(case, range(12), EARLY_CHIP)
    case.counters.unknown.update(STAMP_BASE + 0x100 * port + 8 * index for port in range(6) for index in range(4))
    case.post.append((PORT_STATUS, 0xFFF))
    return case
