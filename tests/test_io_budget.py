import importlib.util
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FIGURES = ROOT / "constraints" / "io_budget.tsv"


def path(source, sink, low, high):
    return {"type": "IOPath", "from_pin": source, "to_pin": sink, "rising": [low, low, high],
            "falling": [low, low, high]}


def setup_hold(pin, setup, hold):
    return {"type": "SetupHold", "clock": ["posedge", "CLK"], "pin": pin, "setup": [setup] * 3, "hold": [hold] * 3}


# speed 8 figures of the cells the budget uses, in ps
DATABASE = {
    "IOLOGIC:MODE=OREG": [path("CLK", "IOLDO", 1018, 1018)],
    "IOLOGIC:MODE=ODDRX1F": [path("CLK", "IOLDO", 739, 743)],
    "IOLOGIC:MODE=TSREG": [path("CLK", "IOLTO", 763, 763)],
    "IOLOGIC:MODE=IREG": [setup_hold("DI", 317, 258)],
    "PIO:IOTYPE=LVCMOS33": [path("PADDO", "PAD", 1819, 2193), path("PADDT", "PAD", 2113, 2542),
                            path("PAD", "PADDI", 921, 970)],
    "SLOGICB": [path("CLK", "Q0", 329, 395), path("A0", "F0", 153, 180), setup_hold("M0", 0, 231)],
}

# the clock block's phase controllers, as the RTL sets them
CLOCK_BLOCK = """module clk_rst #(
    parameter CAPTURE_OFFSET_MIN = -6,
    parameter CAPTURE_OFFSET_MAX = 13,
    parameter USB_OFFSET_MIN = -7,
    parameter USB_OFFSET_MAX = 13
) ();
    phase_ctrl #(.OFFSET_MIN(CAPTURE_OFFSET_MIN), .OFFSET_MAX(CAPTURE_OFFSET_MAX)) capture_phase (
        .clk(clk_osc), .offset(capture_offset)
    );

    // second controller
    phase_ctrl #(.OFFSET_MIN(USB_OFFSET_MIN), .OFFSET_MAX(USB_OFFSET_MAX)) usb_phase (
        .clk(clk_osc), .offset(usb_phase_offset)
    );
endmodule
"""

PORTS = ["sd0_clk", "sd0_a[0]", "sd0_dq[0]", "usb_clk", "usb_data[0]", "usb_be[0]", "usb_rxf_n", "usb_rd_n",
         "flash_cs_n", "flash_mosi", "flash_miso"]


class Design:
    def __init__(self):
        self.cells = {}
        self.bits = {}

    def add(self, name, kind, connections, parameters=None, attributes=None):
        cell = {"type": kind, "parameters": parameters or {}, "attributes": attributes or {},
                "port_directions": {}, "connections": {}}
        for port, (net, direction) in connections.items():
            self.bits.setdefault(net, len(self.bits) + 2)
            cell["port_directions"][port] = direction
            cell["connections"][port] = [self.bits[net]]
        self.cells[name] = cell

    def pin(self, name, **connections):
        ports = {"B": (name, "inout")}
        for port, net in connections.items():
            ports[port] = (net, "output" if port == "O" else "input")
        self.add(name + "$tr_io", "TRELLIS_IO", ports, attributes={"IO_TYPE": "LVCMOS33"})

    def logic(self, name, mode, clock, **connections):
        ports = {"CLK": (clock, "input")}
        for port, net in connections.items():
            ports[port] = (net, "output" if port in ("IOLDO", "IOLTO", "INFF") else "input")
        self.add(name + "$tr_io$IOL", "IOLOGIC", ports, parameters={"MODE": mode})

    def json(self):
        return {"modules": {"top": {"cells": self.cells,
                                    "netnames": {net: {"bits": [bit]} for net, bit in self.bits.items()}}}}


def binary(value):
    return format(value, "032b")


