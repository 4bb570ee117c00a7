import hashlib
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts", "faults"))
import operators  # noqa: E402
import table  # noqa: E402

RUN = os.path.join(ROOT, "scripts", "faults", "run.py")
DRAW = os.path.join(ROOT, "scripts", "faults", "draw.py")
LPF = os.path.join(ROOT, "constraints", "olinda.lpf")

EXAMPLES = [
    ("invert-condition", "    if (a && b)", "    if (!(a && b))"),
    ("invert-condition", "else if (!(full))", "else if (full)"),
    ("swap-equality", "x <= (a == 3'd2);", "x <= (a != 3'd2);"),
    ("swap-relational", "if (count >= LIMIT)", "if (count > LIMIT)"),
    ("swap-logic", "assign y = a || b;", "assign y = a && b;"),
    ("change-constant", "count <= count + 4'd1;", "count <= count + 4'd2;"),
    ("change-constant", "state <= 2'b11;", "state <= 2'b10;"),
    ("shift-bit-index", "assign y = word[3];", "assign y = word[2];"),
    ("drop-term", "crc <= a ^ b ^ c;", "crc <= a ^ c;"),
    ("drop-term", "count <= count + 9'd1;", "count <= count;"),
    ("hold-register", "    data <= next_data;", "    data <= data;"),
    ("stuck-reset-value", "    gap <= 9'd0;", "    gap <= 9'd511;"),
    ("stuck-reset-value", "    sync <= 3'b111;", "    sync <= 3'b000;"),
    ("change-io-type", 'IOBUF PORT "pps" IO_TYPE=LVCMOS33;', 'IOBUF PORT "pps" IO_TYPE=LVCMOS25;'),
    ("change-frequency", 'FREQUENCY NET "clk_tx" 125.0 MHz;', 'FREQUENCY NET "clk_tx" 100.0 MHz;'),
    ("remove-line", 'IOBUF PORT "pps" IO_TYPE=LVCMOS33;', ""),
    ("change-device-option", "nextpnr-ecp5 --85k --package CABGA756 --speed 8",
     "nextpnr-ecp5 --85k --package CABGA756 --speed 6"),
    ("change-clock-target", 'ctx.addClock("clk_tx", 125.0)', 'ctx.addClock("clk_tx", 100.00)'),
]


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


@pytest.mark.parametrize("name,line,expected", EXAMPLES)
def test_operator_example(name, line, expected):
    assert expected in operators.mutate(name, line)


def test_operators_leave_other_lines_alone():
    for name in ("invert-condition", "swap-equality", "hold-register", "change-constant"):
        assert operators.mutate(name, "    wire [3:0] count;") == []
        assert operators.mutate(name, "    // if (a == b) x <= y;") == []
    assert operators.mutate("drop-term", "assign y = x[3*i +: 3];") == []
    assert operators.mutate("change-constant", "    for (i = 0; i < 15; i = i + 1)") == []


def test_pin_operators_keep_the_port():
    text = open(LPF).read().split("\n")
    clock = next(line for line in text if line.startswith('LOCATE COMP "phy_rxc[0]"'))
    for name in ("site-wrong-bank", "site-not-clock"):
        mutants = operators.mutate(name, clock, text)
        assert len(mutants) == 1
        assert operators.follows(name, clock, mutants[0], text)
        assert mutants[0].split('SITE')[1] != clock.split('SITE')[1]


def test_every_operator_has_an_example():
    tried = {name for name, _, _ in EXAMPLES} | {"site-wrong-bank", "site-not-clock"}
    assert tried == set(operators.OPERATORS)


def test_table_rejects_bad_rows(tmp_path):
    path = tmp_path / "table.txt"
    path.write_text("id: F001\nfile: a.v\nanchor x\n")
    with pytest.raises(table.TableError):
        table.read_rows(str(path))
    path.write_text("id: F001\nfile: a.v\noperator: swap-logic\nanchor: a\nfault: b\n"
                    "check: true\nstatus: equivalent\n")
    with pytest.raises(table.TableError):
        table.read_rows(str(path))


