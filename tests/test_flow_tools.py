import concurrent.futures
import contextlib
import importlib.util
import json
import re
import struct
import subprocess
import sys
import threading
import time
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "constraints" / "crossings.tsv"


def net(driver, name, source, sink_cell, port, sink, delay):
    return {"driver": driver, "net": name, "event": f"posedge $glbnet${source}",
            "endpoints": [{"cell": sink_cell, "port": port, "event": f"posedge $glbnet${sink}",
                           "delay": [delay / 2, delay]}]}


def report(nets, achieved=130.0):
    return {
        "fmax": {"$glbnet$clk_sdram": {"achieved": achieved, "constraint": 125.0},
                 "$glbnet$clk_engine": {"achieved": 100.0, "constraint": 90.0}},
        "utilization": {"TRELLIS_COMB": {"used": 10, "available": 100}},
        "critical_paths": [{"from": "posedge $glbnet$clk_sdram", "to": "posedge $glbnet$clk_engine",
                            "path": [{"delay": 1.0}, {"delay": 0.5}]}],
        "detailed_net_timings": nets + [net("a", "a", "clk_engine", "b", "DI", "clk_engine", 0.7)],
    }


ROUTED_LOG = """Info: Routing complete.
Info: Critical path report for clock '$glbnet$clk_engine' (posedge -> posedge):
Info: Max frequency for clock '$glbnet$clk_engine': 100.00 MHz (PASS at 90.00 MHz)
Info: Slack histogram:
Info: Program finished normally.
"""


def write_run(folder, content, log=ROUTED_LOG):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "report.json").write_text(json.dumps(content))
    (folder / "nextpnr.log").write_text(log)
    return folder


def run(tool, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "tools" / tool), *map(str, arguments)],
                          capture_output=True, text=True, cwd=ROOT)


SYNC = net("channel0.fifo.wr_gray", "wr_gray[0]", "clk_sdram", "channel0.fifo.wr_pointer_sync.meta_TRELLIS_FF_Q",
           "M", "clk_engine", 1.5)


def test_crossings_pass(tmp_path):
    result = run("crossings.py", write_run(tmp_path / "good", report([SYNC])), "--table", TABLE)
    assert result.returncode == 0, result.stdout


def test_crossings_unlisted(tmp_path):
    stray = net("channel0.controller.ready", "ready", "clk_sdram", "channel0.unpack.state_TRELLIS_FF_Q", "DI",
                "clk_engine", 1.0)
    result = run("crossings.py", write_run(tmp_path / "stray", report([SYNC, stray])), "--table", TABLE)
    assert result.returncode == 1 and "unlisted crossing" in result.stdout


def test_crossings_over_bound(tmp_path):
    slow = net("channel0.fifo.wr_gray", "wr_gray[1]", "clk_sdram", "channel0.fifo.wr_pointer_sync.meta_TRELLIS_FF_Q_1",
               "M", "clk_engine", 9.0)
    result = run("crossings.py", write_run(tmp_path / "slow", report([slow])), "--table", TABLE)
    assert result.returncode == 1 and "exceeds" in result.stdout


def test_crossings_path_through_logic(tmp_path):
    content = report([SYNC])
    content["critical_paths"] = [{"from": "posedge $glbnet$clk_sdram", "to": "posedge $glbnet$clk_engine",
                                  "path": [{"delay": 5.0}, {"delay": 3.5}]}]
    result = run("crossings.py", write_run(tmp_path / "logic", content), "--table", TABLE)
    assert result.returncode == 1 and "exceeds one period" in result.stdout
    content["critical_paths"][0]["path"] = [{"delay": 5.0}, {"delay": 1.5}]
    result = run("crossings.py", write_run(tmp_path / "logic_fast", content), "--table", TABLE)
    assert result.returncode == 0, result.stdout


def test_crossings_half_cycle_path_is_not_a_crossing(tmp_path):
    half = net("rst_usb", "rst_usb", "clk_engine", "host.bridge.oe_active_TRELLIS_FF_Q", "M", "clk_engine", 2.4)
    half["endpoints"][0]["event"] = "negedge $glbnet$clk_engine"
    result = run("crossings.py", write_run(tmp_path / "half", report([SYNC, half])), "--table", TABLE)
    assert result.returncode == 0, result.stdout
    half["endpoints"][0]["event"] = "negedge $glbnet$clk_sdram"
    result = run("crossings.py", write_run(tmp_path / "other", report([SYNC, half])), "--table", TABLE)
    assert result.returncode == 1 and "unlisted crossing" in result.stdout


