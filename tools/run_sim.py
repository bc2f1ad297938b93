#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import contextlib
import fcntl
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# SIM_BUILD lets parallel runs keep their binaries apart
BUILD = Path(os.environ.get("SIM_BUILD", ROOT / "build" / "tb")).resolve()
CASES = ROOT / "tests" / "cases"
RESULT_LINE = re.compile(r"^(\d+) passed, (\d+) failed\s*$", re.M)
COVERAGE_TARGET = 90.0

UNITS = {
    "async_fifo": {
        "top": "tb_async_fifo",
        "sources": ["tb/unit/tb_async_fifo.v"],
        "params": {"BRAM": 0},
    },
    "async_fifo_bram": {
        "top": "tb_async_fifo",
        "sources": ["tb/unit/tb_async_fifo.v"],
        "params": {"BRAM": 1},
    },
    "sdram_model": {
        "top": "tb_sdram_model",
        "sources": ["tb/unit/tb_sdram_model.v"],
        "errors_expected": True,
    },
    "bridge_model": {
        "top": "tb_bridge_model",
        "sources": ["tb/unit/tb_bridge_model.v"],
    },
    "ehxplll": {
        "top": "tb_ehxplll",
        "sources": ["tb/unit/tb_ehxplll.v"],
        "errors_expected": True,
    },
    "phase_ctrl": {
        "top": "tb_phase_ctrl",
        "sources": ["tb/unit/tb_phase_ctrl.v"],
    },
    "phase_ctrl_relock": {
        "top": "tb_phase_ctrl_relock",
        "sources": ["tb/unit/tb_phase_ctrl_relock.v"],
    },
    "dp16kd": {
        "top": "tb_dp16kd",
        "sources": ["tb/unit/tb_dp16kd.v"],
    },
    "fp_accum": {
        "top": "tb_fp_accum",
        "sources": ["tb/unit/tb_fp_accum.v"],
        "vectors": "tb/unit/fp_accum_vectors.py",
    },
    "fp_accum_gate": {
        "top": "tb_fp_accum",
        "sources": ["tb/unit/tb_fp_accum.v"],
        "vectors": "tb/unit/fp_accum_vectors.py",
        "synthesize": {"top": "fp_accum", "files": "rtl/engine/fp_*.v", "chparam": {"CHANNEL": 2}},
    },
    "sdram_ctrl": {
        "top": "tb_sdram_ctrl",
        "sources": ["tb/unit/tb_sdram_ctrl.v"],
        "includes": ["tb/unit"],
    },
    "sdram_train": {
        "top": "tb_sdram_train",
        "sources": ["tb/unit/tb_sdram_train.v"],
    },
    "sdram_ctrl_cases": {
        "top": "tb_sdram_ctrl_cases",
        "sources": ["tb/unit/tb_sdram_ctrl_cases.v"],
        "includes": ["tb/unit"],
    },
    "seq_fetch": {
        "top": "tb_seq_fetch",
        "sources": ["tb/unit/tb_seq_fetch.v"],
    },
    "spi_flash_model": {
        "top": "tb_spi_flash_model",
        "sources": ["tb/unit/tb_spi_flash_model.v"],
        "errors_expected": True,
    },
    "boot_ctrl_update": {
        "top": "tb_boot_ctrl",
        "sources": ["tb/unit/tb_boot_ctrl.v"],
        "params": {"GOLDEN": 0},
    },
    "boot_ctrl_golden": {
        "top": "tb_boot_ctrl",
        "sources": ["tb/unit/tb_boot_ctrl.v"],
        "params": {"GOLDEN": 1},
    },
    "host_events": {
        "top": "tb_host_events",
        "sources": ["tb/unit/tb_host_events.v"],
    },
}

# every checker is seen to fail on a bad input: (kind, target, plusargs, message the log must show)
NEGATIVE = [
    ("unit", "async_fifo", ["+corrupt_expect=100"], r"read word differs"),
    ("unit", "async_fifo_bram", ["+corrupt_expect=700"], r"read word differs"),
    ("unit", "async_fifo", ["+plant_reopen=1"], r"word from before the reset read after the fifo reopened"),
    ("unit", "sdram_model", ["+negative"], r"expected violation not reported"),
    ("unit", "bridge_model", ["+corrupt_expect=3"], r"mismatch in word"),
    ("unit", "bridge_model", ["+drop_frame"], r"mismatch in word"),
    ("unit", "bridge_model", ["+reorder_notify"], r"NOTIFY or ERROR frame ahead"),
    ("unit", "bridge_model", ["+bad_counters"], r"counters sum to"),
    ("unit", "bridge_model", ["+halt_skip"], r"record \d+ \(NOTIFY\) mismatch in word 2"),
    ("unit", "bridge_model", ["+halt_code"], r"record \d+ \(NOTIFY\) mismatch in word 1"),
    ("unit", "bridge_model", ["+send_linked"], r"may not match, the record before it was matched"),
    ("unit", "ehxplll", ["+negative"], r"FAIL cascaded PLL B"),
    ("unit", "phase_ctrl", ["+wrong_direction"], r"offset -?\d+ differs from the PLL phase"),
    ("unit", "dp16kd", ["+negative"], r"FAIL INITVAL"),
    ("unit", "fp_accum", ["+corrupt_expect=3"], r"result word differs"),
    ("unit", "sdram_ctrl", ["+sdram_trcd_extra=1"], r"tRCD"),
    ("unit", "sdram_ctrl", ["+corrupt_expect=17"], r"stream word differs"),
    ("unit", "sdram_ctrl", ["+sdram_board_ns=0"], r"stream word differs"),
    ("unit", "spi_flash_model", ["+negative"], r"read byte differs"),
    ("unit", "boot_ctrl_update", ["+negative"], r"decision differs"),
    ("unit", "host_events", ["+plant_ready"], r"FAIL 27 back-to-back unknown frames"),
    ("unit", "host_events", ["+plant_owed"], r"FAIL (no NOTIFY or ERROR frame after|every NOTIFY and ERROR)"),
    ("unit", "sdram_train", ["+tie_later"], r"trial \d+: committed offset"),
    ("unit", "sdram_ctrl_cases", ["+plant_expect"], r"planted expectations: (\d+) checks, \1 failed"),
    ("unit", "sdram_ctrl_cases", ["+plant_request_reset"], r"request offset or commit changed under a request"),
    ("unit", "sdram_ctrl_cases", ["+plant_unseen"], r"stream credit 1 differs from the same-edge rule"),
    ("unit", "sdram_ctrl_cases", ["+plant_credit"], r"stream FIFO overflows: [1-9]"),
    ("unit", "seq_fetch", ["+drop_held"], r"descriptor word differs"),
    ("top", "smoke", ["+corrupt_expect=3"], r"mismatch in word"),
    ("top", "reset_traffic", ["+negative_reset=2", "+watchdog_ns=1500000"],
     r"register acknowledge while the bus domain was in reset"),
    ("top", "reset_traffic", ["+negative_reset=3", "+watchdog_ns=1500000"],
     r"aux command taken while its controller or fifos were in reset"),
    ("top", "reset_traffic_link", ["+negative_reset=1"], r"bridge word read while the usb domain"),
    ("top", "reset_traffic_link", ["+first_access=2"], r"no bridge word waiting in the first bridge cycle"),
    ("top", "reset_traffic_bus", ["+negative_reset=5"], r"not served with BUS_ID"),
    ("top", "reset_traffic_sdram", ["+negative_reset=6"], r"did not reach the SDRAM"),
    ("top", "reset_traffic_oscillator", ["+negative_reset=7"],
     r"usb_rst_n is not low 1 us after PLL A lost lock"),
    ("top", "reset_phase_06", ["+negative_reset=8"], r"sdram 1 at \d+: mixed command"),
    ("top", "smoke_flash_bus_reset", ["+negative_reset=9"],
     r"flash clock pin changed between two bus clock edges"),
    ("unit", "fp_accum", ["+poison_at=32"], r"result word differs|block column changed"),
    ("unit", "fp_accum", ["+corrupt_scan=20"], r"scan .* result word differs"),
    ("top", "regs_cut_result", ["+no_hunt"], r"mismatch in word"),
    ("top", "regs_cut_result", ["+hunt_session_offset=1"], r"still hunting for a SESSION_ACK"),
    ("top", "regs_uart_log", ["+corrupt_uart=0"], r"log line 1 is code"),
    ("top", "boot_first_golden", ["+corrupt_expect=3"], r"mismatch in word"),
    ("top", "boot_confirm_timeout", ["+flash_corrupt_expect=800010"], r"flash bytes differ"),
    ("top", "boot_confirm_timeout", ["+reload=0"], r"expects no reload"),
    ("top", "boot_confirm_timeout", ["+prog_pulse_cycles=99"], r"prog_n pulse is not"),
    ("top", "boot_protect", ["+flash_protected=0"], r"protected writes"),
    ("top", "top1_order", ["+corrupt_expect=17"], r"mismatch in word"),
    ("top", "boot_not_ready", ["+not_ready=0"], r"mismatch in word"),
    ("top", "top1_mixed", ["+reorder_top1"], r"mismatch in word"),
]


