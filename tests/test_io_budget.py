import json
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


def write(folder, routed=None, timing=None, database=None, figures=None):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "routed.json").write_text(json.dumps(routed or design()))
    (folder / "report.json").write_text(json.dumps(timing or report()))
    (folder / "speed_8").mkdir(exist_ok=True)
    (folder / "speed_8" / "cells.json").write_text(json.dumps(database or DATABASE))
    (folder / "mxv_top.lpf").write_text("".join(f'IOBUF PORT "{port}" IO_TYPE=LVCMOS33;\n' for port in PORTS))
    (folder / "figures.tsv").write_text(figures or FIGURES.read_text())
    return folder


def budget(folder):
    return subprocess.run([sys.executable, str(ROOT / "tools" / "io_budget.py"), str(folder),
                           "--database", str(folder / "speed_8"), "--figures", str(folder / "figures.tsv"),
                           "--lpf", str(folder / "mxv_top.lpf")], capture_output=True, text=True, cwd=ROOT)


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
    figures = FIGURES.read_text().replace("sdram.access\t-\t5.4", "sdram.access\t-\t6.4")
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