def test_crossings_path_into_reset(tmp_path):
    content = report([SYNC])
    step = {"delay": 4.4, "net": "channel_fifo_arst", "from": {"cell": "channel0.aux_command_fifo.arst_LUT4_Z", "port": "F"},
            "to": {"cell": "channel1.stream_fifo.write_pointer.wr_gray_TRELLIS_FF_Q_8", "port": "LSR"}}
    content["critical_paths"] = [{"from": "posedge $glbnet$clk_sdram", "to": "posedge $glbnet$clk_engine",
                                  "path": [{"delay": 4.2}, step]}]
    result = run("crossings.py", write_run(tmp_path / "reset", content), "--table", TABLE)
    assert result.returncode == 0, result.stdout
    step["delay"] = 14.0
    result = run("crossings.py", write_run(tmp_path / "reset_slow", content), "--table", TABLE)
    assert result.returncode == 1 and "into a reset exceeds" in result.stdout
    step["delay"], step["net"] = 4.4, "channel1.stray_net"
    result = run("crossings.py", write_run(tmp_path / "reset_unlisted", content), "--table", TABLE)
    assert result.returncode == 1 and "no reset row lists" in result.stdout


def test_crossings_without_clock_pair_paths(tmp_path):
    content = report([SYNC])
    content["critical_paths"] = []
    result = run("crossings.py", write_run(tmp_path / "no_pairs", content), "--table", TABLE)
    assert result.returncode == 1 and "no worst path between two clocks" in result.stdout
    del content["critical_paths"]
    result = run("crossings.py", write_run(tmp_path / "no_paths", content), "--table", TABLE)
    assert result.returncode != 0 and "critical_paths" in (result.stdout + result.stderr)


def test_crossings_missing_section(tmp_path):
    content = report([SYNC])
    del content["detailed_net_timings"]
    result = run("crossings.py", write_run(tmp_path / "cut", content), "--table", TABLE)
    assert result.returncode != 0 and "detailed_net_timings" in (result.stdout + result.stderr)


# crossings by netlist structure

CROSSING_CASES = ROOT / "tests" / "cases" / "crossings"
CROSSING_TABLE = CROSSING_CASES / "crossings.tsv"
RESETS_NONE = CROSSING_CASES / "reset_paths_none.tsv"
RESET_TABLE = CROSSING_CASES / "reset_paths.tsv"


def synthesize(folder, top, *files):
    netlist = folder / f"{top}.json"
    sources = " ".join(str(ROOT / name) for name in files)
    subprocess.run(["yosys", "-q", "-p", f"read_verilog {sources}; synth_ecp5 -top {top} -nowidelut -nodsp -json {netlist}"],
                   check=True, cwd=folder)
    return netlist


def crossing_case(folder, top):
    return synthesize(folder, top, "tests/cases/crossings/sync_pair.v", f"tests/cases/crossings/{top}.v")


def test_structure_good(tmp_path):
    result = run("crossings_structure.py", crossing_case(tmp_path, "crossing_good"), "--table", CROSSING_TABLE, "--resets", RESETS_NONE)
    assert result.returncode == 0, result.stdout
    assert re.search(r"held word\s+8\s+8\s+8", result.stdout), result.stdout
    assert "domain clk_a" in result.stdout and "domain clk_b" in result.stdout


def test_structure_without_synchronizer(tmp_path):
    result = run("crossings_structure.py", crossing_case(tmp_path, "crossing_unsynchronized"), "--table", CROSSING_TABLE, "--resets", RESETS_NONE)
    assert result.returncode == 1
    assert "FAIL: unmatched crossing source_TRELLIS_FF_Q source[0]" in result.stdout, result.stdout


def test_structure_logic_before_synchronizer(tmp_path):
    result = run("crossings_structure.py", crossing_case(tmp_path, "crossing_logic_before_sync"), "--table", CROSSING_TABLE, "--resets", RESETS_NONE)
    assert result.returncode == 1
    assert "synchronizer first stage: logic before the endpoint without a reason" in result.stdout, result.stdout


def test_structure_logic_needs_reason(tmp_path):
    table = tmp_path / "crossings.tsv"
    table.write_text(re.sub(r"\tThe word is held.*", "\t-", CROSSING_TABLE.read_text()))
    result = run("crossings_structure.py", crossing_case(tmp_path, "crossing_good"), "--table", table, "--resets", RESETS_NONE)
    assert result.returncode == 1 and "held word: logic before the endpoint without a reason" in result.stdout