class RunError(Exception):
    pass


@contextlib.contextmanager
def exclusive(work):
    # two runs of one build folder would overwrite each other's binary and logs, so the second waits
    work.parent.mkdir(parents=True, exist_ok=True)
    with open(work.parent / f".{work.name}.lock", "w") as handle:
        try:
            fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
        except BlockingIOError:
            print(f"waiting for another run in {work}")
            fcntl.flock(handle, fcntl.LOCK_EX)
        yield


def sim_jobs():
    # SIM_JOBS caps the simulations run at once, by default one per core but one, which is left to the
    # compiles, the synthesis and the tools that run beside them
    jobs = int(os.environ.get("SIM_JOBS", max(1, (os.cpu_count() or 2) - 1)))
    if jobs < 1:
        raise RunError("SIM_JOBS must be at least 1")
    return jobs


# one lock file per SIM_JOBS slot, shared by every pool and every run_sim of this checkout. SIM_SLOTS lets
# the planted-fault copies take their slots from the checkout they were copied from.
SLOTS = Path(os.environ.get("SIM_SLOTS", ROOT / "build" / "sim_slots"))


@contextlib.contextmanager
def sim_slot():
    # the pools nest (negative tests run boot cases, which run stages), so the bound is taken here,
    # around each simulator process, rather than from the pool sizes
    SLOTS.mkdir(parents=True, exist_ok=True)
    jobs = sim_jobs()
    while True:
        for number in range(jobs):
            handle = open(SLOTS / f"slot{number}.lock", "w")
            try:
                fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
            except BlockingIOError:
                handle.close()
                continue
            try:
                yield
            finally:
                handle.close()
            return
        time.sleep(0.25)


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise RunError(f"{name} is not on PATH")
    return path


def rtl_sources():
    files = sorted((ROOT / "rtl").rglob("*.v"))
    if not files:
        raise RunError("no .v files under rtl/")
    return files


def write_atomic(path, text):
    # other runs may be reading the same file while it is rewritten
    temporary = path.with_name(f".{path.name}.{os.getpid()}.{threading.get_ident()}")
    temporary.write_text(text)
    os.replace(temporary, path)


def primitive_sources(work):
    datdir = Path(subprocess.run([tool("yosys-config"), "--datdir"], capture_output=True,
                                 text=True, check=True).stdout.strip()) / "ecp5"
    cells_sim = datdir / "cells_sim.v"
    cells_bb = datdir / "cells_bb.v"
    for path in (cells_sim, cells_bb, datdir / "cells_ff.vh", datdir / "cells_io.vh"):
        if not path.is_file():
            raise RunError(f"missing yosys simulation library {path}")

    package = ROOT / "tb" / "models" / "tb_control.v"
    models = sorted(path for path in (ROOT / "tb" / "models").glob("*.v") if path != package)
    modelled = set()
    for path in models:
        modelled.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))

    # one copy of the yosys cells with their includes expanded, without the cells tb/models replaces
    # (DP16KD has no behaviour there, TRELLIS_IO compares an input with z, which verilator refuses)
    text = cells_sim.read_text()
    for name in ("common_sim.vh", "ccu2c_sim.vh"):
        text = text.replace(f'`include "{name}"', (datdir / name).read_text(), 1)
    text += "\n" + (datdir / "cells_ff.vh").read_text() + "\n" + (datdir / "cells_io.vh").read_text()
    blackboxes = set()
    defined = set()
    for match in list(re.finditer(r"^[ \t]*module\s+(\\?[\w$]+).*?\bendmodule\b", text, re.M | re.S)):
        name = match.group(1).lstrip("\\")
        body = match.group(0)
        if name in modelled:
            text = text.replace(body, "", 1)
        elif not re.search(r"\b(always|assign)\b|_TECHMAP_REPLACE_", body):
            blackboxes.add(name)
        else:
            defined.add(name)
    defined |= modelled
    work.mkdir(parents=True, exist_ok=True)
    filtered_sim = work / "cells_sim_filtered.v"
    write_atomic(filtered_sim, text)

    # keep only the blackboxes that neither yosys nor tb/models simulate
    kept = []
    for block in re.split(r"(?=^\(\* blackbox \*\))", cells_bb.read_text(), flags=re.M):
        match = re.search(r"^module\s+(\w+)", block, re.M)
        if match is None or match.group(1) in defined or match.group(1) in blackboxes:
            continue
        blackboxes.add(match.group(1))
        kept.append(block)
    filtered_bb = work / "cells_bb_filtered.v"
    write_atomic(filtered_bb, "".join(kept))

    # cells_sim.v includes the flip-flop and I/O cells twice, so NO_INCLUDES keeps the second copy out
    library = [filtered_sim, filtered_bb, *models]

    # the package goes ahead of every file that imports it
    return datdir, [package], library, blackboxes - modelled


# primitives without outputs that matter in simulation
HARMLESS_BLACKBOXES = {"USRMCLK", "GSR", "PUR", "SGSR"}


def check_blackboxes(design_files, blackboxes):
    used = set()
    for path in design_files:
        text = path.read_text(errors="replace")
        for name in blackboxes:
            if re.search(rf"^\s*\\?{name}\s*(#|\w|\\)", text, re.M):
                used.add(name)
    missing = sorted(used - HARMLESS_BLACKBOXES)
    if missing:
        raise RunError("the design uses primitives with no simulation model: " + ", ".join(missing))


def run(command, log, timeout, cwd=None):
    started = time.monotonic()
    with open(log, "w") as handle:
        handle.write("$ " + " ".join(str(part) for part in command) + "\n")
        handle.flush()
        # a process group of its own, so a time-out can kill the whole tree, but no new session: the
        # kernel gives every session its own share of the machine, which would void the nice of make sims
        process = subprocess.Popen([str(part) for part in command], stdout=handle,
                                   stderr=subprocess.STDOUT, cwd=cwd, process_group=0)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise RunError(f"time-out after {timeout} s, see {log}")
    return code, time.monotonic() - started


