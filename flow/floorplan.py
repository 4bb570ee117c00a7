# Placement regions, run by nextpnr-ecp5 through --pre-place. flow/floorplan_check.py
# runs before routing in the same interpreter and calls check() defined here.
# Coordinates are nextpnr tile columns (x, 0 at the left pins) and rows (y, 0 at
# the top). EBR rows are 22, 46, 70 and 82.
import re

# name, x0, y0, x1, y1, inclusive
REGIONS = [
    ("phy_top", 1, 1, 46, 47),
    ("phy_bottom", 1, 48, 46, 94),
    ("chip_top", 80, 1, 125, 47),
    ("chip_bottom", 80, 48, 125, 94),
    ("phy_mac_top", 1, 1, 30, 47),
    ("phy_mac_bottom", 1, 48, 30, 94),
    ("chip_mac_top", 96, 1, 125, 47),
    ("chip_mac_bottom", 96, 48, 125, 94),
    ("time_counter", 92, 40, 105, 51),
    ("phy_reset", 20, 40, 30, 55),
    ("chip_reset", 96, 40, 106, 55),
    ("lookup", 47, 36, 79, 60),
    ("sid_2", 50, 2, 76, 11),
    ("sid_1", 50, 12, 76, 23),
    ("sid_0", 50, 24, 76, 35),
    ("sid_3", 50, 61, 76, 70),
    ("sid_4", 50, 71, 76, 80),
    ("sid_5", 50, 81, 76, 92),
    ("front_top", 1, 1, 46, 47),
    ("front_bottom", 1, 48, 46, 94),
]

# Ports 0 to 2 have their pins on rows 17 to 44, ports 3 to 5 on rows 47 to 74, PHY
# links on the left and chip links on the right. Each link's receive logic and each
# transmit port with its frame buffer sit beside their pins. The rewriters and the
# counters are left to the placer.
#
# Each transmit MAC and each receive MAC is held in the half of its side region
# nearer the pins. In the side region alone the placer stretched a MAC from its pins
# to the region's inner edge, and its three-level paths took 3 to 4.6 ns routes
# (transmit, run I) and 6.7 to 7.4 ns (receive, runs N and O). A box for each
# port's MACs left the static placer's legaliser without an end.
# The halves are 30 columns wide. At 24, with the device 89 % full after transit
# mode, the static placer's strict legalisation did not end (run X).
#
# The time unit is left to the placer but for two parts. Each port's arrival front
# is held on the PHY side, in a region of the size of its half's side region,
# because the arrival stamp does not compensate the route of the frame number to
# its first flops. The placer puts each receive MAC up to 25 rows from its pins, and
# the front beside the MAC's frame number registers. A box of 4 by 4 tiles level
# with each link's receive pins left the static placer's strict legalisation
# without an end on seeds 1, 2 and 23, because its solver ignores regions and the
# legaliser then drags each front 15 to 45 tiles, and so did boxes of 6 by 6 tiles
# holding the frame number registers with the front's first flops.
#
# The time counter goes in a box of 14 by 12 tiles on the chip side, because spread
# over the placer's choice of 13 by 18 tiles its carry loop was the worst clk_tx
# path of every seed of run N. A box
# of 8 by 8 left the legaliser without an end, and beside the lookup's box router2
# converged on 3 of 14 runs, against 6 of 8 here (run O). The transmit I/O reset stages go
# beside their pins, and so does each side's copy of a port's final time bus register,
# because the PHY transmit MAC's hop delay sum takes the bus in the cycle it arrives.
#
# The lookup's logic is held in a centre box, and each port's SID registers, hash
# logic and compare in a box of its own above or below it, in the order of the
# ports' pins. Left free, the placer drew all six ports' SID logic around the
# lookup, where router2 could not clear the overuse (runs J and L). The slot and SID
# RAMs' group registers are left free, to sit beside their RAMs along the EBR rows.
RULES = []
for port in range(6):
    half = "top" if port < 3 else "bottom"
    RULES += [
        (r"g_port\[%d\]\.u_phy_tx\.mac\." % port, "phy_mac_" + half),
        (r"g_port\[%d\]\.u_chip_tx\.mac\." % port, "chip_mac_" + half),
        (r"g_rx\[%d\]\.u_port\.mac\." % port, "phy_mac_" + half),
        (r"g_rx\[%d\]\.u_port\.mac\." % (port + 6), "chip_mac_" + half),
        (r"g_rx\[%d\]\.u_port\." % port, "phy_" + half),
        (r"g_port\[%d\]\.u_phy_tx\." % port, "phy_" + half),
        (r"g_rx\[%d\]\.u_port\." % (port + 6), "chip_" + half),
        (r"g_port\[%d\]\.u_chip_tx\." % port, "chip_" + half),
        (r"u_time\.u_arrival\.g_port\[%d\]\.u_front\." % port, "front_" + half),
        (r"u_time\.u_dist\.g_port\[%d\]\.u_port\." % port, "phy_" + half),
        (r"u_time\.u_dist\.g_chip\[%d\]\.u_port\." % port, "chip_" + half),
        (r"u_time\.g_rst\[%d\]\.u_rst_front\." % port, "phy_" + half),
        (r"g_tx\[%d\]\.u_rst_io\." % port, "phy_" + half),
        (r"g_tx\[%d\]\.u_rst_io\." % (port + 6), "chip_" + half),
        (r"g_port\[%d\]\.u_egress\.(u_hash_[ab]\.|hash_(state|start|next)_[ab]|sid_step_word|"
         r"sid_head|request_sid|request_hash|slot_equal|grant|lk_chain_out)" % port, "sid_%d" % port),
    ]