def test_structure_project_fifos(tmp_path):
    files = ["rtl/common/async_fifo.v", "rtl/common/async_fifo_bram.v", "rtl/common/fifo_write_pointer.v",
             "rtl/common/fifo_read_pointer.v", "rtl/common/gray_sync.v", "rtl/common/sync_bits.v",
             "rtl/common/reset_sync.v"]
    for top, storage in (("async_fifo", 0), ("async_fifo_bram", 1)):
        result = run("crossings_structure.py", synthesize(tmp_path, top, *files), "--table", TABLE,
                     "--resets", CROSSING_CASES / "reset_paths_fifo.tsv")
        assert result.returncode == 0, result.stdout
        assert re.search(r"synchronizer first stage\s+[1-9]", result.stdout), result.stdout
        assert bool(re.search(r"fifo storage\s+[1-9]", result.stdout)) == bool(storage), result.stdout
        assert re.search(r"flops with an asynchronous clear, 0 of them cleared by a foreign source", result.stdout)


def test_structure_bad_inputs(tmp_path):
    result = run("crossings_structure.py", tmp_path / "absent.json", "--table", CROSSING_TABLE, "--resets", RESETS_NONE)
    assert result.returncode != 0 and "missing" in result.stderr
    broken = tmp_path / "broken.json"
    broken.write_text('{"modules": {"top": ')
    result = run("crossings_structure.py", broken, "--table", CROSSING_TABLE, "--resets", RESETS_NONE)
    assert result.returncode != 0 and "not a yosys JSON netlist" in result.stderr
    netlist = json.loads(crossing_case(tmp_path, "crossing_good").read_text())
    module = netlist["modules"]["crossing_good"]
    module["cells"]["stray"] = {"type": "MYSTERY", "port_directions": {}, "connections": {}}
    strange = tmp_path / "strange.json"
    strange.write_text(json.dumps(netlist))
    result = run("crossings_structure.py", strange, "--table", CROSSING_TABLE, "--resets", RESETS_NONE)
    assert result.returncode != 0 and "MYSTERY is not known" in result.stderr
    table = tmp_path / "short.tsv"
    table.write_text("synchronizer\t\\.meta\tsync\t1.0\n")
    result = run("crossings_structure.py", tmp_path / "strange.json", "--table", table, "--resets", RESETS_NONE)
    assert result.returncode != 0 and "expected 7 tab-separated fields" in result.stderr
    result = run("crossings_structure.py", strange, "--table", tmp_path / "absent.tsv", "--resets", RESETS_NONE)
    assert result.returncode != 0 and "missing" in result.stderr


def reset_case(folder, top, table=RESET_TABLE):
    return run("crossings_structure.py", crossing_case(folder, top), "--table", CROSSING_TABLE, "--resets", table)


def test_reset_synchronized_first(tmp_path):
    result = reset_case(tmp_path, "reset_synchronized")
    assert result.returncode == 0, result.stdout
    assert "2 flops with an asynchronous clear, 0 of them cleared by a foreign source" in result.stdout, result.stdout


def test_reset_foreign_clear_reaches_unreset_register(tmp_path):
    result = reset_case(tmp_path, "reset_foreign")
    assert result.returncode == 1
    assert re.search(r"FAIL: valid_TRELLIS_FF_Q valid \S+reset_foreign\.v:\d+ \(clk_a\) is cleared by port arst_b "
                     r"and reaches 4 registers of its clock without that clear: result$", result.stdout, re.M), result.stdout
    assert "1 of them cleared by a foreign source" in result.stdout


def test_reset_exception_rows(tmp_path):
    excused = tmp_path / "excused.tsv"
    excused.write_text(RESET_TABLE.read_text() + "held result\tpath\t^valid_\t result(\\[\\d\\])? \t"
                       "The result is read only while valid is high.\n")
    result = reset_case(tmp_path, "reset_foreign", excused)
    assert result.returncode == 0, result.stdout
    assert re.search(r"held result\s+path\s+4$", result.stdout, re.M), result.stdout
    assert "4 paths excused, 0 paths unexcused" in result.stdout
    unmatched = tmp_path / "unmatched.tsv"
    unmatched.write_text(excused.read_text().replace("^valid_", "^flag_"))
    result = reset_case(tmp_path, "reset_foreign", unmatched)
    assert result.returncode == 1 and "FAIL: reset row held result matches nothing" in result.stdout, result.stdout
    assert "FAIL: valid_TRELLIS_FF_Q" in result.stdout