def compile_sim(sim, name, top, sources, params, work, include, coverage=False, defines=(),
                libraries=(), timeout=1800, includes=(), optimize=True):
    work.mkdir(parents=True, exist_ok=True)
    log = work / "compile.log"
    defines = ["NO_INCLUDES", *defines]
    if sim == "icarus":
        binary = work / "sim.vvp"
        command = [tool("iverilog"), "-g2012", "-o", binary, "-s", top, "-I", include]
        for folder in includes:
            command += ["-I", folder]
        command += [f"-P{top}.{key}={value}" for key, value in params.items()]
        command += [f"-D{define}" for define in defines]
        for library in libraries:
            command += ["-y", library]
        if libraries:
            command += ["-Y", ".v"]
        command += sources
    else:
        binary = work / "sim"
        command = [tool("verilator"), "--binary", "--timing", "-j", str(os.cpu_count() or 4),
                   "--top-module", top, "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-MULTITOP", "-Wno-TIMESCALEMOD", "-Wno-COMBDLY",
                   "-I" + str(include), "-Mdir", work / "obj", "-o", binary.resolve(),
                   "--x-assign", "unique", "--x-initial", "unique"]
        command += [f"-I{folder}" for folder in includes]
        # -O2 runs the top level about a quarter faster than verilator's default -Os. The netlist keeps
        # -Os, because its C++ already takes about 40 minutes to compile.
        if optimize:
            command += ["-MAKEFLAGS", "OPT_FAST=-O2 OPT_GLOBAL=-O2"]
        if coverage:
            command += ["--coverage-line"]
        command += [f"-G{key}={value}" for key, value in params.items()]
        command += [f"-D{define}" for define in defines]
        for library in libraries:
            command += ["-y", library]
        if libraries:
            command += ["+libext+.v"]
        command += sources
    code, _ = run(command, log, timeout=timeout)
    if code != 0 or not binary.exists():
        print(tail(log, 30))
        raise RunError(f"{name}: compile failed, see {log}")
    return binary


def execute(sim, binary, plusargs, work, timeout, coverage_file=None):
    log = work / "sim.log"
    if sim == "icarus":
        command = [tool("vvp"), "-n", binary, *plusargs]
    else:
        # verilator stops at the first $error unless told otherwise, and the models count their own
        command = [binary, "+verilator+error+limit+1000000", *plusargs]
        if coverage_file is not None:
            command.append(f"+verilator+coverage+file+{coverage_file}")
    with sim_slot():
        code, seconds = run(command, log, timeout, cwd=work)
    text = log.read_text(errors="replace")
    results = RESULT_LINE.findall(text)
    return code, seconds, text, results, log


def tail(path, lines):
    text = Path(path).read_text(errors="replace").splitlines()
    return "\n".join(text[-lines:])


def judge(name, code, seconds, text, results, log, expect_fail=None, errors_expected=False):
    if not results:
        print(tail(log, 20))
        raise RunError(f"{name}: no 'N passed, N failed' line, see {log}")
    passed, failed = (int(value) for value in results[-1])
    summary = f"{name}: {passed} passed, {failed} failed, exit {code}, {seconds:.1f} s"
    if expect_fail is not None:
        if code == 0 or failed == 0:
            raise RunError(f"{summary}: the negative test passed, so its checker is blind")
        if not re.search(expect_fail, text):
            print(tail(log, 20))
            raise RunError(f"{summary}: failed, but without the expected message '{expect_fail}'")
        print(f"{summary}: failed as intended")
        return
    if code != 0 or failed != 0 or passed == 0:
        print(tail(log, 20))
        raise RunError(f"{summary}, see {log}")

    # an error printed by the design or a model fails a run that otherwise passed
    stray = [line for line in text.splitlines()
             if re.match(r"\s*(ERROR|%Error|FATAL|%Fatal)", line)]
    if stray and not errors_expected:
        print("\n".join(stray[:10]))
        raise RunError(f"{summary}, but {len(stray)} error lines in {log}")
    print(summary)


def prepare_vectors(name, unit, work):
    script = ROOT / unit["vectors"]
    out = BUILD / name
    out.mkdir(parents=True, exist_ok=True)
    code, _ = run([sys.executable, script, out], work / "vectors.log", timeout=600, cwd=ROOT)
    if code != 0:
        print(tail(work / "vectors.log", 20))
        raise RunError(f"{name}: vector generator failed")
    return out


def synthesize(settings, work):
    files = sorted(ROOT.glob(settings["files"]))
    if not files:
        raise RunError(f"nothing matches {settings['files']}")
    top = settings["top"]
    netlist = work / f"{top}_netlist.v"
    script = [f"read_verilog -defer {' '.join(str(path) for path in files)}"]
    script += [f"chparam -set {key} {value} {top}" for key, value in settings.get("chparam", {}).items()]
    script += [f"hierarchy -top {top}", f"synth_ecp5 -top {top} -nowidelut", f"write_verilog -noattr {netlist}"]
    work.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, TMPDIR="/tmp", TERM="xterm")
    with open(work / "yosys.log", "w") as log:
        result = subprocess.run([tool("yosys"), "-q", "-p", "; ".join(script)], stdout=log,
                                stderr=subprocess.STDOUT, env=environment, timeout=1800)
    if result.returncode != 0 or not netlist.is_file():
        raise RunError(f"synthesis of {top} failed, see {work / 'yosys.log'}")
    return netlist


def run_unit(name, sim, plusargs, expect_fail, timeout):
    if name not in UNITS:
        raise RunError(f"unknown unit test {name}, known: {', '.join(UNITS)}")
    unit = UNITS[name]
    work = BUILD / sim / "unit" / name
    with exclusive(work):
        run_unit_locked(name, unit, work, sim, plusargs, expect_fail, timeout)


def run_unit_locked(name, unit, work, sim, plusargs, expect_fail, timeout):
    datdir, package, primitives, blackboxes = primitive_sources(BUILD / sim / "prims")
    check_blackboxes(rtl_sources(), blackboxes)
    sources = [ROOT / path for path in unit["sources"]]
    for path in sources:
        if not path.is_file():
            raise RunError(f"{name}: missing {path.relative_to(ROOT)}")
    args = list(plusargs)
    if "vectors" in unit:
        work.mkdir(parents=True, exist_ok=True)
        args.append(f"+vectors={prepare_vectors(name, unit, work)}/")
    # a unit takes its modules from rtl/ by file name, so unfinished files elsewhere do not stop it
    libraries = sorted({path.parent for path in rtl_sources()})
    defines = []
    if "synthesize" in unit:
        sources.append(synthesize(unit["synthesize"], work))
        libraries = []
        defines = ["GATE"]
    binary = compile_sim(sim, name, unit["top"], package + sources + primitives,
                         unit.get("params", {}), work, datdir, libraries=libraries, defines=defines,
                         includes=[ROOT / folder for folder in unit.get("includes", [])])
    result = execute(sim, binary, args, work, timeout)
    judge(f"unit {name} ({sim})", *result, expect_fail=expect_fail,
          errors_expected=unit.get("errors_expected", False))


# the full-length case is written into the build tree, never committed
FULL_CASE = "full_8192"
FULL_FOLDER = ROOT / "build" / "model" / "full"
FULL_PLUSARGS = ["+rate_min=70", "+watchdog_ns=200000000", "+wait_limit_ns=100000000"]

# full-length top-1 cases, each written by model/cases_top1.py into build/model/<name>
TOP1_FULL = {
    "full_top1_8192": FULL_PLUSARGS,
    "full_top1_vocab": FULL_PLUSARGS,
    "full_top1_65535": ["+watchdog_ns=50000000", "+wait_limit_ns=20000000"],
}

# its pack is far larger than a committed case, so the run writes it from the generator's own seed
CI_GENERATED = ["full_top1_65535"]

# cases above the committed size limit, written by model/gen_cases.py into build/model/<name> (its RUN_GENERATED)
RUN_GENERATED = ["release_last_use_narrow", "release_last_use_narrow_top1", "release_last_use_wide",
                 "release_last_use_wide_top1", "release_outside_mask", "release_outside_mask_top1"]

# cases that fail on the present RTL, each with its known issue in the README. They run and fail in make sim,
# but a planted fault is never counted as caught by them.
KNOWN_FAILING = {}

