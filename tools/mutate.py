#!/usr/bin/env python3
"""Planted faults: draws rows into the mutant table and checks that every active row is caught."""
import argparse
import concurrent.futures
import importlib.util
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COLUMNS = ["id", "file", "operator", "original", "mutant", "detector", "scope", "status"]
SCOPES = ["ci", "full"]

# fixed operator list: name, line filter, rewrite
OPERATORS = {
    "negate_condition": (r"\bif \((.+)\)\s*(begin)?\s*$", lambda m, l: l.replace(f"if ({m.group(1)})", f"if (!({m.group(1)}))", 1)),
    "equal_to_unequal": (r"[^=!<>]==[^=]", lambda m, l: l.replace("==", "!=", 1)),
    "and_to_or": (r"&&", lambda m, l: l.replace("&&", "||", 1)),
    "constant_plus_one": (r"\b(\d+)'d(\d+)\b", lambda m, l: l.replace(m.group(0), f"{m.group(1)}'d{int(m.group(2)) + 1}", 1)),
    "bit_flip": (r"1'b[01]", lambda m, l: l.replace(m.group(0), "1'b1" if m.group(0) == "1'b0" else "1'b0", 1)),
    "lpf_move_pin": (r'^LOCATE COMP "(\w+(\[\d+\])?)" SITE "([A-Z]+)(\d+)";', lambda m, l: l.replace(f'"{m.group(3)}{m.group(4)}"', f'"{m.group(3)}{int(m.group(4)) + 1}"', 1)),
    "lpf_io_type": (r"IO_TYPE=LVCMOS33", lambda m, l: l.replace("LVCMOS33", "LVCMOS25", 1)),
    "lpf_drop_line": (r"^LOCATE COMP", lambda m, l: ""),
}
RTL_OPERATORS = ["negate_condition", "equal_to_unequal", "and_to_or", "constant_plus_one", "bit_flip"]
LPF_OPERATORS = ["lpf_move_pin", "lpf_io_type", "lpf_drop_line"]
# a mutant is caught when a command of its detector fails with one of the detector's own failure lines
# every committed top-level and boot case, smoke first, then the reset variants that make sim runs,
# until the first that fails
_runner = importlib.util.spec_from_file_location("run_sim", ROOT / "tools" / "run_sim.py")
run_sim = importlib.util.module_from_spec(_runner)
_runner.loader.exec_module(run_sim)
# the runner's own case lists, so a case counts here exactly when make sim runs it
_cases = [name for name in run_sim.case_names("all")
          if name not in run_sim.VARIANTS and name not in run_sim.KNOWN_FAILING]
SIM_CASES = (["smoke"] + sorted(set(_cases + run_sim.boot_case_names()) - {"smoke"})
             + sorted(run_sim.VARIANTS))
# the cases of a copy run side by side in the slots of this checkout, and the first that fails stops the rest
DETECTORS = {
    "sim": [[sys.executable, "tools/run_sim.py", "top", ",".join(SIM_CASES), "--sim", "verilator",
             "--first-failure"]],
    "pins": [[sys.executable, "tools/check_pins.py", "constraints/mxv_top.lpf"]],
}
# any other failure (a missing tool or file, a crash) decides nothing, so it is an error
CAUGHT_LINES = {"sim": re.compile(r"^FAIL (top \S+)", re.M), "pins": re.compile(r"^FAULT ", re.M)}
# the draw takes the same number of lines from every unit, so no unit goes untested because it is small
UNITS = {
    "sdram": ["rtl/sdram/sdram_ctrl.v", "rtl/sdram/sdram_phy.v"],
    "unpack_crc": ["rtl/engine/weight_unpack.v", "rtl/engine/crc32c_64.v"],
    "act_bank": ["rtl/engine/act_bank.v"],
    "product_array": ["rtl/engine/mac_array.v"],
    "accumulator": ["rtl/engine/fp_accum.v", "rtl/engine/fp_add.v", "rtl/engine/fp_convert.v",
                    "rtl/engine/fp_leading_zeros.v"],
    "top1": ["rtl/engine/top1_unit.v", "rtl/engine/order_key.v"],
    "sequencer": ["rtl/engine/desc_seq.v", "rtl/engine/seq_fetch.v", "rtl/engine/seq_event_fifo.v"],
    "dispatcher": ["rtl/host/host_dispatch.v", "rtl/host/host_if.v", "rtl/host/usb_fifo_if.v"],
    "result_merge": ["rtl/host/result_merge.v"],
    "link_monitor": ["rtl/host/link_monitor.v"],
    "registers_log": ["rtl/host/reg_bus.v", "rtl/host/perf_counters.v", "rtl/host/uart_log.v",
                      "rtl/host/status_leds.v"],
    "crossing_cells": ["rtl/common/async_fifo.v", "rtl/common/async_fifo_bram.v", "rtl/common/sync_bits.v",
                       "rtl/common/pulse_sync.v", "rtl/common/reset_sync.v", "rtl/common/fifo_write_pointer.v",
                       "rtl/common/fifo_read_pointer.v", "rtl/common/gray_sync.v"],
    "training": ["rtl/top/phase_ctrl.v", "rtl/sdram/sdram_train.v", "rtl/host/usb_train.v"],
    "flash_boot": ["rtl/boot/boot_ctrl.v", "rtl/boot/flash_ctrl.v", "rtl/boot/flash_spi.v"],
    "clocks_top": ["rtl/top/clk_rst.v", "rtl/top/aux_arbiter.v", "rtl/mxv_channel.v", "rtl/mxv_top.v"],
    "constraints": ["constraints/mxv_top.lpf"],
}


