from pathlib import Path

from check_docs import main

ROOT = Path(__file__).resolve().parent.parent


def test_documents_clean():
    assert main([str(path) for path in sorted((ROOT / "doc").glob("*.rst"))]) == 0


def test_malformed_table_fails(tmp_path):
    bad = tmp_path / "bad.rst"
    bad.write_text("Title\n=====\n\n===  ===\na    b\n===  ===\nlong-cell c\n===  ===\n")
    assert main([str(bad)]) == 1


def test_no_documents_fails(tmp_path):
    assert main([str(tmp_path / "missing.rst")]) != 0