# the error log cases run for 8 to 16 ms of card time
CASE_PLUSARGS = {"regs_uart_log": ["+watchdog_ns=20000000"], "uart_log_burst": ["+watchdog_ns=20000000"],
                 "boot_not_ready": ["+not_ready=1"]}

# board figures of the training cases, which model/cases_training.py computed their expectations for
CASE_PLUSARGS.update({
    "train_after_lock": ["+usb_tree_ns=3.2", "+sdram_extra_ns=1", "+bridge_tco_min_ns=1", "+bridge_tco_max_ns=3",
                         "+bridge_tco_ns=2", "+watchdog_ns=20000000"],
    "train_after_reset": ["+usb_tree_ns=3.2", "+sdram_extra_ns=1", "+bridge_tco_min_ns=1", "+bridge_tco_max_ns=3",
                          "+bridge_tco_ns=2", "+watchdog_ns=20000000"],
    "train_board_early": ["+usb_tree_ns=0.5", "+bridge_flight_ns=0.2", "+sdram_flight_ns=0.4"],
    "train_board_late": ["+usb_tree_ns=2", "+bridge_flight_ns=0.5", "+sdram_flight_ns=0.6"],
    "train_bridge_fast": ["+bridge_tco_min_ns=1", "+bridge_tco_max_ns=3", "+bridge_tco_ns=2"],
    "train_bridge_slow": ["+bridge_tco_min_ns=5", "+bridge_tco_max_ns=7", "+bridge_tco_ns=6"],
    "train_bridge_whole": ["+bridge_tco_min_ns=1", "+bridge_tco_max_ns=7", "+bridge_tco_ns=4"],
    "train_link_lost": ["+usb_tree_ns=3.2", "+bridge_tco_min_ns=1", "+bridge_tco_max_ns=3", "+bridge_tco_ns=2"],
    "train_no_preamble": ["+host_preamble=0"],
    "train_sdram_no_window": ["+sdram_window_zero", "+expect_sdram_state=3"],
    "train_sdram_final_check": ["+sdram_final_fail=1", "+expect_sdram_state=4"],
    "train_sdram_outside": ["+sdram_extra_ns=1"],
    "train_sdram_outside_built": ["+sdram_extra_ns=1", "+sdram_train_bypass=1", "+expect_sdram_state=0"],
    "train_sweep_early": ["+usb_tree_ns=3.2", "+sdram_extra_ns=1", "+bridge_tco_min_ns=1", "+bridge_tco_max_ns=3",
                          "+bridge_tco_ns=2"],
    "train_sweep_late": ["+usb_tree_ns=3.2", "+sdram_extra_ns=1", "+bridge_tco_min_ns=1", "+bridge_tco_max_ns=3",
                         "+bridge_tco_ns=2"],
    "train_tx_timeout": ["+usb_tree_ns=3.2", "+bridge_tco_min_ns=1", "+bridge_tco_max_ns=3", "+bridge_tco_ns=2"],
    "train_usb_outside": ["+usb_tree_ns=3.2", "+bridge_tco_min_ns=1", "+bridge_tco_max_ns=3", "+bridge_tco_ns=2"],
})

# cases of model/cases_host.py on a board whose SDRAM has no capture window
CASE_PLUSARGS.update({
    "not_trained_where": ["+sdram_window_zero", "+expect_sdram_state=3"],
    "not_trained_stalled": ["+sdram_window_zero", "+expect_sdram_state=3"],
})
CASE_PLUSARGS["session_training_cut"] = ["+session_read_cut=1"]
NEGATIVE.append(("top", "smoke", ["+session_read_cut=2"], r"training read of a SESSION frame was never cut"))
# both clock stops of clock_stop_strobes must meet a stale strobe, which is what the case is for
CASE_PLUSARGS["clock_stop_strobes"] = ["+strobe_reach=1"]
NEGATIVE.append(("top", "clock_stop_strobes", ["+strobe_queued=0"], r"no word moved by a stale read strobe"))
# a buffer release while the dispatcher has a READ_DATA under way: BUFFER_FREE must still lead the NOTIFY,
# and the READ_DATA records are answer-free, which the swapped records must show does not hide that order
CASE_PLUSARGS["free_behind_readback"] = ["+free_reach=1"]
NEGATIVE.append(("top", "free_after_readback", ["+reorder_free"], r"\(BUFFER_FREE\) mismatch in word|\(NOTIFY\) mismatch in word"))
NEGATIVE.append(("top", "free_after_readback", ["+free_reach=1"], r"no buffer release met a dispatcher answer"))


# committed cases run again with a disturbance in mid-traffic, then the whole script once more
VARIANTS = {
    "smoke_board_reset": ("smoke", ["+disturb_op=7", "+disturb_arg=1000", "+disturb_at_frames=2"]),
    "smoke_engine_reset": ("smoke", ["+disturb_op=4", "+disturb_arg=2", "+disturb_at_frames=2"]),
    "smoke_sdram_reset": ("smoke", ["+disturb_op=4", "+disturb_arg=1", "+disturb_at_frames=2"]),
    "smoke_link_reset": ("smoke", ["+disturb_op=4", "+disturb_arg=3", "+disturb_at_frames=2"]),
    "smoke_clock_stop": ("smoke", ["+disturb_op=3", "+disturb_arg=100000", "+disturb_at_frames=4"]),
    "several_tiles_board_reset": ("several_tiles", ["+disturb_op=7", "+disturb_arg=1000",
                                                    "+disturb_at_frames=3"]),
    # each domain reset alone in mid-traffic, with an access waiting for the first cycle after it
    "reset_traffic_bus": ("reset_traffic", ["+disturb_op=8", "+disturb_arg=2", "+disturb_at_frames=3"]),
    "reset_traffic_sdram": ("reset_traffic", ["+disturb_op=8", "+disturb_arg=1", "+disturb_at_frames=35",
                                              "+first_command=1"]),
    "reset_traffic_engine": ("reset_traffic", ["+disturb_op=4", "+disturb_arg=2", "+disturb_at_frames=35",
                                               "+first_command=1"]),
    "reset_traffic_link": ("reset_traffic", ["+disturb_op=4", "+disturb_arg=3", "+disturb_at_frames=33",
                                             "+first_access=1"]),
    "reset_traffic_clock_stop": ("reset_traffic", ["+disturb_op=3", "+disturb_arg=100000",
                                                   "+disturb_at_frames=35", "+first_access=1"]),
    # the bus domain reset asserted while the flash clock is high, during the boot read of the record
    "smoke_flash_bus_reset": ("smoke", ["+flash_bus_reset=1"]),
    "reset_traffic_oscillator": ("reset_traffic", ["+disturb_op=8", "+disturb_arg=3", "+force_ns=20000",
                                                   "+disturb_at_frames=35", "+first_command=1"]),
    # each domain reset alone while the first top-1 job streams, then the whole list again
    "top1_traffic_board_reset": ("top1_traffic", ["+disturb_op=7", "+disturb_arg=1000", "+disturb_at_frames=20"]),
    "top1_traffic_bus": ("top1_traffic", ["+disturb_op=8", "+disturb_arg=2", "+disturb_at_frames=3"]),
    "top1_traffic_sdram": ("top1_traffic", ["+disturb_op=8", "+disturb_arg=1", "+disturb_at_frames=20",
                                            "+first_command=1"]),
    "top1_traffic_engine": ("top1_traffic", ["+disturb_op=4", "+disturb_arg=2", "+disturb_at_frames=20",
                                             "+first_command=1"]),
    "top1_traffic_link": ("top1_traffic", ["+disturb_op=4", "+disturb_arg=3", "+disturb_at_frames=20",
                                           "+first_access=1"]),
}