def test_reset_bad_inputs(tmp_path):
    result = reset_case(tmp_path, "reset_foreign", tmp_path / "absent.tsv")
    assert result.returncode != 0 and "absent.tsv missing" in result.stderr
    for name, text, message in (("short", "reset a\tsource\t^port arst_a$\n", "expected 5 tab-separated fields"),
                                ("kind", "reset a\tclock\t^port arst_a$\t^clk_a$\tA reason.\n", "unknown kind 'clock'"),
                                ("reason", "reset a\tsource\t^port arst_a$\t^clk_a$\t-\n", "has no reason"),
                                ("regex", "reset a\tsource\t(port\t^clk_a$\tA reason.\n", "missing )")):
        table = tmp_path / f"{name}.tsv"
        table.write_text(text)
        result = reset_case(tmp_path, "reset_foreign", table)
        assert result.returncode != 0 and message in result.stderr, (name, result.stderr)
    netlist = json.loads(crossing_case(tmp_path, "reset_foreign").read_text())
    module = netlist["modules"]["reset_foreign"]
    flop = next(cell for cell in module["cells"].values()
                if cell["type"] == "TRELLIS_FF" and cell["parameters"].get("SRMODE") == "ASYNC")
    flop["connections"]["LSR"] = [987654321]
    cut = tmp_path / "cut.json"
    cut.write_text(json.dumps(netlist))
    result = run("crossings_structure.py", cut, "--table", CROSSING_TABLE, "--resets", RESET_TABLE)
    assert result.returncode != 0 and "has no driver" in result.stderr, result.stderr


def test_timing_summary_met_and_missed(tmp_path):
    good = write_run(tmp_path / "seed1", report([SYNC]))
    assert run("timing_summary.py", good).returncode == 0
    missed = write_run(tmp_path / "seed2", report([SYNC], achieved=80.0))
    result = run("timing_summary.py", missed)
    assert result.returncode == 1 and "MISSED" in result.stdout


def test_timing_summary_unfinished(tmp_path):
    folder = write_run(tmp_path / "seed3", report([SYNC]), log="ERROR: something\n")
    result = run("timing_summary.py", folder)
    assert result.returncode == 1 and "did not finish" in result.stdout


def test_timing_summary_hold_violation(tmp_path):
    log = ROUTED_LOG.replace("Info: Max frequency", "Info: 3 Hold/min time violations (showing 10 worst paths):\n"
                             "ERROR: Hold/min time violation for clock 'posedge $glbnet$clk_engine':\n"
                             "Info: Max frequency")
    result = run("timing_summary.py", write_run(tmp_path / "seed1", report([SYNC]), log=log))
    assert result.returncode == 1 and "hold  3 violations" in result.stdout and "MISSED" in result.stdout


def test_timing_summary_hold_sections_missing(tmp_path):
    for section in ("Info: Routing complete.\n", "Info: Critical path report", "Info: Slack histogram:\n"):
        log = ROUTED_LOG.replace(section, "")
        result = run("timing_summary.py", write_run(tmp_path / "cut", report([SYNC]), log=log))
        assert result.returncode == 1 and "FAIL" in result.stdout, section


def test_timing_summary_hold_met(tmp_path):
    result = run("timing_summary.py", write_run(tmp_path / "seed1", report([SYNC])))
    assert result.returncode == 0 and "hold  no violation" in result.stdout


# flash image

def bitstream(size, fill=0x5A):
    header = b"\xff\x00Part: LFE5U-85F-8CABGA756\x00\xff\xff\xff\xbd\xb3"
    return header + bytes([fill]) * (size - len(header))


def netlist(path, golden, release=5):
    top = {"attributes": {"top": "00000000000000000000000000000001"},
           "parameter_default_values": {"GOLDEN": format(golden, "032b"), "RELEASE": format(release, "031b")}}
    path.write_text(json.dumps({"modules": {"mxv_top": top}}))
    return path


def flash(tmp_path, golden, update, golden_flag=1, update_flag=0):
    (tmp_path / "golden.bit").write_bytes(golden)
    (tmp_path / "update.bit").write_bytes(update)
    return run("flash_image.py", "--golden", tmp_path / "golden.bit", "--update", tmp_path / "update.bit",
               "--golden-netlist", netlist(tmp_path / "golden.json", golden_flag),
               "--update-netlist", netlist(tmp_path / "update.json", update_flag),
               "--output", tmp_path / "flash.bin")