def test_committed_rows_apply():
    rows = table.read_rows(os.path.join(ROOT, table.TABLE))
    assert rows
    for row in rows:
        lines = open(os.path.join(ROOT, row["file"])).read().split("\n")
        assert len(table.matching_lines(lines, row["anchor"])) == 1, row["id"]
        assert operators.follows(row["operator"], row["anchor"], row["fault"], lines), row["id"]


def test_draw_only_appends(tmp_path):
    path = tmp_path / "table.txt"
    before = open(os.path.join(ROOT, table.TABLE)).read()
    path.write_text(before)
    subprocess.run([sys.executable, DRAW, "--seed", "5", "--count", "2", "--table", str(path),
                    "--file", "constraints/olinda.lpf"], check=True, capture_output=True)
    after = path.read_text()
    assert after.startswith(before)
    old = {row["id"] for row in table.read_rows(os.path.join(ROOT, table.TABLE))}
    new = [row for row in table.read_rows(str(path)) if row["id"] not in old]
    assert len(new) == 2


def lpf_row(ident, check, anchor=None):
    lines = open(LPF).read().split("\n")
    line = anchor or next(text for text in lines if text.startswith("IOBUF"))
    fault = operators.mutate("change-io-type", line)
    return ("id: %s\nfile: constraints/olinda.lpf\noperator: change-io-type\nanchor: %s\n"
            "fault: %s\ncheck: %s\nstatus: active\n\n"
            % (ident, line, fault[0] if fault else line, check))


def run_table(tmp_path, text, *extra):
    path = tmp_path / "table.txt"
    path.write_text(text)
    return subprocess.run([sys.executable, RUN, "--table", str(path), "--out",
                           str(tmp_path / "out"), "--jobs", "4", *extra],
                          capture_output=True, text=True)


def test_run_reports_every_outcome(tmp_path):
    before = digest(LPF)
    text = (lpf_row("F001", "python3 scripts/check_pins.py")
            + lpf_row("F002", "true")
            + lpf_row("F003", "python3 scripts/check_pins.py",
                      anchor='IOBUF PORT "no_such_port" IO_TYPE=LVCMOS33;')
            + lpf_row("F004", "false"))
    result = run_table(tmp_path, text, "--allow-uncommitted")
    lines = result.stdout.splitlines()
    assert result.returncode == 1
    assert any(line.startswith("F001") and " caught " in line for line in lines), result.stdout
    assert any(line.startswith("F002") and "NOT CAUGHT" in line for line in lines)
    assert any(line.startswith("F003") and "broken row" in line for line in lines)
    assert any(line.startswith("F004") and "no baseline" in line for line in lines)
    assert any(line.startswith("FAIL clean copy: false") for line in lines)
    assert digest(LPF) == before


def test_run_needs_enough_rows(tmp_path):
    result = run_table(tmp_path, lpf_row("F001", "python3 scripts/check_pins.py"),
                       "--allow-uncommitted")
    assert result.returncode == 1
    assert "at least 3" in result.stdout


def test_run_refuses_an_uncommitted_table(tmp_path):
    result = run_table(tmp_path, lpf_row("F001", "python3 scripts/check_pins.py"))
    assert result.returncode == 1
    assert "differs from the committed table" in result.stdout


def test_build_check(tmp_path):
    import run
    (tmp_path / "rtl").mkdir()
    (tmp_path / "rtl" / "good.v").write_text(
        "`default_nettype none\nmodule good (input wire a, output wire y);\n"
        "    assign y = !a;\nendmodule\n")
    (tmp_path / "rtl" / "bad.v").write_text(
        "`default_nettype none\nmodule bad (input wire a, output wire y);\n"
        "    assign y = !b;\nendmodule\n")
    (tmp_path / "step.sh").write_text("if true; then\n")
    assert run.builds(str(tmp_path), "rtl/good.v") is None
    assert run.builds(str(tmp_path), "rtl/bad.v")
    assert run.builds(str(tmp_path), "step.sh")