# channel 0 or 3 released from its engine reset one cycle after the top level's synchronizers, at power-up
# and at the engine reset in mid-traffic
VARIANTS.update({
    "smoke_engine_skew_0": ("smoke", ["+engine_reset_skew=0"]),
    "smoke_engine_skew_3": ("smoke", ["+engine_reset_skew=3"]),
    "reset_traffic_engine_skew_0": ("reset_traffic", ["+disturb_op=4", "+disturb_arg=2", "+disturb_at_frames=35",
                                                      "+first_command=1", "+engine_reset_skew=0"]),
    "reset_traffic_engine_skew_3": ("reset_traffic", ["+disturb_op=4", "+disturb_arg=2", "+disturb_at_frames=35",
                                                      "+first_command=1", "+engine_reset_skew=3"]),
})
NEGATIVE.append(("top", "smoke", ["+engine_reset_skew=0", "+negative_reset=11"],
                 r"no engine reset release of the skewed channel came after the sequencer's"))
NEGATIVE.append(("top", "smoke", ["+engine_reset_skew=4"], r"engine_reset_skew names no channel"))

# an sdram domain reset forced in mid-stream at 16 phases of the 8 ns clock, each followed by the case again on
# the weights that the reset found in SDRAM. CI runs four of them, make full all 16 as reset_phase_sweep.
PHASE_STEPS = 16
PHASE_VARIANTS = {
    f"reset_phase_{step:02d}": ("reset_phase", ["+disturb_op=8", "+disturb_arg=1", "+disturb_at_frames=3",
                                                f"+force_phase_ns={step * 8.0 / PHASE_STEPS:.3f}"])
    for step in range(PHASE_STEPS)}
VARIANTS.update({name: PHASE_VARIANTS[name] for name in ("reset_phase_00", "reset_phase_06", "reset_phase_09",
                                                         "reset_phase_12")})
PHASE_SWEEP = "reset_phase_sweep"

# the bus domain reset forced in the boot read of the record, point x 6.25 ns after a rising flash clock edge inside
# an address or data byte, so that the 16 points fall 1.25 ns apart in the bus period and four in each bus cycle of a
# bit. The record is read again and the smoke session follows. CI runs one point of each bus cycle.
FLASH_PHASE_VARIANTS = {
    f"flash_reset_phase_{point:02d}": ("smoke", [f"+flash_bus_reset={26 + 8 * point + point % 4}",
                                                f"+flash_reset_delay_ns={6.25 * point:.2f}", "+flash_cut_read=1"])
    for point in range(16)}
PHASE_VARIANTS.update(FLASH_PHASE_VARIANTS)
VARIANTS.update({name: FLASH_PHASE_VARIANTS[name] for name in ("flash_reset_phase_02", "flash_reset_phase_05",
                                                               "flash_reset_phase_09", "flash_reset_phase_12")})
NEGATIVE.append(("unit", "boot_ctrl_golden", ["+negative_split"],
                 r"chip select and clock changed at the same bus clock edge"))
# a usb domain reset asserted at 16 phases of the 10 ns bridge clock while the card reads, then a new
# session with its training and the case again. CI runs four, make full all 16 in reset_phase_sweep.
USB_PHASE_STEPS = 16
USB_PHASE_VARIANTS = {
    f"usb_reset_phase_{step:02d}": ("smoke", ["+disturb_op=9", "+disturb_at_frames=1",
                                             f"+usb_reset_phase_ns={step * 10.0 / USB_PHASE_STEPS:.3f}"])
    for step in range(USB_PHASE_STEPS)}
PHASE_VARIANTS.update(USB_PHASE_VARIANTS)
VARIANTS.update({name: USB_PHASE_VARIANTS[name] for name in ("usb_reset_phase_00", "usb_reset_phase_05",
                                                             "usb_reset_phase_10", "usb_reset_phase_13")})

# the bridge pins through a usb domain reset: strobes preset at the assertion, as the release 2.0 pin
# registers could set them, must be reported by the bridge model
NEGATIVE.append(("top", "usb_reset_phase_06", ["+plant_async_pins"], r"(usb_rd_n|usb_oe_n) changed .* not at one"))
NEGATIVE.append(("unit", "bridge_model", ["+skip_preamble_word"], r"ERROR training window -3 to \+5"))

# the capture sweep on the board of train_sdram_outside, disturbed once at sweep step k (offset k - 6): a board
# reset, an SDRAM domain reset, a bus domain reset or PLL A losing lock, then the case on the retrained phase
SWEEP_BOARD = ["+sdram_extra_ns=1"]
VARIANTS.update({
    "smoke_sdram_extra": ("smoke", ["+sdram_extra_ns=1.0"]),
    "train_sdram_outside_board_03": ("train_sdram_outside", SWEEP_BOARD + ["+sweep_reset=1", "+sweep_offset=3"]),
    "train_sdram_outside_board_15": ("train_sdram_outside", SWEEP_BOARD + ["+sweep_reset=1", "+sweep_offset=15"]),
    "train_sdram_outside_sdram_09": ("train_sdram_outside", SWEEP_BOARD + ["+sweep_reset=2", "+sweep_offset=9"]),
    "train_sdram_outside_sdram_19": ("train_sdram_outside", SWEEP_BOARD + ["+sweep_reset=2", "+sweep_offset=19"]),
    "train_sdram_outside_bus_06": ("train_sdram_outside", SWEEP_BOARD + ["+sweep_reset=3", "+sweep_offset=6"]),
    "train_sdram_outside_lock_00": ("train_sdram_outside", SWEEP_BOARD + ["+sweep_reset=4", "+sweep_offset=0",
                                                                          "+sweep_in_move=1"]),
    "train_sdram_outside_lock_12": ("train_sdram_outside", SWEEP_BOARD + ["+sweep_reset=4", "+sweep_offset=12"]),
})
# the bridge sweep of train_usb_outside cut once at step k (offset k - 7) while it reads the preamble: a bus domain
# reset, which pulses usb_rst_n and starts a new sweep, or PLL C losing lock. A PLL C drop leaves the bridge holding
# the rest of the preamble, so it is placed early, where that rest covers a whole sweep on this board.
USB_OUTSIDE_BOARD = CASE_PLUSARGS["train_usb_outside"]
VARIANTS.update({
    "train_usb_outside_bus_05": ("train_usb_outside", USB_OUTSIDE_BOARD + ["+sweep_bridge=1", "+sweep_reset=3",
                                                                          "+sweep_offset=5"]),
    "train_usb_outside_lock_03": ("train_usb_outside", USB_OUTSIDE_BOARD + ["+sweep_bridge=1", "+sweep_reset=5",
                                                                           "+sweep_offset=3"]),
})
NEGATIVE += [
    ("top", "smoke", ["+sdram_extra_ns=1.0", "+sdram_train_bypass"], r"never arrived|mismatch in word"),
    ("top", "train_sdram_outside_sdram_09", ["+negative_reset=10"],
     r"phase controller's offset differs from its PLL's phase"),
    ("top", "train_sdram_outside", ["+sweep_reset=2", "+sweep_offset=25"], r"sweep event point was never reached"),
    ("top", "train_usb_outside", ["+bridge_train_bypass=1"], r"no SESSION_ACK for the SESSION frame"),
    ("top", "train_nominal", ["+bridge_window_zero"], r"no SESSION_ACK for the SESSION frame"),
    ("top", "train_nominal", ["+usb_tree_ns=2.0"], r"mismatch in word"),
    ("top", "train_sdram_outside_built", ["+sdram_train_bypass=0"], r"mismatch in word"),
]

