#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import operators
import table

ROOT = operators.ROOT


def check_texts(command):
    """text of every file named in a check command, backslashes removed"""
    texts = []
    for word in command.split():
        path = os.path.join(ROOT, word)
        if os.path.isfile(path):
            with open(path, errors="replace") as handle:
                texts.append(handle.read().replace("\\", ""))
    return texts


def candidates(path, check, taken):
    """(line number, operator -> mutants) for every line a fault can be drawn on"""
    with open(os.path.join(ROOT, path)) as handle:
        lines = handle.read().split("\n")
    counts = {}
    for line in lines:
        counts[line.strip()] = counts.get(line.strip(), 0) + 1
    texts = check_texts(check)

    found = []
    in_block_comment = False
    for number, line in enumerate(lines):
        text = line.strip()
        if operators.file_kind(path) == "rtl":
            if in_block_comment:
                in_block_comment = "*/" not in text
                continue
            if text.startswith("/*"):
                in_block_comment = "*/" not in text
                continue
        if not text or counts[text] != 1 or (path, text) in taken:
            continue

        # A line that the check plants its own fault on is left out, because the
        # check then fails for its own reason and not for ours.
        code = operators.split_comment(text)[0].strip()
        if any(code and code in body for body in texts):
            continue

        found_here = operators.applicable(path, lines, number)
        if found_here:
            found.append((number, found_here))
    return found


def next_number(rows):
    numbers = [int(match.group(1)) for match in
               (re.fullmatch(r"F(\d+)", row["id"]) for row in rows) if match]
    return max(numbers, default=0) + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int)
    parser.add_argument("--count", type=int)
    parser.add_argument("--file", action="append",
                        help="draw only from this target file (repeatable)")
    parser.add_argument("--table", default=os.path.join(ROOT, table.TABLE))
    parser.add_argument("--targets", default=os.path.join(ROOT, table.TARGETS))
    parser.add_argument("--dry-run", action="store_true")
    parser.add_argument("--show", nargs=2, metavar=("OPERATOR", "LINE"),
                        help="print what an operator makes of a line, for a row whose "
                             "line was rewritten")
    args = parser.parse_args()

    if args.show:
        for mutant in operators.mutate(*args.show):
            print(mutant.strip() or "(line removed)")
        return
    if args.seed is None or args.count is None:
        parser.error("--seed and --count are needed to draw")

    targets = table.read_targets(args.targets)
    rows = table.read_rows(args.table) if os.path.exists(args.table) else []
    files = args.file or list(targets)
    for path in files:
        if path not in targets:
            sys.exit("draw: %s is not in %s" % (path, args.targets))
        if not os.path.isfile(os.path.join(ROOT, path)):
            sys.exit("draw: %s does not exist" % path)

    taken = {(row["file"], row["anchor"].strip()) for row in rows}
    rng = random.Random(args.seed)
    number = next_number(rows)
    drawn = []
    for _ in range(args.count):
        pools = {path: candidates(path, targets[path], taken) for path in sorted(files)}
        pools = {path: pool for path, pool in pools.items() if pool}
        if not pools:
            sys.exit("draw: no line left to draw from")
        path = rng.choice(sorted(pools))
        line_number, found = rng.choice(pools[path])
        name = rng.choice(sorted(found))
        fault = rng.choice(found[name])
        with open(os.path.join(ROOT, path)) as handle:
            anchor = handle.read().split("\n")[line_number].strip()
        row = {"id": "F%03d" % number, "file": path, "operator": name, "anchor": anchor,
               "fault": fault.strip(), "check": targets[path], "status": "active"}
        taken.add((path, anchor))
        drawn.append(row)
        number += 1

    text = "# seed %d, %d drawn from %s\n\n" % (args.seed, args.count, ", ".join(files))
    if rows:
        text = "\n" + text
    text += "\n".join(table.format_row(row) for row in drawn)
    if args.dry_run:
        sys.stdout.write(text)
        return
    with open(args.table, "a") as handle:
        handle.write(text)
    for row in drawn:
        print("%s %s %s: %s" % (row["id"], row["file"], row["operator"], row["anchor"]))


if __name__ == "__main__":
    main()