def design(feedback="$glbnet$clk_usb", address_register=True, usb_phase=None):
    chip = Design()
    chip.add("pll_a", "EHXPLLL", {"CLKOP": ("clk_sdram", "output"), "CLKOS": ("clk_capture", "output"),
                                  "CLKFB": ("clk_sdram", "input")},
             parameters={"CLKOP_DIV": binary(6), "CLKOS_DIV": binary(6), "CLKOP_CPHASE": binary(2),
                         "CLKOS_CPHASE": binary(5), "CLKOP_FPHASE": binary(0), "CLKOS_FPHASE": binary(0)})
    parameters = {"CLKOP_DIV": binary(6), "CLKOP_CPHASE": binary(2), "CLKOP_FPHASE": binary(0)}
    if usb_phase is None:
        outputs = {"CLKOP": ("clk_usb", "output")}
    else:
        # clk_usb on clkos, clkop only fed back ahead of the clock tree
        outputs = {"CLKOP": ("feedback_c", "output"), "CLKOS": ("clk_usb", "output")}
        coarse, fine = usb_phase
        parameters.update({"CLKOS_DIV": binary(6), "CLKOS_CPHASE": binary(coarse)})
        if fine is not None:
            parameters["CLKOS_FPHASE"] = binary(fine)
    chip.add("pll_c", "EHXPLLL", {"CLKI": ("usb_clk$TRELLIS_IO_IN", "input"), **outputs, "CLKFB": (feedback, "input")},
             parameters=parameters)
    for clock in ("clk_sdram", "clk_capture", "clk_usb"):
        chip.add("$gbuf$" + clock, "DCCA", {"CLKI": (clock, "input"), "CLKO": ("$glbnet$" + clock, "output")})

    chip.pin("sd0_clk", IOLDO="sd0_clk_out")
    chip.logic("sd0_clk", "IDDRX1_ODDRX1", "$glbnet$clk_capture", TXDATA0="vcc", IOLDO="sd0_clk_out")
    if address_register:
        chip.pin("sd0_a[0]", IOLDO="address_out")
        chip.logic("sd0_a[0]", "IREG_OREG", "$glbnet$clk_sdram", TXDATA0="phy_a", IOLDO="address_out")
    else:
        chip.pin("sd0_a[0]", I="phy_a")
    chip.pin("sd0_dq[0]", IOLDO="dq_out", IOLTO="dq_enable", O="dq_pad")
    chip.logic("sd0_dq[0]", "IREG_OREG", "$glbnet$clk_sdram", TXDATA0="phy_dq_out", TSDATA0="phy_dq_oe",
               IOLDO="dq_out", IOLTO="dq_enable", PADDI="dq_pad", INFF="phy_dq_in")

    chip.pin("usb_clk", O="usb_clk$TRELLIS_IO_IN")
    chip.pin("usb_data[0]", IOLDO="usb_out", O="usb_pad", T="usb_data_enable")
    chip.logic("usb_data[0]", "IREG_OREG", "$glbnet$clk_usb", TXDATA0="replay", IOLDO="usb_out", PADDI="usb_pad",
               INFF="data_in_q")
    chip.pin("usb_be[0]", T="usb_be_enable")
    for pin in ("usb_data[0]", "usb_be[0]"):
        chip.add(pin + "$tr_io$invert_T", "TRELLIS_COMB", {"A": ("pin_data_oe", "input"),
                                                           "F": (pin.split("[")[0] + "_enable", "output")})
    chip.pin("usb_rxf_n", O="rxf_pad")
    chip.logic("usb_rxf_n", "IREG_OREG", "$glbnet$clk_usb", PADDI="rxf_pad", INFF="rxf_n_q")
    chip.pin("usb_rd_n", IOLDO="rd_out")
    chip.logic("usb_rd_n", "IREG_OREG", "$glbnet$clk_usb", TXDATA0="rd_n_next", IOLDO="rd_out")

    chip.pin("flash_cs_n", I="spi_cs_n")
    chip.pin("flash_mosi", I="spi_mosi")
    chip.pin("flash_miso", O="miso_pad")
    chip.add("flash.clock_pin", "USRMCLK", {"PADDO": ("spi_clk", "input")})
    return chip.json()


def net(name, driver, cell, port, low, high):
    return {"net": name, "driver": driver, "event": "posedge $glbnet$clk_bus",
            "endpoints": [{"cell": cell, "port": port, "event": "<async>", "delay": [low, high]}]}