# bridge boards of model/cases_retrain.py, where a sweep can end without a window. The late-window board's sweep is
# cut by a PLL C drop at its last step (offset 13), which leaves too little preamble for a whole sweep after it.
CASE_PLUSARGS.update({
    "train_narrow_window": ["+usb_tree_ns=2.1925", "+bridge_tco_min_ns=0.5", "+bridge_tco_max_ns=9.46",
                            "+bridge_tco_ns=4.98", "+expect_bridge_state=3"],
    "train_narrow_window_early": ["+usb_tree_ns=2.4", "+bridge_tco_min_ns=0.5", "+bridge_tco_max_ns=9.46",
                                  "+bridge_tco_ns=4.98", "+expect_bridge_state=3"],
    "train_tx_timeout_unreadable": ["+usb_tree_ns=0.61", "+bridge_tco_min_ns=1", "+bridge_tco_max_ns=8.71",
                                    "+bridge_tco_ns=4.855"],
    "train_preamble_late_unreadable": ["+usb_tree_ns=0.61", "+bridge_tco_min_ns=1", "+bridge_tco_max_ns=8.71",
                                       "+bridge_tco_ns=4.855"],
    "train_window_late": ["+usb_tree_ns=0.15", "+bridge_tco_min_ns=5", "+bridge_tco_max_ns=9.5", "+bridge_tco_ns=7.25"],
})
VARIANTS["train_window_late_lock_20"] = ("train_window_late", CASE_PLUSARGS["train_window_late"] + [
    "+sweep_bridge=1", "+sweep_reset=5", "+sweep_offset=20"])


# sweep cases: with +sweep_report the sequencer and the result merge count the events that met each cycle
# of a MATVEC's decode, check and issue and each word of a handover, and every cycle listed here must be met
SWEEP_CYCLES = ["DECODE cycle 0", "CHECK cycle 0", "SIZE cycle 0", "SIZE cycle 1", "ACT cycle 0",
                "ISSUE cycle 0"]
HANDOVER_WORDS = [f"abort met handover word {word}" for word in range(9)]
SWEEP_REACH = {
    "abort_sweep_host": [f"HOST_ABORT met MATVEC {cycle}" for cycle in SWEEP_CYCLES],
    "abort_sweep_link": [f"LINK_LOST met MATVEC {cycle}" for cycle in SWEEP_CYCLES],
    "abort_sweep_crc": [f"channel error met MATVEC {cycle}" for cycle in SWEEP_CYCLES],
    "abort_sweep_handover": HANDOVER_WORDS,
    # the count of a state's cycles stops at 7, which stands for the rest of a long ENTRY wait
    "abort_entry_wait": [f"{kind} met MATVEC ENTRY cycle 7" for kind in ("HOST_ABORT", "LINK_LOST",
                                                                          "channel error")],
}
SWEEP_LINE = re.compile(r"^sweep: (.+), (\d+) times$", re.M)


def sweep_reach(case, plusargs):
    """The sweep list of the case, or of the case named by +sweep_reach=NAME."""
    named = [arg.split("=", 1)[1] for arg in plusargs if arg.startswith("+sweep_reach=")]
    return SWEEP_REACH.get(named[-1] if named else case)


def check_reach(reach, result):
    # a listed cycle that no event met fails the run like a failed check of the testbench
    code, seconds, text, results, log = result
    met = {label for label, count in SWEEP_LINE.findall(text) if int(count) > 0}
    missed = [label for label in reach if label not in met]
    print(f"{log.parent.name}: {len(reach) - len(missed)} of {len(reach)} sweep points met")
    if not missed or not results:
        return result
    lines = [f"ERROR sweep point never met: {label}" for label in missed]
    print("\n".join(lines))
    text += "\n" + "\n".join(lines)
    passed, failed = results[-1]
    return 1, seconds, text, results + [(passed, str(int(failed) + len(missed)))], log


NEGATIVE.append(("top", "top1_order", ["+sweep_reach=abort_sweep_host"], r"sweep point never met: HOST_ABORT"))


def case_names(name):
    if name == PHASE_SWEEP:
        return sorted(PHASE_VARIANTS)
    if name != "all":
        return [name]
    names = sorted(path.parent.name for path in CASES.glob("*/host.mem"))
    if not names:
        raise RunError("no case folder with a host.mem under tests/cases/")
    return CI_GENERATED + sorted(names + RUN_GENERATED) + sorted(VARIANTS)


def case_folder(case):
    if case in PHASE_VARIANTS:
        return CASES / PHASE_VARIANTS[case][0]
    if case in VARIANTS:
        return CASES / VARIANTS[case][0]
    if case in TOP1_FULL or case in RUN_GENERATED:
        folder = ROOT / "build" / "model" / case
        expect = folder / "expect.mem"
        # a case written by another version of the model is written again
        digest = hashlib.sha256(b"".join(path.read_bytes() for path in sorted((ROOT / "model").glob("*.py"))))
        stamp = folder / "model.sha256"
        if case in TOP1_FULL:
            command = [sys.executable, "-m", "model.cases_top1", case, folder]
        else:
            command = [sys.executable, "-m", "model.gen_cases", "--out", folder.parent, "--only", case]
        with exclusive(folder):
            if not expect.is_file() or not stamp.is_file() or stamp.read_text() != digest.hexdigest():
                if expect.is_file():
                    expect.unlink()
                folder.mkdir(parents=True, exist_ok=True)
                code, _ = run(command, folder.parent / f"{case}.generate.log", timeout=3600, cwd=ROOT)
                if code != 0 or not expect.is_file():
                    raise RunError(f"generating {case} failed, see {folder.parent / (case + '.generate.log')}")
                stamp.write_text(digest.hexdigest())
        return folder
    if case != FULL_CASE:
        return CASES / case
    if not (FULL_FOLDER / "expect.mem").is_file():
        FULL_FOLDER.mkdir(parents=True, exist_ok=True)
        code, _ = run([sys.executable, "-m", "model.gen_cases", "--full", FULL_FOLDER],
                      FULL_FOLDER / "generate.log", timeout=3600, cwd=ROOT)
        if code != 0:
            raise RunError(f"generating the full-length case failed, see {FULL_FOLDER / 'generate.log'}")
    return FULL_FOLDER


def split_names(name):
    """Top-level and boot case names of a run: all, boot, one name or a comma-separated list."""
    boot = boot_case_names()
    if name == "boot":
        return [], boot
    if name == "all":
        return case_names("all"), boot
    names = [part for part in name.split(",") if part]
    top = []
    for part in names:
        if part not in boot:
            top += case_names(part)
    return top, [part for part in names if part in boot]


def run_top(name, sim, netlist, coverage, fourstate, plusargs, expect_fail, timeout, jobs=None,
            first_failure=False):
    if coverage and sim != "verilator":
        raise RunError("line coverage needs --sim verilator")
    if fourstate and sim != "icarus":
        raise RunError("the four-state run needs --sim icarus")

    top, boot = ([], []) if jobs is not None else split_names(name)
    if name == "all" and (netlist or fourstate):
        boot = []
    if boot and (netlist or fourstate):
        raise RunError("boot cases run on the RTL only, with two-state or coverage builds")
    if jobs is None:
        jobs = [(case, plusargs, expect_fail, case) for case in top]
    # with --first-failure a failed case stops every case not yet started, as a planted fault needs one
    stop = threading.Event() if first_failure else None

    flavour = "netlist" if netlist else "rtl"
    if coverage:
        flavour += "_coverage"
    if fourstate:
        flavour += "_fourstate"
    work = BUILD / sim / f"top_{flavour}"

    def top_part():
        if not jobs:
            return [], []
        with exclusive(work):
            one_case = top_case_runner(sim, netlist, coverage, fourstate, timeout, work)
            return run_pool(one_case, jobs, stop)

    def boot_part():
        if not boot:
            return [], []
        return run_boot(boot, sim, coverage, plusargs, expect_fail, timeout, stop)

    # the boot images compile and run beside the top-level cases, or after them with --first-failure,
    # where a failure among the top-level cases saves both builds
    failures, coverage_files = [], []
    if stop is not None:
        for part in (top_part, boot_part):
            if stop.is_set():
                break
            failed, files = part()
            failures += failed
            coverage_files += files
    else:
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            for part in [pool.submit(top_part), pool.submit(boot_part)]:
                failed, files = part.result()
                failures += failed
                coverage_files += files

    if coverage:
        report_coverage(coverage_files, work if jobs else BUILD / sim / "boot_golden_rtl_coverage")
    if stop is not None and stop.is_set():
        print("cases after the first failure were not run")
    if failures:
        raise RunError("failed: " + ", ".join(failures))


