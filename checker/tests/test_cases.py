from pathlib import Path

import pytest

from checker.__main__ import main

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"
FOLDERS = sorted(path for path in CASES.glob("*") if list(path.glob("out_phy*.txt")))


def test_cases_present():
    assert FOLDERS, f"no case folders with out_phy<p>.txt in {CASES}"


@pytest.mark.parametrize("folder", FOLDERS, ids=[path.name for path in FOLDERS])
def test_case(folder, capsys):
    status = main([str(folder)])
    assert status == 0, capsys.readouterr().out
