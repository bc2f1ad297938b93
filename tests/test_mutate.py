import importlib.util
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
spec = importlib.util.spec_from_file_location("mutate", ROOT / "tools" / "mutate.py")
mutate = importlib.util.module_from_spec(spec)
spec.loader.exec_module(mutate)


def table_row(**fields):
    row = {"id": "1", "file": "rtl/host/reg_bus.v", "operator": "bit_flip", "original": "x", "mutant": "y",
           "detector": "sim", "scope": "ci", "status": "active"}
    row.update(fields)
    return row


def test_table_header_is_checked(tmp_path):
    path = tmp_path / "table.tsv"
    path.write_text("id\tfile\toperator\toriginal\tmutant\tdetector\tstatus\n")
    with pytest.raises(SystemExit, match="header must be"):
        mutate.read_table(path)


def test_committed_table_reads():
    rows = mutate.read_table(ROOT / "tests" / "mutants.tsv")
    assert rows and all(row["scope"] in mutate.SCOPES for row in rows)


def test_every_unit_file_exists():
    missing = [name for files in mutate.UNITS.values() for name in files if not (ROOT / name).is_file()]
    assert not missing, missing


def test_survivor_fails_the_check(tmp_path, monkeypatch):
    # a detector that always passes lets every mutant survive, so the check must fail
    lines = (ROOT / "constraints" / "mxv_top.lpf").read_text().splitlines()
    original = next(line.strip() for line in lines if line.startswith("LOCATE COMP"))
    rows = [table_row(id=str(n), file="constraints/mxv_top.lpf", operator="lpf_drop_line", original=original,
                      mutant="", detector="pins") for n in range(1, 4)]
    path = tmp_path / "table.tsv"
    mutate.write_table(path, rows)
    monkeypatch.setitem(mutate.DETECTORS, "pins", [[sys.executable, "-c", "pass"]])
    monkeypatch.setattr(sys, "argv", ["mutate.py", "check", "--table", str(path), "--scope", "ci"])
    with pytest.raises(SystemExit) as stop:
        mutate.main()
    assert stop.value.code == 1


def test_check_needs_a_constraint_row(tmp_path, monkeypatch):
    path = tmp_path / "table.tsv"
    mutate.write_table(path, [table_row(id=str(n)) for n in range(1, 4)])
    monkeypatch.setattr(sys, "argv", ["mutate.py", "check", "--table", str(path)])
    with pytest.raises(SystemExit, match="one of them in the constraints"):
        mutate.main()