def run_pool(one_case, jobs, stop=None):
    """Runs one_case on every job side by side; each returns its failures and coverage files."""
    def guarded(job):
        if stop is not None and stop.is_set():
            return [], []
        failed, files = one_case(job)
        if failed and stop is not None:
            stop.set()
        return failed, files

    failures = []
    coverage_files = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=sim_jobs()) as pool:
        for failed, files in pool.map(guarded, jobs):
            failures += failed
            coverage_files += files
    return failures, coverage_files


def top_case_runner(sim, netlist, coverage, fourstate, timeout, work):
    """Builds the top-level testbench in work and returns the function that runs one case job on it."""
    flavour = work.name[len("top_"):]
    datdir, package, primitives, blackboxes = primitive_sources(BUILD / sim / "prims")
    if netlist:
        netlist = Path(netlist).resolve()
        if not netlist.is_file():
            raise RunError(f"missing netlist {netlist}")
        design = [netlist]
    else:
        design = rtl_sources()
    check_blackboxes(design, blackboxes)

    bench = [ROOT / "tb" / "tb_top.v"]
    defines = ["NETLIST"] if netlist else []
    if sim == "icarus":
        # icarus keeps 2^18 words a channel in a hashed memory, verilator the full 2^25
        defines.append("SDRAM_MEM_BITS=18")
    # the C++ of a whole-design netlist takes verilator far longer to compile than the rtl
    binary = compile_sim(sim, "tb_top", "tb_top", package + bench + design + primitives, {}, work, datdir,
                         coverage=coverage, defines=defines, timeout=4 * 3600 if netlist else 1800,
                         optimize=not netlist)

    # a job is (case, plusargs, expected failure, folder name); cases share the binary and each has
    # its own folder, so they run side by side
    def one_case(job):
        case, extra, expect, label = job
        try:
            folder = case_folder(case)
        except RunError as error:
            print(f"FAIL top {case}: {error}")
            return [label], []
        for required in ("host.mem", "expect.mem"):
            if not (folder / required).is_file():
                print(f"FAIL top {case}: missing {required}")
                return [label], []
        case_work = work / "cases" / label
        case_work.mkdir(parents=True, exist_ok=True)
        coverage_file = case_work / "coverage.dat" if coverage else None
        if coverage_file is not None and coverage_file.exists():
            coverage_file.unlink()
        args = [f"+case={folder}/", *extra]
        if case == FULL_CASE:
            args += FULL_PLUSARGS
        args += TOP1_FULL.get(case, [])
        args += CASE_PLUSARGS.get(case, [])
        if case in VARIANTS or case in PHASE_VARIANTS:
            args += {**PHASE_VARIANTS, **VARIANTS}[case][1] + ["+watchdog_ns=20000000"]
        if fourstate:
            args.append("+fourstate")
        reach = sweep_reach(case, extra)
        if reach:
            args.append("+sweep_report")
        failed = []
        try:
            result = execute(sim, binary, args, case_work, timeout, coverage_file)
            if reach:
                result = check_reach(reach, result)
            judge(f"top {case} ({sim}, {flavour})", *result, expect_fail=expect)
        except RunError as error:
            print(f"FAIL {error}")
            failed.append(label)
        if coverage_file is None:
            return failed, []
        if not coverage_file.is_file():
            failed.append(f"{label} coverage")
            return failed, []
        return failed, [coverage_file]

    return one_case


# boot cases: each stage is a fresh simulation of the image the device would load, with the flash
# contents of the stage before
BOOT_PARAMS = {"BUSY_TIMEOUT": 20000, "PROG_PULSE": 100, "CONFIRM_TIMEOUT": 100000}
BOOT_IMAGES = {"golden": 1, "update": 0}


def boot_case_names():
    return sorted(path.parent.name for path in CASES.glob("*/stages.txt"))


def read_stages(folder):
    stages = []
    for line in (folder / "stages.txt").read_text().splitlines():
        fields = line.split("//")[0].split()
        if not fields:
            continue
        if len(fields) < 3 or fields[1] not in BOOT_IMAGES or fields[2] not in ("reload", "stay"):
            raise RunError(f"{folder.name}: bad line in stages.txt: {line}")
        for required in ("host.mem", "expect.mem"):
            if not (folder / fields[0] / required).is_file():
                raise RunError(f"{folder.name}: stage {fields[0]} has no {required}")
        stages.append((fields[0], fields[1], fields[2] == "reload", fields[3:]))
    if not stages:
        raise RunError(f"{folder.name}: stages.txt names no stage")
    return stages


def merge_plusargs(stage_args, extra):
    # a plusarg given on the command line replaces the stage's own, so a negative test can change one
    keys = {arg.split("=")[0] for arg in extra}
    return [arg for arg in stage_args if arg.split("=")[0] not in keys] + list(extra)


def run_boot(names, sim, coverage, plusargs, expect_fail, timeout, stop=None):
    works = boot_works(sim, coverage)
    with exclusive(works["golden"]), exclusive(works["update"]):
        one_case = boot_case_runner(sim, coverage, timeout, works)
        return run_pool(one_case, [(case, plusargs, expect_fail) for case in names], stop)


def boot_works(sim, coverage):
    flavour = "rtl_coverage" if coverage else "rtl"
    return {image: BUILD / sim / f"boot_{image}_{flavour}" for image in BOOT_IMAGES}


def boot_case_runner(sim, coverage, timeout, works):
    """Builds both images and returns the function that runs one boot case job, stage after stage."""
    datdir, package, primitives, blackboxes = primitive_sources(BUILD / sim / "prims")
    design = rtl_sources()
    check_blackboxes(design, blackboxes)
    defines = ["SDRAM_MEM_BITS=18"] if sim == "icarus" else []

    def build(image):
        params = dict(BOOT_PARAMS, GOLDEN=BOOT_IMAGES[image])
        return compile_sim(sim, f"tb_top {image}", "tb_top", package + [ROOT / "tb" / "tb_top.v"] + design + primitives,
                           params, works[image], datdir, coverage=coverage, defines=defines)

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        binaries = dict(zip(BOOT_IMAGES, pool.map(build, BOOT_IMAGES)))

    def one_case(job):
        case, plusargs, expect_fail = job[:3]
        folder = CASES / case
        coverage_files = []
        started = time.monotonic()
        try:
            stages = read_stages(folder)
        except RunError as error:
            print(f"FAIL top {case}: {error}")
            return [case], coverage_files
        flash = folder / "flash.mem"
        # a negative run keeps its stages apart from the passing run of the same case
        label = job[3] if len(job) > 3 else case
        for stage, image, reload, stage_args in stages:
            stage_work = works["golden"] / "cases" / label / stage
            stage_work.mkdir(parents=True, exist_ok=True)
            dump = stage_work / "flash_dump.mem"
            if dump.exists():
                dump.unlink()
            args = [f"+case={folder / stage}/", f"+flash_dump={dump}", f"+reload={int(reload)}",
                    f"+flash_expect={folder / stage / 'flash_expect.mem'}"]
            if flash.is_file():
                args.append(f"+flash_load={flash}")
            args = merge_plusargs(args + stage_args, plusargs)
            coverage_file = stage_work / "coverage.dat" if coverage else None
            name = f"top {case} stage {stage} ({sim}, {image})"
            try:
                result = execute(sim, binaries[image], args, stage_work, timeout, coverage_file)
                if expect_fail is not None and (result[0] != 0 or not result[3] or result[3][-1][1] != "0"):
                    judge(name, *result, expect_fail=expect_fail)
                    return [], coverage_files
                judge(name, *result)
            except RunError as error:
                print(f"FAIL {error}")
                return [case], coverage_files
            if coverage_file is not None:
                coverage_files.append(coverage_file)
            if not dump.is_file():
                print(f"FAIL {name}: the testbench wrote no flash contents")
                return [case], coverage_files
            flash = dump
        if expect_fail is not None:
            print(f"FAIL top {case} ({sim}): every stage passed, so the negative test's checker is blind")
            return [case], coverage_files
        print(f"top {case} ({sim}): {len(stages)} stages passed, {time.monotonic() - started:.1f} s")
        return [], coverage_files

    return one_case