def test_flash_image_layout(tmp_path):
    golden, update = bitstream(1_542_842, 0x11), bitstream(1_542_841, 0x22)
    result = flash(tmp_path, golden, update)
    assert result.returncode == 0, result.stdout + result.stderr
    image = (tmp_path / "flash.bin").read_bytes()
    assert len(image) == 0x1000000
    assert image[:len(golden)] == golden and set(image[len(golden):0x400000]) == {0xFF}
    assert image[0x400000:0x400000 + len(update)] == update
    assert set(image[0x400000 + len(update):0x800000]) == {0xFF}
    assert struct.unpack("<IIII", image[0x800000:0x800010]) == (0x424F4F54, 0xFFFFFFFE, 5, len(update))
    assert set(image[0x800010:]) == {0xFF}


def test_flash_image_oversize(tmp_path):
    result = flash(tmp_path, bitstream(2_000_000), bitstream(0x400001))
    assert result.returncode == 1 and "do not fit" in result.stderr


def test_flash_image_swapped(tmp_path):
    result = flash(tmp_path, bitstream(1000), bitstream(1000), golden_flag=0, update_flag=1)
    assert result.returncode == 1 and "GOLDEN is 0 in the golden netlist" in result.stderr


def test_flash_image_not_a_bitstream(tmp_path):
    result = flash(tmp_path, bitstream(1000), bytes(1000))
    assert result.returncode == 1 and "no ECP5 preamble" in result.stderr


def test_flash_layout_overlap():
    spec = importlib.util.spec_from_file_location("flash_image", ROOT / "tools" / "flash_image.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    regions = [("golden", 0x000000, 0x400000, b"\x00"), ("update", 0x3F0000, 0x400000, b"\x00")]
    with pytest.raises(module.LayoutError, match="update overlaps golden"):
        module.place(regions)
    with pytest.raises(module.LayoutError, match="past the"):
        module.place([("record", 0xFF0000, 0x20000, b"")])


def test_placement_png_marks_ram_sites(tmp_path):
    cells = {"channel0.array.sum_TRELLIS_FF_Q": {"type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": "X10/Y10/FF0"}},
             "channel2.bank.column_ram[0].storage.0.0": {"type": "DP16KD",
                                                        "attributes": {"NEXTPNR_BEL": "X120/Y22/EBR3"}}}
    routed = tmp_path / "routed.json"
    routed.write_text(json.dumps({"modules": {"mxv_top": {"cells": cells}}}))
    result = run("placement_png.py", routed, tmp_path / "placement.png")
    assert result.returncode == 0 and "1 block RAMs" in result.stdout
    assert (tmp_path / "placement.png").stat().st_size < 150_000
    routed.write_text(json.dumps({"modules": {"mxv_top": {"cells": {}}}}))
    assert run("placement_png.py", routed, tmp_path / "empty.png").returncode == 1