def report():
    step = {"cell": "x", "port": "x"}
    return {
        "fmax": {"$glbnet$clk_sdram": {"achieved": 130.0, "constraint": 125.0},
                 "$glbnet$clk_usb": {"achieved": 110.0, "constraint": 100.0},
                 "$glbnet$clk_bus": {"achieved": 90.0, "constraint": 50.0}},
        "critical_paths": [{"from": "posedge $glbnet$clk_usb", "to": "<async>", "path": [
            {"type": "clk-to-q", "delay": 0.395, "from": step, "to": step},
            {"type": "routing", "delay": 2.08, "from": step, "to": {"cell": "usb_be[0]$tr_io$invert_T", "port": "A"}},
            {"type": "logic", "delay": 0.18, "from": step, "to": step},
            {"type": "routing", "delay": 0.97, "from": step, "to": {"cell": "usb_be[0]$tr_io", "port": "T"}}]}],
        "detailed_net_timings": [
            net("spi_clk", "spi_clk_q", "flash.clock_pin", "PADDO", 4.6, 4.7),
            net("spi_cs_n", "spi_cs_n_q", "flash_cs_n$tr_io", "I", 4.1, 4.2),
            net("spi_mosi", "spi_mosi_q", "flash_mosi$tr_io", "I", 4.6, 4.7),
            net("miso_pad", "flash_miso$tr_io", "miso_sample", "M", 3.6, 3.7)],
    }


# release 2.0 builds clk_usb on clkos 37 fine steps after the clkop that feeds pll c back
def release_design(**changes):
    return design(feedback="feedback_c", usb_phase=(6, 5), **changes)


def write(folder, routed=None, timing=None, database=None, figures=None, clock_block=CLOCK_BLOCK):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "routed.json").write_text(json.dumps(routed or release_design()))
    (folder / "clk_rst.v").write_text(clock_block)
    (folder / "report.json").write_text(json.dumps(timing or report()))
    (folder / "speed_8").mkdir(exist_ok=True)
    (folder / "speed_8" / "cells.json").write_text(json.dumps(database or DATABASE))
    (folder / "mxv_top.lpf").write_text("".join(f'IOBUF PORT "{port}" IO_TYPE=LVCMOS33;\n' for port in PORTS))
    (folder / "figures.tsv").write_text(figures or FIGURES.read_text())
    return folder


def budget(folder):
    return subprocess.run([sys.executable, str(ROOT / "tools" / "io_budget.py"), str(folder),
                           "--database", str(folder / "speed_8"), "--figures", str(folder / "figures.tsv"),
                           "--lpf", str(folder / "mxv_top.lpf"), "--rtl", str(folder / "clk_rst.v")],
                          capture_output=True, text=True, cwd=ROOT)


def test_budget_pass(tmp_path):
    result = budget(write(tmp_path))
    assert result.returncode == 0, result.stdout
    assert "PASS: every margin is positive" in result.stdout
    assert "read capture setup" in result.stdout and "chip select hold" in result.stdout


def test_missing_cell_type_fails(tmp_path):
    database = {cell: entries for cell, entries in DATABASE.items() if cell != "IOLOGIC:MODE=ODDRX1F"}
    result = budget(write(tmp_path, database=database))
    assert result.returncode == 1
    assert "no cell type IOLOGIC:MODE=ODDRX1F" in result.stdout


def test_negative_margin_fails(tmp_path):
    # 2.0 ns more access time leaves no passing offset in the capture range, so training cannot help
    figures = FIGURES.read_text().replace("sdram.access\t-\t5.4", "sdram.access\t-\t7.4")
    result = budget(write(tmp_path, figures=figures))
    assert result.returncode == 1
    assert "read capture setup" in result.stdout and "NEGATIVE" in result.stdout
    assert "FAIL: 1 negative margin" in result.stdout


def test_missing_assumed_figure_fails(tmp_path):
    figures = "\n".join(line for line in FIGURES.read_text().splitlines() if not line.startswith("flash.output_valid"))
    result = budget(write(tmp_path, figures=figures))
    assert result.returncode == 1
    assert "assumed figure flash.output_valid missing" in result.stdout