def report_coverage(files, work):
    if not files:
        raise RunError("no coverage data was written")
    info = work / "coverage.info"
    code, _ = run([tool("verilator_coverage"), "--write-info", info, *files],
                  work / "coverage.log", timeout=600)
    if code != 0 or not info.is_file():
        raise RunError(f"verilator_coverage failed, see {work / 'coverage.log'}")

    per_file = {}
    current = None
    for line in info.read_text().splitlines():
        if line.startswith("SF:"):
            current = Path(line[3:]).resolve()
            per_file.setdefault(current, {})
        elif line.startswith("DA:") and current is not None:
            number, count = line[3:].split(",")[:2]
            lines = per_file[current]
            lines[int(number)] = max(lines.get(int(number), 0), int(count))
        elif line == "end_of_record":
            current = None
    rtl = (ROOT / "rtl").resolve()
    rows = []
    found = hit = 0
    for path, lines in sorted(per_file.items()):
        if rtl not in path.parents:
            continue
        covered = sum(1 for count in lines.values() if count > 0)
        rows.append(f"{100.0 * covered / max(len(lines), 1):6.1f}%  {covered:6d} / {len(lines):6d}  "
                    f"{path.relative_to(ROOT)}")
        found += len(lines)
        hit += covered
    if found == 0:
        raise RunError("coverage data holds no line of rtl/")
    percent = 100.0 * hit / found
    rows.append(f"{percent:6.1f}%  {hit:6d} / {found:6d}  all of rtl/")
    (work / "coverage.txt").write_text("\n".join(rows) + "\n")
    print("\n".join(rows))
    if percent < COVERAGE_TARGET:
        raise RunError(f"line coverage {percent:.1f}% is below {COVERAGE_TARGET:.0f}%")


def run_negative(sim, timeout):
    run_suite(sim, timeout, passing=False)


# rough run times in seconds of the longest simulations of make test, so that they start first
LONGEST = {
    "regs_uart_log": 540, "fp_accum_gate": 340, "abort_sweep_link": 300, "uart_log_burst": 300, "boot_install": 200,
    "reset_traffic_oscillator": 170, "train_after_reset": 150, "boot_bad_magic": 150, "boot_flash_timeout": 140,
    "train_after_lock": 140, "top1_traffic_bus": 140, "top1_traffic_engine": 130, "top1_traffic_board_reset": 130,
    "top1_traffic_sdram": 130, "reset_traffic_sdram": 130, "sdram_ctrl_cases": 130, "reset_traffic_engine": 130,
    "smoke_clock_stop": 120, "reset_traffic_bus": 120, "boot_attempt_limit": 110, "abort_sweep_host": 110,
    "abort_sweep_crc": 110, "abort_sweep_handover": 100, "boot_confirm_timeout": 100,
}


def run_suite(sim, timeout, passing=True):
    """Every simulation of make test in one pool, the longest first: the unit tests, the top-level and
    boot cases (passing) and the negative tests. Without passing, the negative tests alone."""
    boot = set(boot_case_names())
    jobs = []
    if passing:
        jobs += [("unit", name, [], None, name) for name in UNITS]
        jobs += [("boot" if case in boot else "top", case, [], None, case)
                 for case in case_names("all") + sorted(boot)]
    for number, (kind, target, plusargs, message) in enumerate(NEGATIVE):
        if kind == "top" and target in boot:
            kind = "boot"
        jobs.append((kind, target, plusargs, message, f"negative_{number}_{target}"))
    # units first, while the top-level builds compile, then the longest
    jobs.sort(key=lambda job: (job[0] != "unit", -LONGEST.get(job[1], 0)))

    top_work = BUILD / "verilator" / "top_rtl"
    works = boot_works("verilator", False)
    with exclusive(top_work), exclusive(works["golden"]), exclusive(works["update"]), \
            concurrent.futures.ThreadPoolExecutor(max_workers=2) as builds:
        top_runner = builds.submit(top_case_runner, "verilator", None, False, False, timeout, top_work)
        boot_runner = builds.submit(boot_case_runner, "verilator", False, timeout, works)

        def one_job(job):
            kind, target, plusargs, message, label = job
            try:
                if kind == "unit":
                    run_unit(target, sim, plusargs, message, timeout)
                    failed = []
                else:
                    runner = boot_runner if kind == "boot" else top_runner
                    failed, _ = runner.result()((target, plusargs, message, label))
            except RunError as error:
                print(f"FAIL {error}")
                failed = [label]
            return [f"{label} {' '.join(plusargs)}".strip()] if failed else []

        # the unit tests hold a worker while they wait for their own folder, so a few more workers than slots
        failures = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=sim_jobs() + 4) as pool:
            for failed in pool.map(one_job, jobs):
                failures += failed
    if failures:
        raise RunError(f"{len(failures)} of {len(jobs)} runs failed: " + "; ".join(failures))
    print(f"all {len(jobs)} runs passed or failed as intended")


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description="run a top-level case or a unit testbench")
    parser.add_argument("kind", choices=["top", "unit", "negative", "all", "list"],
                        help="all runs the unit tests, the top-level and boot cases and the negative tests")
    parser.add_argument("name", nargs="?", default="all")
    parser.add_argument("--sim", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--netlist", help="synthesized netlist instead of rtl/")
    parser.add_argument("--coverage", action="store_true", help="Verilator line coverage of rtl/")
    parser.add_argument("--fourstate", action="store_true", help="four-state reset run (Icarus)")
    parser.add_argument("--plusarg", action="append", default=[], help="passed to the simulation")
    parser.add_argument("--expect-fail", metavar="REGEX",
                        help="pass only if the run fails and its log matches REGEX")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per simulation")
    parser.add_argument("--first-failure", action="store_true",
                        help="top: start no further case once one has failed")
    args = parser.parse_args()

    plusargs = [arg if arg.startswith("+") else "+" + arg for arg in args.plusarg]
    try:
        if args.kind == "list":
            print("unit tests: " + " ".join(UNITS))
            print("negative tests:")
            for kind, target, extra, message in NEGATIVE:
                print(f"  {kind} {target} {' '.join(extra)}  must report '{message}'")
            return 0
        if args.kind == "all":
            run_suite(args.sim, args.timeout)
        elif args.kind == "negative":
            run_negative(args.sim, args.timeout)
        elif args.kind == "unit":
            names = list(UNITS) if args.name == "all" else [args.name]

            def one_unit(name):
                try:
                    run_unit(name, args.sim, plusargs, args.expect_fail, args.timeout)
                except RunError as error:
                    print(f"FAIL {error}")
                    return [name]
                return []

            with concurrent.futures.ThreadPoolExecutor(max_workers=sim_jobs()) as pool:
                failures = [name for failed in pool.map(one_unit, names) for name in failed]
            if failures:
                raise RunError("failed: " + ", ".join(failures))
        else:
            run_top(args.name, args.sim, args.netlist, args.coverage, args.fourstate,
                    plusargs, args.expect_fail, args.timeout, first_failure=args.first_failure)
    except RunError as error:
        print(f"run_sim: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
