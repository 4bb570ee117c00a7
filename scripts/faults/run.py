#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import py_compile
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import operators
import table

ROOT = operators.ROOT
MINIMUM_ROWS = 3


def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)

    def skip(directory, names):
        if os.path.abspath(directory) == ROOT:
            return [name for name in names if name in ("build", ".git")]
        return [name for name in names if name == "__pycache__"]

    shutil.copytree(ROOT, destination, symlinks=True, ignore=skip)
    os.makedirs(os.path.join(destination, "build"), exist_ok=True)
    return destination


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def plant(copy, row):
    """writes the fault into the copy; returns an error text or None"""
    path = os.path.join(copy, row["file"])
    if not os.path.isfile(path):
        return "file %s is missing" % row["file"]
    lines = read_lines(path)
    found = table.matching_lines(lines, row["anchor"])
    if len(found) != 1:
        return "anchor found %d times in %s" % (len(found), row["file"])
    number = found[0]
    if not operators.follows(row["operator"], row["anchor"], row["fault"], lines):
        return "fault is not what %s makes of the anchor" % row["operator"]
    if row["fault"].strip():
        indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
        lines[number] = indent + row["fault"].strip()
    else:
        del lines[number]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return None


def builds(copy, path):
    """an error text when the file no longer parses, else None"""
    full = os.path.join(copy, path)
    kind = operators.file_kind(path)
    if kind == "rtl":
        command = ["yosys", "-q", "-p", "read_verilog %s" % full]
    elif path.endswith(".py"):
        try:
            py_compile.compile(full, doraise=True, cfile=os.devnull)
            return None
        except py_compile.PyCompileError as error:
            return str(error).strip().splitlines()[-1]
    elif path.endswith(".sh"):
        command = ["bash", "-n", full]
    else:
        return None
    result = subprocess.run(command, cwd=copy, capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp")))
    if result.returncode != 0:
        lines = (result.stderr + result.stdout).strip().splitlines()
        return lines[-1] if lines else "exit %d" % result.returncode
    return None


def run_check(copy, command, log, timeout):
    """'pass', 'fail' or 'timeout', with the seconds taken"""
    environment = dict(os.environ)
    environment.pop("BUILD", None)
    environment.setdefault("TMPDIR", "/tmp")
    # the copy has no history, so the mac_tx proof reads the former RTL from here
    environment.setdefault("MAC_EQUIV_REPO", ROOT)
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(["bash", "-c", command], cwd=copy, stdout=handle,
                                   stderr=subprocess.STDOUT, env=environment,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            return "timeout", time.time() - start
    return ("pass" if code == 0 else "fail"), time.time() - start


def table_committed(path):
    relative = os.path.relpath(path, ROOT)
    try:
        tracked = subprocess.run(["git", "-C", ROOT, "ls-files", "--error-unmatch", relative],
                                 capture_output=True)
        changed = subprocess.run(["git", "-C", ROOT, "diff", "--quiet", "HEAD", "--",
                                  relative], capture_output=True)
    except OSError:
        return False
    return tracked.returncode == 0 and changed.returncode == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default=os.path.join(ROOT, table.TABLE))
    parser.add_argument("--only", action="append", help="run only this row (repeatable)")
    parser.add_argument("--jobs", type=int, default=os.cpu_count())
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "faults"))
    parser.add_argument("--allow-uncommitted", action="store_true",
                        help="run a table that differs from the committed one")
    args = parser.parse_args()

    # Rows must be committed before they are run, so that no row is chosen or
    # dropped after its result is known.
    if not args.allow_uncommitted and not table_committed(args.table):
        print("FAIL %s differs from the committed table (or git cannot tell)" % args.table)
        return 1

    try:
        rows = table.read_rows(args.table)
    except (OSError, table.TableError) as error:
        print("FAIL %s" % error)
        return 1
    if args.only:
        unknown = set(args.only) - {row["id"] for row in rows}
        if unknown:
            print("FAIL no row %s" % ", ".join(sorted(unknown)))
            return 1
        rows = [row for row in rows if row["id"] in args.only]
    active = [row for row in rows if row["status"] == "active"]

    start = time.time()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    checks = sorted({row["check"] for row in active})
    outcome = {}

    # plant every fault
    jobs = []
    for index, command in enumerate(checks):
        copy = copy_tree(os.path.join(out, "clean", str(index)))
        jobs.append(("clean", command, copy, os.path.join(out, "clean", "%d.log" % index)))
    for row in active:
        copy = copy_tree(os.path.join(out, row["id"]))
        error = plant(copy, row)
        if error is None:
            error = builds(copy, row["file"])
            if error is not None:
                clean_error = builds(os.path.join(out, "clean", str(checks.index(row["check"]))),
                                     row["file"])
                error = ("does not build: " if clean_error is None
                         else "cannot build the clean file either: ") + error
        if error is not None:
            outcome[row["id"]] = ("broken row", error, 0)
            continue
        jobs.append((row["id"], row["check"], copy, os.path.join(out, row["id"] + ".log")))

    # run the checks
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {pool.submit(run_check, copy, command, log, args.timeout): (name, command, log)
                   for name, command, copy, log in jobs}
        baseline = {}
        results = {}
        for future in concurrent.futures.as_completed(futures):
            name, command, log = futures[future]
            if name == "clean":
                baseline[command] = (future.result(), log)
            else:
                results[name] = (future.result(), log)

    failed = False
    for command in checks:
        (state, seconds), log = baseline[command]
        if state != "pass":
            failed = True
            print("FAIL clean copy: %s gave %s in %.0f s, see %s" % (command, state, seconds, log))
        else:
            print("clean copy passes %s (%.0f s)" % (command, seconds))

    caught = []
    for row in rows:
        if row["status"] == "equivalent":
            print("%-5s equivalent    %s %s (listed, not run)" % (row["id"], row["file"],
                                                                row["operator"]))
            continue
        if row["id"] in outcome:
            state, detail, _ = outcome[row["id"]]
            print("%-5s broken row    %s %s: %s" % (row["id"], row["file"], row["operator"],
                                                    detail))
            failed = True
            continue
        (state, seconds), log = results[row["id"]]
        clean_state = baseline[row["check"]][0][0]
        if clean_state != "pass":
            label = "no baseline"
        elif state == "fail":
            label = "caught"
            caught.append(row)
        elif state == "pass":
            label = "NOT CAUGHT"
        else:
            label = state
        if label != "caught":
            failed = True
        print("%-5s %-13s %s %s (%.0f s, %s)" % (row["id"], label, row["file"], row["operator"],
                                                seconds, os.path.relpath(log, ROOT)))

    if not args.only:
        settings = [row for row in caught if operators.file_kind(row["file"]) != "rtl"]
        if len(caught) < MINIMUM_ROWS or not settings:
            failed = True
            print("FAIL %d rows caught, %d of them in constraints or flow; at least %d are "
                  "needed, one of them in constraints or flow"
                  % (len(caught), len(settings), MINIMUM_ROWS))

    print("%d of %d active rows caught, %d listed as equivalent, %.0f s"
          % (len(caught), len(active), len(rows) - len(active), time.time() - start))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