def read_table(path):
    rows = []
    lines = path.read_text().splitlines() if path.exists() else []
    for number, line in enumerate(lines, 1):
        if number == 1:
            if line.split("\t") != COLUMNS:
                sys.exit(f"FAIL: {path}: header must be {COLUMNS}")
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"FAIL: {path}:{number}: {len(fields)} fields")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(path, rows):
    text = "\t".join(COLUMNS) + "\n" + "".join("\t".join(row[c] for c in COLUMNS) + "\n" for row in rows)
    path.write_text(text)


def candidates(files, operators):
    found = []
    for file in files:
        lines = [line.strip() for line in (ROOT / file).read_text().splitlines()]
        for line in (ROOT / file).read_text().splitlines():
            stripped = line.strip()
            if not stripped or stripped.startswith("//") or stripped.startswith("#"):
                continue
            for name in operators:
                pattern, rewrite = OPERATORS[name]
                match = re.search(pattern, stripped)
                if match and lines.count(stripped) == 1:
                    mutant = rewrite(match, stripped)
                    if mutant != stripped:
                        found.append((file, name, stripped, mutant))
    return found


def draw(args):
    rows = read_table(args.table)
    taken = {(row["file"], row["original"]) for row in rows}
    rng = random.Random(args.seed)
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    unknown = sorted(set(args.units or []) - set(UNITS))
    if unknown:
        sys.exit(f"FAIL: unknown units {unknown}, known: {sorted(UNITS)}")
    for unit in sorted(args.units or UNITS):
        files = [name for name in UNITS[unit] if (ROOT / name).is_file()]
        if not files:
            sys.exit(f"FAIL: unit {unit} has none of its files {UNITS[unit]}")
        lpf = unit == "constraints"
        pool = [c for c in candidates(files, LPF_OPERATORS if lpf else RTL_OPERATORS) if (c[0], c[2]) not in taken]
        if len(pool) < args.per_unit:
            sys.exit(f"FAIL: unit {unit} has {len(pool)} candidate lines left, {args.per_unit} wanted")
        chosen = rng.sample(pool, args.per_unit)

        # a line matched by two operators may come up twice, and it keeps only its first fault
        while len({(c[0], c[2]) for c in chosen}) < len(chosen):
            kept = []
            for candidate in chosen:
                if (candidate[0], candidate[2]) not in {(c[0], c[2]) for c in kept}:
                    kept.append(candidate)
            lines = {(c[0], c[2]) for c in kept}
            rest = [c for c in pool if (c[0], c[2]) not in lines]
            if len(rest) < len(chosen) - len(kept):
                sys.exit(f"FAIL: unit {unit} has fewer than {args.per_unit} distinct candidate lines left")
            chosen = kept + rng.sample(rest, len(chosen) - len(kept))
        for file, name, original, mutant in chosen:
            rows.append({"id": str(next_id), "file": file, "operator": name, "original": original,
                         "mutant": mutant, "detector": "pins" if lpf else "sim", "scope": args.scope,
                         "status": "active"})
            taken.add((file, original))
            next_id += 1
    write_table(args.table, rows)
    print(f"{len(rows)} rows in {args.table}")


