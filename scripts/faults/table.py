import os
import re

FIELDS = ["id", "file", "operator", "anchor", "fault", "check", "status"]
OPTIONAL = ["note"]
STATUSES = ["active", "equivalent"]

TABLE = os.path.join("tests", "faults", "table.txt")
TARGETS = os.path.join("tests", "faults", "targets.txt")


class TableError(Exception):
    pass


def read_rows(path):
    """rows in file order, each a dict of FIELDS (and note when present)"""
    rows = []
    row = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            match = re.match(r"^(\w+):( (.*))?$", line)
            if not match or match.group(1) not in FIELDS + OPTIONAL:
                raise TableError("%s:%d: unparsed line %r" % (path, number, line))
            key, value = match.group(1), match.group(3) or ""
            if key == "id":
                row = {"id": value.strip(), "line": number}
                rows.append(row)
                continue
            if row is None or key in row:
                raise TableError("%s:%d: %s outside a row or repeated" % (path, number, key))
            row[key] = value if key in ("anchor", "fault") else value.strip()
    seen = set()
    for row in rows:
        missing = [key for key in FIELDS if key not in row]
        if missing:
            raise TableError("%s:%d: row %s lacks %s" % (path, row["line"], row["id"],
                                                          ", ".join(missing)))
        if row["status"] not in STATUSES:
            raise TableError("%s:%d: row %s has status %r" % (path, row["line"], row["id"],
                                                               row["status"]))
        if row["status"] == "equivalent" and not row.get("note"):
            raise TableError("row %s is equivalent without a note saying why" % row["id"])
        if row["id"] in seen:
            raise TableError("row %s is listed twice" % row["id"])
        seen.add(row["id"])
    return rows


def format_row(row):
    lines = ["id: %s" % row["id"]]
    for key in FIELDS[1:] + OPTIONAL:
        if key in row:
            lines.append(("%s: %s" % (key, row[key])).rstrip())
    return "\n".join(lines) + "\n"


def read_targets(path):
    """file -> check command, in file order"""
    targets = {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            parts = line.split(None, 1)
            if len(parts) != 2:
                raise TableError("%s:%d: expected a file and a check" % (path, number))
            targets[parts[0]] = parts[1]
    return targets


def matching_lines(lines, anchor):
    """0-based numbers of the lines whose text, stripped, is the anchor"""
    wanted = anchor.strip()
    return [number for number, line in enumerate(lines) if line.strip() == wanted]