# the reset stage of each side, from which the line and I/O stages of that side
# are within a cycle's route
RULES += [(r"u_rst_tx_phy\.", "phy_reset"), (r"u_rst_tx_chip\.", "chip_reset")]

# the time counter and its carry loop
RULES += [(r"u_time\.u_core\.u_counter\.", "time_counter")]

# the lookup's logic; its block RAMs and the slot and SID RAMs' group registers are
# left to the placer along the EBR rows
RULES += [(r"u_lookup\.u_(slot|sid)_ram\.", None)]
RULES += [(r"u_lookup\.", "lookup", ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"))]

# At 65,000 logic cells only the lookup's box, the SID boxes, the time counter's box
# and the arrival fronts' regions are kept. With the side regions and the MAC halves as
# well, the static placer's strict legalisation did not end on any seed of the
# release 2.2 netlist, and without them it ends (run Y).
KEPT = {"lookup", "time_counter", "front_top", "front_bottom"} | \
    {"sid_%d" % port for port in range(6)}
REGIONS = [region for region in REGIONS if region[0] in KEPT]
RULES = [rule for rule in RULES if rule[1] is None or rule[1] in KEPT]

# cell types the placer moves; I/O cells are fixed by the pin constraints
MOVABLE = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")


def region_of(name, kind=None):
    for rule in RULES:
        pattern, region = rule[0], rule[1]
        if len(rule) > 2 and kind not in rule[2]:
            continue
        if re.match(pattern, name):
            return region
    return None


def bounds(region):
    for name, x0, y0, x1, y1 in REGIONS:
        if name == region:
            return x0, y0, x1, y1
    raise KeyError(region)


def capacity(ctx):
    sites = {}
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind not in MOVABLE:
            continue
        loc = ctx.getBelLocation(bel)
        for name, x0, y0, x1, y1 in REGIONS:
            if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
                sites[(name, kind)] = sites.get((name, kind), 0) + 1
    return sites


def constrain(ctx):
    for name, x0, y0, x1, y1 in REGIONS:
        ctx.createRectangularRegion(name, x0, y0, x1, y1)
    demand = {}
    for name, cell in ctx.cells:
        if cell.type not in MOVABLE:
            continue
        region = region_of(name, cell.type)
        if region is None:
            continue
        ctx.constrainCellToRegion(name, region)
        demand[(region, cell.type)] = demand.get((region, cell.type), 0) + 1
    sites = capacity(ctx)
    print("floorplan: region  type  cells  sites")
    for (region, kind), count in sorted(demand.items()):
        print("floorplan: %-12s %-13s %6d %6d" % (region, kind, count, sites.get((region, kind), 0)))
    print("floorplan: %d cells constrained" % sum(demand.values()))


def check(ctx):
    """The static placer's legaliser moves a few cells a tile or two out of their
    region, so the run goes on and the count is reported. More than one in a
    hundred means the constraints were not applied, and pnr_summary.py fails the
    run."""
    placed = outside = 0
    for name, cell in ctx.cells:
        if cell.type not in MOVABLE:
            continue
        region = region_of(name, cell.type)
        if region is None:
            continue
        x0, y0, x1, y1 = bounds(region)
        loc = ctx.getBelLocation(cell.bel)
        placed += 1
        if not (x0 <= loc.x <= x1 and y0 <= loc.y <= y1):
            outside += 1
            if outside <= 10:
                print("floorplan: %s at (%d, %d) is outside %s" % (name, loc.x, loc.y, region))
    print("floorplan: %d constrained cells placed, %d outside their region" % (placed, outside))
    frame_registers(ctx)
    occupancy(ctx)


def frame_registers(ctx):
    """Tiles and the placer's delay estimate from each PHY link's frame number
    registers to its arrival front, because the arrival stamp does not compensate
    that route."""
    routes = {}
    for name, net in ctx.nets:
        driver = net.driver.cell
        match = driver and re.match(r"g_rx\[(\d)\]\.u_port\.mac\.frame_(no|toggle|gray|bin)", driver.name)
        if not match or driver.bel is None:
            continue
        port = int(match.group(1))
        start = ctx.getBelLocation(driver.bel)
        for user in net.users:
            if not user.cell.name.startswith("u_time.u_arrival.g_port[%d].u_front." % port):
                continue
            end = ctx.getBelLocation(user.cell.bel)
            estimate = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            routes.setdefault(port, []).append((abs(start.x - end.x) + abs(start.y - end.y), estimate))
    for port in range(6):
        if port not in routes:
            print("floorplan: frame number routes of PHY link %d not found" % port)
            continue
        print("floorplan: frame number of PHY link %d, %d routes, longest %d tiles, "
              "estimate %.2f ns before routing" % (port, len(routes[port]),
                                                  max(tiles for tiles, _ in routes[port]),
                                                  max(estimate for _, estimate in routes[port])))


def unit_of(name):
    match = re.match(r"(g_port\[\d\]\.u_\w+|g_rx\[\d+\]\.u_port|u_\w+)", name)
    if not match:
        return "other"
    return re.sub(r"\[\d+\]", "[*]", match.group(1))


def occupancy(ctx):
    """Logic cells of each unit in the lookup's box and the SID boxes, constrained
    or not, to tell which units crowd the centre."""
    boxes = [region for region in REGIONS if region[0] == "lookup" or region[0].startswith("sid_")]
    counts = {}
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_COMB" or cell.bel is None:
            continue
        loc = ctx.getBelLocation(cell.bel)
        for box, x0, y0, x1, y1 in boxes:
            if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
                key = ("lookup" if box == "lookup" else "sid boxes", unit_of(name))
                counts[key] = counts.get(key, 0) + 1
    for (box, unit), count in sorted(counts.items(), key=lambda item: (item[0][0], -item[1])):
        if count >= 50:
            print("floorplan: occupancy %-9s %-22s %6d logic cells" % (box, unit, count))


constrain(ctx)
