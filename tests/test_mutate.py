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


def test_draw_never_takes_a_line_twice(tmp_path, monkeypatch):
    # every line matches three operators, so a draw of pairs would often repeat a line
    (tmp_path / "rtl").mkdir()
    lines = [f"if (a{n} == b && c) x{n} <= 1'b0;" for n in range(4)]
    (tmp_path / "rtl" / "unit.v").write_text("\n".join(lines) + "\n")
    monkeypatch.setattr(mutate, "ROOT", tmp_path)
    monkeypatch.setattr(mutate, "UNITS", {"unit": ["rtl/unit.v"]})
    for seed in range(20):
        path = tmp_path / f"table{seed}.tsv"
        monkeypatch.setattr(sys, "argv", ["mutate.py", "draw", "--table", str(path), "--seed", str(seed),
                                          "--per-unit", "3"])
        mutate.main()
        rows = mutate.read_table(path)
        assert len(rows) == 3 and len({row["original"] for row in rows}) == 3


def test_draw_needs_enough_distinct_lines(tmp_path, monkeypatch):
    (tmp_path / "rtl").mkdir()
    (tmp_path / "rtl" / "unit.v").write_text("if (a == b && c) x <= 1'b0;\n")
    monkeypatch.setattr(mutate, "ROOT", tmp_path)
    monkeypatch.setattr(mutate, "UNITS", {"unit": ["rtl/unit.v"]})
    monkeypatch.setattr(sys, "argv", ["mutate.py", "draw", "--table", str(tmp_path / "table.tsv"), "--seed", "1",
                                      "--per-unit", "2"])
    with pytest.raises(SystemExit, match="distinct candidate lines"):
        mutate.main()


def lpf_row():
    lines = (ROOT / "constraints" / "mxv_top.lpf").read_text().splitlines()
    original = next(line.strip() for line in lines if line.startswith("LOCATE COMP"))
    return table_row(file="constraints/mxv_top.lpf", operator="lpf_drop_line", original=original, mutant="",
                     detector="pins")


def test_detector_failure_needs_its_check_line(monkeypatch):
    # a detector that stops without a check failing (missing tool, crash) decides nothing
    failing = "import sys; print('check_pins: cannot run: no yosys', file=sys.stderr); sys.exit(2)"
    monkeypatch.setitem(mutate.DETECTORS, "pins", [[sys.executable, "-c", failing]])
    outcome, detail = mutate.run_row(lpf_row(), ["constraints/mxv_top.lpf"], 60, 2)
    assert outcome == "error" and "cannot run" in detail

    caught = "import sys; print('FAULT port led[0] has no pin', file=sys.stderr); sys.exit(1)"
    monkeypatch.setitem(mutate.DETECTORS, "pins", [[sys.executable, "-c", caught]])
    assert mutate.run_row(lpf_row(), ["constraints/mxv_top.lpf"], 60, 2)[0] == "caught"


def test_gone_line_is_reported(tmp_path):
    (tmp_path / "constraints").mkdir()
    (tmp_path / "constraints" / "mxv_top.lpf").write_text("BLOCK RESETPATHS;\n")
    assert mutate.apply(lpf_row(), tmp_path) == "line gone from constraints/mxv_top.lpf"


def test_sim_detector_runs_every_case_and_variant():
    cases = {path.parent.name for path in (ROOT / "tests" / "cases").glob("*/case.txt")}
    assert len(mutate.DETECTORS["sim"]) == 1 and "--first-failure" in mutate.DETECTORS["sim"][0]
    run = mutate.DETECTORS["sim"][0][3].split(",")
    assert run[0] == "smoke" and len(run) == len(set(run))
    assert set(run) == (cases | set(mutate.run_sim.VARIANTS) | set(mutate.run_sim.CI_GENERATED)
                        | set(mutate.run_sim.RUN_GENERATED)) - set(mutate.run_sim.KNOWN_FAILING)
    assert set(mutate.run_sim.KNOWN_FAILING) <= cases


def test_draw_for_named_units(tmp_path, monkeypatch):
    (tmp_path / "rtl").mkdir()
    for name in ("first", "second"):
        (tmp_path / "rtl" / f"{name}.v").write_text("".join(f"x{n} <= 1'b0;\n" for n in range(3)))
    monkeypatch.setattr(mutate, "ROOT", tmp_path)
    monkeypatch.setattr(mutate, "UNITS", {"first": ["rtl/first.v"], "second": ["rtl/second.v"]})
    path = tmp_path / "table.tsv"
    monkeypatch.setattr(sys, "argv", ["mutate.py", "draw", "--table", str(path), "--seed", "3", "--per-unit", "1",
                                      "--units", "second"])
    mutate.main()
    assert [row["file"] for row in mutate.read_table(path)] == ["rtl/second.v"]

    monkeypatch.setattr(sys, "argv", ["mutate.py", "draw", "--table", str(path), "--seed", "3", "--units", "third"])
    with pytest.raises(SystemExit, match="unknown units"):
        mutate.main()
