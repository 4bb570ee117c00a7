#!/usr/bin/env python3
import re
import sys


def last_report(log, clock):
    heading = "Critical path report for clock '%s'" % clock
    start = log.rfind(heading)
    if start < 0:
        raise ValueError("no critical path report for clock %s" % clock)
    body = log[start:].splitlines()[1:]
    end = next((i for i, line in enumerate(body) if re.search(r"ns logic, [\d.]+ ns routing", line)), None)
    if end is None:
        raise ValueError("critical path report for clock %s has no total line" % clock)
    return body[:end + 1]


def levels(lines):
    cells = []
    for line in lines:
        match = re.match(r"Info:\s+(logic|clk-to-q|setup)\s+([\d.]+)\s+([\d.]+)\s+Source (\S+)", line)
        if match:
            cells.append((match.group(1), match.group(4)))
    if not cells:
        raise ValueError("critical path report has no cells")

    # a carry chain counts once however many slices it runs through
    lut = sum(1 for kind, name in cells if kind == "logic" and name.endswith(".F") and "$CCU2" not in name)
    carry = 0
    in_chain = False
    for kind, name in cells:
        chain = kind == "logic" and "$CCU2" in name
        if chain and not in_chain:
            carry += 1
        in_chain = chain and name.endswith(".FCO")
    return lut, carry, cells[0][1], cells[-1][1]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: critical_path.py PNR_LOG CLOCK")
    log = open(sys.argv[1]).read()
    lines = last_report(log, sys.argv[2])
    lut, carry, source, sink = levels(lines)
    total = re.search(r"([\d.]+) ns logic, ([\d.]+) ns routing", lines[-1])
    print("%d LUT levels, %d carry chains, %s ns logic, %s ns routing" % (lut, carry, total.group(1), total.group(2)))
    print("from %s" % source)
    print("to   %s" % sink)


if __name__ == "__main__":
    main()