def test_missing_net_fails(tmp_path):
    timing = report()
    timing["detailed_net_timings"] = [net for net in timing["detailed_net_timings"] if net["net"] != "spi_cs_n"]
    result = budget(write(tmp_path, timing=timing))
    assert result.returncode == 1
    assert "no net into flash_cs_n$tr_io.I" in result.stdout


def test_fabric_output_fails(tmp_path):
    result = budget(write(tmp_path, routed=design(address_register=False)))
    assert result.returncode == 1
    assert "sd0_a[0]: no I/O logic OREG" in result.stdout


def test_uncompensated_bridge_clock(tmp_path):
    result = budget(write(tmp_path, routed=design(feedback="clk_usb")))
    assert result.returncode == 1
    assert "clock.usb_insertion" in result.stdout
    assert "bridge to card hold" in result.stdout and "NEGATIVE" in result.stdout


def margin(output, check):
    for line in output.splitlines():
        if line.startswith("bridge") and check in line:
            return float(line[55:65])
    raise AssertionError(f"no margin {check} in {output}")


def test_advanced_bridge_clock(tmp_path):
    result = budget(write(tmp_path, routed=design(feedback="feedback_c", usb_phase=(6, 5))))
    assert result.returncode == 0, result.stdout
    assert "37 steps of 208.3 ps after CLKOP" in result.stdout
    assert margin(result.stdout, "bridge to card setup") == 0.242
    assert margin(result.stdout, "bridge to card hold") == 0.385


def test_bridge_clock_not_advanced_fails(tmp_path):
    result = budget(write(tmp_path, routed=design(feedback="feedback_c", usb_phase=(2, 0))))
    assert result.returncode == 1
    assert "bridge to card hold" in result.stdout and "NEGATIVE" in result.stdout


def test_bridge_phase_missing_fails(tmp_path):
    result = budget(write(tmp_path, routed=design(feedback="feedback_c", usb_phase=(6, None))))
    assert result.returncode == 1
    assert "lacks CLKOS_FPHASE" in result.stdout


RANGE_LINE = re.compile(r"^(clk_\w+)\s+[\d.]+\s+(none|\S+ \.\. \S+)\s+(unread|\S+ \.\. \S+)\s+(.*)$", re.M)
WINDOW_LINE = re.compile(r"^(clk_\w+)\s+(.+?)\s+([#.]+)\s+(none|\S+ \.\. \S+)\s+(\d+)\s+(\S+)\s+(passes|fails)$", re.M)


def ranges(output):
    return {match[0]: (match[1], match[2]) for match in RANGE_LINE.findall(output)}


def limits(output, clock):
    return next(match[3] for match in RANGE_LINE.findall(output) if match[0] == clock)


def windows(output):
    return {(match[0], match[1]): (match[2], int(match[4]), match[5], match[6]) for match in WINDOW_LINE.findall(output)}


def test_release_ranges_and_windows(tmp_path):
    result = budget(write(tmp_path))
    assert result.returncode == 0, result.stdout
    assert ranges(result.stdout) == {"clk_capture": ("-6 .. +13", "-6 .. +13"), "clk_usb": ("-7 .. +13", "-7 .. +13")}
    assert "card to bridge hold -0.100 ns at -8" in result.stdout
    assert "command and write data setup at the part -0.120 ns at -7" in result.stdout
    found = windows(result.stdout)
    assert found[("clk_usb", "assumed ranges whole")] == ("......###............", 3, "0", "passes")
    assert found[("clk_usb", "clock.usb_insertion at 2.000")][1:] == (9, "-3", "passes")
    assert found[("clk_usb", "bridge.output at 7.000")][1:] == (15, "+6", "passes")
    assert found[("clk_capture", "board.sdram_flight at 0.600")][1:] == (10, "-2", "passes")
    corners = [key for key in found if not key[1].startswith(("outside", "assumed"))]
    assert len(corners) == 8
    assert all(found[key][1] >= 3 for key in corners)
    assert "PASS: every trained window is at least 3 steps at every assumed corner" in result.stdout


def test_outside_boards_train(tmp_path):
    result = budget(write(tmp_path))
    found = windows(result.stdout)
    # boards outside the assumed figures fail at the built phase and train away from it
    assert found[("clk_usb", "outside, clock.usb_insertion at 2.400")] == ("#######..............", 7, "-4", "fails")
    assert found[("clk_capture", "outside, DQ round trip 1.000 ns longer")] == ("####................", 4, "-5", "fails")


