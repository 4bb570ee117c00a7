import re
import sys

PATH = re.compile(r"^port (\d) (egress|ingress): frames (\d+), missing (\d+), mismatches (\d+), "
                  r"max latency (\d+) ns, max stamp error (\d+) ps, stamps unset (\d+), "
                  r"txc delay (\d+) ps, errors (\d+)$")
WATCH = re.compile(r"^port (\d) (egress|ingress) watch: frames (\d+), min gap (-?\d+), "
                   r"gaps under 11 (\d+), of 11 (\d+), of 12 (\d+), longer (\d+), "
                   r"max backlog (\d+) bytes$")
CLOCK = re.compile(r"^port (\d) (egress|ingress) clock: (\d+) cycles, (-?[\d.]+) ppm$")
WINDOW = re.compile(r"^backlog port (\d) (egress|ingress) ms (\d+): max (\d+) bytes, frames (\d+)$")
LINKS = [(port, direction) for direction in ("egress", "ingress") for port in range(6)]


def parse(lines):
    paths, watches, clocks, windows = {}, {}, {}, {}
    for line in lines:
        line = line.rstrip("\n")
        if match := PATH.match(line):
            paths[int(match[1]), match[2]] = [int(x) for x in match.groups()[2:]]
        elif match := WATCH.match(line):
            watches[int(match[1]), match[2]] = [int(x) for x in match.groups()[2:]]
        elif match := CLOCK.match(line):
            clocks[int(match[1]), match[2]] = float(match[4])
        elif match := WINDOW.match(line):
            windows[int(match[1]), match[2], int(match[3])] = int(match[4])
    return paths, watches, clocks, windows


def main():
    with open(sys.argv[1]) as handle:
        paths, watches, clocks, windows = parse(handle)
    missing = [link for link in LINKS
               if link not in paths or link not in watches or link not in clocks]
    if missing:
        print("FAIL: no summary for %s" % ", ".join("port %d %s" % link for link in missing))
        return 1

    print("%-14s %7s %7s %10s %11s %8s %8s %8s %11s %9s" % (
        "link", "frames", "errors", "latency", "stamp", "min gap", "gaps 11", "gaps 12",
        "backlog", "txc ppm"))
    for link in LINKS:
        frames, missed, mismatches, latency, stamp, _, _, errors = paths[link]
        _, gap_min, _, gaps_11, gaps_12, _, backlog = watches[link]
        print("%-14s %7d %7d %7d ns %8d ps %8d %8d %8d %5d bytes %9.2f" % (
            "port %d %s" % link, frames, missed + mismatches + errors, latency, stamp, gap_min,
            gaps_11, gaps_12, backlog, clocks[link]))

    # largest backlog of each millisecond, over the six links of a direction
    last = max((ms for _, _, ms in windows), default=0)
    for direction in ("egress", "ingress"):
        row = [max(windows.get((port, direction, ms), 0) for port in range(6))
               for ms in range(1, last + 1)]
        print("%s backlog by ms: %s" % (direction, " ".join(str(x) for x in row)))
    for direction in ("egress", "ingress"):
        links = [link for link in LINKS if link[1] == direction]
        print("%s: frames %d to %d a link, max latency %d ns, max stamp error %d ps, "
              "min gap %d, max backlog %d bytes" % (
                  direction, min(paths[l][0] for l in links), max(paths[l][0] for l in links),
                  max(paths[l][3] for l in links), max(paths[l][4] for l in links),
                  min(watches[l][1] for l in links), max(watches[l][6] for l in links)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