def apply(row, tree):
    path = tree / row["file"]
    if not path.exists():
        return f"file {row['file']} is gone"
    lines = path.read_text().splitlines(keepends=True)
    hits = [i for i, line in enumerate(lines) if line.strip() == row["original"]]
    if not hits:
        return f"line gone from {row['file']}"
    if len(hits) != 1:
        return f"original line found {len(hits)} times in {row['file']}"
    line = lines[hits[0]]
    indent = line[: len(line) - len(line.lstrip())]
    lines[hits[0]] = (indent + row["mutant"] + "\n") if row["mutant"] else "\n"
    path.write_text("".join(lines))
    return None


def run_row(row, tracked, timeout, sim_jobs):
    with tempfile.TemporaryDirectory(prefix="mutant") as folder:
        tree = Path(folder)
        for name in tracked:
            (tree / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(ROOT / name, tree / name)
        problem = apply(row, tree)
        if problem:
            return "error", problem
        # the copies share the first sim_jobs slots of this checkout, so they leave the others to the
        # simulations that run beside them in make test
        environment = dict(os.environ, SIM_SLOTS=str(ROOT / "build" / "sim_slots"), SIM_JOBS=str(sim_jobs))
        for command in DETECTORS[row["detector"]]:
            try:
                result = subprocess.run(command, cwd=tree, capture_output=True, text=True, timeout=timeout,
                                        env=environment)
            except subprocess.TimeoutExpired:
                return "error", f"time-out after {timeout} s in {' '.join(command[1:])}"
            if result.returncode != 0:
                output = result.stdout + result.stderr
                if "compile failed" in output:
                    return "error", "does not build; mark the row dropped and draw another"
                caught = CAUGHT_LINES[row["detector"]].search(output)
                if not caught:
                    last = (output.strip().splitlines() or ["no output"])[-1]
                    return "error", f"{' '.join(command[1:3])} failed without a check failing: {last}"
                return "caught", caught.group(1) if caught.groups() else " ".join(command[2:4])
        return "survived", "every detector command passed"


def check(args):
    table = read_table(args.table)
    rows = [row for row in table if row["status"] == "active" and (args.scope == "all" or row["scope"] == args.scope)]
    if len(rows) < 3 or not any(row["detector"] == "pins" for row in rows):
        sys.exit("FAIL: the checked rows need at least three active faults, one of them in the constraints")
    # the copy takes the working tree as it stands, new cases not yet committed included
    listed = subprocess.run(["git", "ls-files", "--cached", "--others", "--exclude-standard", "-z"], cwd=ROOT,
                            capture_output=True, text=True, check=True).stdout.split("\0")
    tracked = sorted({name for name in listed if name and (ROOT / name).is_file()})

    # --jobs sets the copies built at once, and their simulations share this checkout's slots.
    # a row's outcome is printed when it is decided, because a survivor runs every case and takes long
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_row, row, tracked, args.timeout, args.sim_jobs): row for row in rows}
        for future in concurrent.futures.as_completed(futures):
            print(f"decided mutant {futures[future]['id']}: {', '.join(future.result())}", flush=True)
        outcomes = [future.result() for future in futures]
    failures = 0
    for row, (outcome, detail) in zip(rows, outcomes):
        print(f"mutant {row['id']} {row['operator']} in {row['file']}: {outcome}, {detail}")
        failures += outcome != "caught"
    caught = len(rows) - failures
    equivalent = sum(row["status"].startswith("equivalent") for row in table)
    dropped = sum(row["status"].startswith("dropped") for row in table)
    print(f"{caught} of {len(rows)} active rows caught ({100.0 * caught / len(rows):.1f}%), "
          f"scope {args.scope}; table: {equivalent} equivalent, {dropped} dropped")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--table", type=Path, default=ROOT / "tests/mutants.tsv")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--per-unit", type=int, default=2)
    drawing.add_argument("--scope", choices=SCOPES, default="full")
    # a row shown equivalent is replaced by a draw for its own unit
    drawing.add_argument("--units", nargs="+", help="draw only for these units")
    checking = sub.add_parser("check")
    checking.add_argument("--table", type=Path, default=ROOT / "tests/mutants.tsv")
    checking.add_argument("--scope", choices=SCOPES + ["all"], default="ci")
    checking.add_argument("--jobs", type=int, default=1, help="mutant copies checked at once")
    checking.add_argument("--timeout", type=int, default=3600)
    checking.add_argument("--sim-jobs", type=int, default=4, help="simulation slots that the copies share")
    args = parser.parse_args()
    draw(args) if args.command == "draw" else check(args)


if __name__ == "__main__":
    main()
