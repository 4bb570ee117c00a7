#!/usr/bin/env python3
import ast
import json
import os
import re
import struct
import sys
import zlib

# unit, pattern on a hierarchical net name, colour
UNITS = [
    ("egress rewriter", r"^g_port\[\d\]\.u_egress\.", (230, 80, 60)),
    ("phy transmit", r"^g_port\[\d\]\.u_phy_tx\.", (240, 170, 40)),
    ("chip transmit", r"^g_port\[\d\]\.u_chip_tx\.", (200, 200, 60)),
    ("ingress lane", r"^g_port\[\d\]\.u_ingress\.", (140, 200, 90)),
    ("receive", r"^g_rx\[\d+\]\.", (60, 170, 220)),
    ("rgmii transmit", r"^g_tx\[\d+\]\.", (120, 120, 230)),
    ("sid lookup", r"^u_lookup\.", (200, 90, 200)),
    ("counters", r"^u_counters\.", (90, 200, 190)),
    ("time unit", r"^u_time\.", (250, 120, 170)),
    ("registers and spi", r"^u_(regs|spi)\.", (170, 130, 90)),
    ("resets", r"^u_reset\.", (230, 230, 230)),
]
OTHER = (130, 130, 130)
BACKGROUND = (24, 24, 28)
SCALE = 4
OUTLINE = (255, 255, 255)


def floorplan_regions():
    """REGIONS of flow/floorplan.py, or of the file that FLOORPLAN names, after its
    top-level assignments, without the calls that need nextpnr's context"""
    path = os.environ.get("FLOORPLAN") or os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan.py")
    tree = ast.parse(open(path).read())
    body = [node for node in tree.body if not isinstance(node, ast.Expr)]
    namespace = {}
    exec(compile(ast.Module(body=body, type_ignores=[]), path, "exec"), namespace)
    if "REGIONS" not in namespace:
        sys.exit("placement_png: no REGIONS in %s" % path)
    return namespace["REGIONS"]


def png(width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
            chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def unit_of(names):
    for index, (_, pattern, _) in enumerate(UNITS):
        if any(re.search(pattern, name) for name in names):
            return index
    return None


def main(routed, output):
    with open(routed) as handle:
        design = json.load(handle)
    module = next(iter(design["modules"].values()))

    # public net names by bit
    bit_names = {}
    for name, net in module["netnames"].items():
        if name.startswith("$") or net.get("hide_name"):
            continue
        for bit in net["bits"]:
            bit_names.setdefault(bit, []).append(name.lstrip("\\"))

    tiles = {}
    width = height = 0
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        width, height = max(width, x + 1), max(height, y + 1)
        names = [name.lstrip("\\")]
        for bits in cell.get("connections", {}).values():
            for bit in bits:
                names += bit_names.get(bit, [])
        unit = unit_of(names)
        counts = tiles.setdefault((x, y), {})
        counts[unit] = counts.get(unit, 0) + 1
    if not tiles:
        sys.exit("placement_png: no placed cells in %s" % routed)

    # one tile a square, coloured by the unit with most cells in it
    pixels = [[component for _ in range(width * SCALE) for component in BACKGROUND]
              for _ in range(height * SCALE)]
    used = {}
    for (x, y), counts in tiles.items():
        unit = max(counts, key=lambda key: counts[key])
        colour = OTHER if unit is None else UNITS[unit][2]
        used[unit] = used.get(unit, 0) + 1
        for row in range(y * SCALE, y * SCALE + SCALE - 1):
            for column in range(x * SCALE, x * SCALE + SCALE - 1):
                pixels[row][3 * column:3 * column + 3] = colour

    # floorplan regions as outlines, except the two halves, which would hide the rest
    regions = [region for region in floorplan_regions() if not region[0].startswith("half")]
    for _, x0, y0, x1, y1 in regions:
        left, right = x0 * SCALE, (x1 + 1) * SCALE - 1
        top, bottom = y0 * SCALE, (y1 + 1) * SCALE - 1
        edge = set()
        for row in range(top, bottom + 1):
            edge.update({(row, left), (row, right)})
        for column in range(left, right + 1):
            edge.update({(top, column), (bottom, column)})
        for row, column in edge:
            if row < height * SCALE and column < width * SCALE:
                pixels[row][3 * column:3 * column + 3] = OUTLINE
    with open(output, "wb") as handle:
        handle.write(png(width * SCALE, height * SCALE, pixels))

    lines = []
    for unit, count in sorted(used.items(), key=lambda item: -item[1]):
        label = "other" if unit is None else UNITS[unit][0]
        colour = OTHER if unit is None else UNITS[unit][2]
        lines.append("%-18s rgb%-16s %5d tiles" % (label, colour, count))
    lines.append("white outlines: floorplan regions %s" % ", ".join(r[0] for r in regions))
    legend = os.path.splitext(output)[0] + "-legend.txt"
    with open(legend, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: placement_png.py routed.json output.png")
    main(sys.argv[1], sys.argv[2])