def test_trained_margin_negative_at_built_phase_passes(tmp_path):
    figures = FIGURES.read_text().replace("sdram.access\t-\t5.4", "sdram.access\t-\t6.4")
    result = budget(write(tmp_path, figures=figures))
    assert result.returncode == 0, result.stdout
    assert "read capture setup" in result.stdout and "NEGATIVE at the built phase, set by training" in result.stdout
    assert windows(result.stdout)[("clk_capture", "assumed ranges whole")][1:] == (4, "-5", "fails")
    assert "PASS: every margin is positive or set by training" in result.stdout


def test_untrained_negative_margin_fails(tmp_path):
    figures = FIGURES.read_text().replace("sdram.input_setup\t-\t1.5", "sdram.input_setup\t-\t2.6")
    result = budget(write(tmp_path, figures=figures))
    assert result.returncode == 1
    assert "FAIL: clk_capture: a check that the offset does not train is negative at the built phase" in result.stdout
    assert "FAIL: 1 negative margin" in result.stdout


def test_rtl_range_wider_than_derived_fails(tmp_path):
    clock_block = CLOCK_BLOCK.replace("USB_OFFSET_MAX = 13", "USB_OFFSET_MAX = 14")
    result = budget(write(tmp_path, clock_block=clock_block))
    assert result.returncode == 1
    assert ranges(result.stdout)["clk_usb"] == ("-7 .. +13", "-7 .. +14")
    assert "FAIL: clk_usb range -7 .. +14 in" in result.stdout and "exceeds the derived -7 .. +13" in result.stdout


def test_compensated_clock_narrows_range(tmp_path):
    # fed back from the global net, clk_usb is 0.29 ns later at the pads, so +13 breaks the card to bridge setup
    result = budget(write(tmp_path, routed=design()))
    assert result.returncode == 1
    assert ranges(result.stdout)["clk_usb"] == ("-16 .. +12", "-7 .. +13")
    assert "card to bridge setup" in limits(result.stdout, "clk_usb")
    assert "exceeds the derived -16 .. +12" in result.stdout


def test_corner_without_window_fails(tmp_path):
    figures = FIGURES.read_text().replace("board.sdram_flight\t0.4\t0.6", "board.sdram_flight\t0.4\t1.4")
    result = budget(write(tmp_path, figures=figures))
    assert result.returncode == 1
    found = windows(result.stdout)
    assert found[("clk_capture", "board.sdram_flight at 0.400")][1] >= 3
    assert found[("clk_capture", "board.sdram_flight at 1.400")] == ("....................", 0, "none", "fails")
    assert "FAIL: clk_capture window at board.sdram_flight at 1.400 is 0 steps, fewer than 3" in result.stdout
    assert "FAIL: 1 negative margin" in result.stdout


def test_missing_clock_parameters_fail(tmp_path):
    clock_block = CLOCK_BLOCK.replace("parameter CAPTURE_OFFSET_MIN = -6,\n", "")
    result = budget(write(tmp_path, clock_block=clock_block))
    assert result.returncode == 1
    assert "capture_phase OFFSET_MIN: cannot read 'CAPTURE_OFFSET_MIN' as an integer" in result.stdout
    assert ranges(result.stdout)["clk_capture"] == ("-6 .. +13", "unread")


def test_missing_phase_controller_fails(tmp_path):
    clock_block = CLOCK_BLOCK.replace(" usb_phase (", " spare_phase (")
    result = budget(write(tmp_path, clock_block=clock_block))
    assert result.returncode == 1
    assert "phase_ctrl instance spare_phase names neither clk_capture nor clk_usb" in result.stdout


def test_training_rule():
    spec = importlib.util.spec_from_file_location("io_budget", ROOT / "tools" / "io_budget.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    # the earlier of two widest runs wins
    passes = [False, True, True, True, True, False, True, True, True, True, False]
    assert module.widest_run(passes, -6) == (-5, 4)
    assert module.widest_run([True] * 3 + [False] + [True] * 5, -7) == (-3, 5)
    assert module.widest_run([False] * 4, 0) == (0, 0)