def stub_simulations(tmp_path, monkeypatch):
    """run_sim with every compile and simulation replaced by a stub that counts the runs at once."""
    spec = importlib.util.spec_from_file_location("run_sim_stubbed", ROOT / "tools" / "run_sim.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)

    cases = tmp_path / "cases"
    for name in ("case0", "case1", "case2", "case3"):
        (cases / name).mkdir(parents=True)
        for entry in ("host.mem", "expect.mem"):
            (cases / name / entry).write_text("")
    for name in ("boot0", "boot1", "boot2"):
        (cases / name).mkdir(parents=True)
        (cases / name / "stages.txt").write_text("1_golden golden reload\n2_golden golden stay\n")
        for stage in ("1_golden", "2_golden"):
            (cases / name / stage).mkdir()
            for entry in ("host.mem", "expect.mem"):
                (cases / name / stage / entry).write_text("")

    counts = {"now": 0, "most": 0, "runs": 0}
    lock = threading.Lock()

    def run(command, log, timeout, cwd=None):
        command = [str(part) for part in command]
        log = Path(log)
        if command[0] == "verilator":
            (log.parent / "sim").write_text("")
            return 0, 0.0
        with lock:
            counts["now"] += 1
            counts["runs"] += 1
            counts["most"] = max(counts["most"], counts["now"])
        time.sleep(0.2)
        for argument in command:
            if argument.startswith("+flash_dump="):
                Path(argument.split("=", 1)[1]).write_text("")
        planted = "+fail" in command
        log.write_text("planted failure\n0 passed, 1 failed\n" if planted else "1 passed, 0 failed\n")
        with lock:
            counts["now"] -= 1
        return int(planted), 0.05

    monkeypatch.setenv("SIM_JOBS", "2")
    monkeypatch.setattr(module, "run", run)
    monkeypatch.setattr(module, "tool", lambda name: name)
    monkeypatch.setattr(module, "primitive_sources", lambda work: (tmp_path, [], [], set()))
    monkeypatch.setattr(module, "check_blackboxes", lambda design, blackboxes: None)
    monkeypatch.setattr(module, "BUILD", tmp_path / "build")
    monkeypatch.setattr(module, "SLOTS", tmp_path / "slots")
    monkeypatch.setattr(module, "CASES", cases)
    monkeypatch.setattr(module, "VARIANTS", {"case0_reset": ("case0", [])})
    monkeypatch.setattr(module, "CI_GENERATED", [])
    monkeypatch.setattr(module, "RUN_GENERATED", [])
    monkeypatch.setattr(module, "UNITS", {"unit0": {"top": "t", "sources": []}, "unit1": {"top": "t", "sources": []}})
    monkeypatch.setattr(module, "NEGATIVE", [("unit", "unit0", ["+fail"], "planted"),
                                             ("unit", "unit1", ["+fail"], "planted"),
                                             ("top", "case1", ["+fail"], "planted"),
                                             ("top", "boot0", ["+fail"], "planted"),
                                             ("top", "boot1", ["+fail"], "planted")])
    return module, counts


def run_everything(module):
    # every entry point side by side, as make -j runs its targets
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        jobs = [pool.submit(module.run_top, "all", "verilator", None, False, False, [], None, 60),
                pool.submit(module.run_negative, "verilator", 60),
                pool.submit(module.run_unit, "unit0", "verilator", [], None, 60),
                pool.submit(module.run_unit, "unit1", "verilator", [], None, 60)]
        for job in jobs:
            job.result()


def test_sim_jobs_bounds_nested_pools(tmp_path, monkeypatch):
    module, counts = stub_simulations(tmp_path, monkeypatch)
    run_everything(module)
    assert counts["runs"] == 5 + 6 + 1 + 2 + 2 + 2
    assert counts["most"] == 2


def test_sim_jobs_count_sees_unbounded_pools(tmp_path, monkeypatch):
    module, counts = stub_simulations(tmp_path, monkeypatch)
    monkeypatch.setattr(module, "sim_slot", contextlib.nullcontext)
    run_everything(module)
    assert counts["most"] > 2


def test_suite_runs_everything_within_the_slots(tmp_path, monkeypatch):
    module, counts = stub_simulations(tmp_path, monkeypatch)
    module.run_suite("verilator", 60)
    # two units, four cases and a variant, three boot cases of two stages, and five negative runs
    assert counts["runs"] == 2 + 5 + 6 + 5
    assert counts["most"] == 2


def test_suite_fails_when_a_negative_passes(tmp_path, monkeypatch):
    module, counts = stub_simulations(tmp_path, monkeypatch)
    monkeypatch.setattr(module, "NEGATIVE", [("top", "case1", ["+pass"], "planted")])
    with pytest.raises(module.RunError, match="1 of 11 runs failed"):
        module.run_suite("verilator", 60)


def test_first_failure_stops_later_cases(tmp_path, monkeypatch):
    module, counts = stub_simulations(tmp_path, monkeypatch)
    with pytest.raises(module.RunError, match="failed"):
        module.run_top("case0,case1,case2,case3,boot0", "verilator", None, False, False, ["+fail"], None, 60,
                       first_failure=True)
    # the two slots start two cases, and the boot case may have started beside them
    assert counts["runs"] <= 3


def test_placement_shares_need_every_unit(tmp_path):
    cells = {"channel0.array.sum_TRELLIS_FF_Q": {"type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": "X10/Y10/FF0"}}}
    routed = tmp_path / "routed.json"
    routed.write_text(json.dumps({"modules": {"mxv_top": {"cells": cells}}}))
    result = run("placement_png.py", routed, tmp_path / "placement.png", "--shares")
    assert result.returncode != 0 and "no placed cell of channel0.accumulator" in result.stderr
