#!/usr/bin/env python3
"""Recomputes the SDRAM, bridge and flash timing budgets from the Trellis timing database and a routed seed."""
import argparse
import json
import re
import sys
from pathlib import Path

DATABASE_ROOTS = [Path("/usr/share/trellis/database"), Path("/usr/local/share/trellis/database")]
SPEED = "speed_8"

# command sequencing of sdram_ctrl and flash_spi, in cycles of their own clock
CAS_LATENCY = 3
BURST = 8
READ_TO_WRITE = 12
SPI_FALL_TO_SAMPLE = 2
SPI_BIT = 4
SPI_SELECT_TO_RISE = 2
SPI_RISE_TO_DESELECT = 3

# narrowest passing run that the card trains to
MINIMUM_WINDOW = 3

# checks that each moving clock trains, as (interface, checks)
TRAINED = {
    "clk_capture": ("SDRAM", ("read capture setup", "read capture hold")),
    "clk_usb": ("bridge", ("bridge to card setup", "bridge to card hold")),
}

# boards outside the assumed figures: a clk_usb tree 0.4 ns later than assumed, a DQ round trip 1.0 ns longer
OUTSIDE_INSERTION = 2.4
OUTSIDE_ROUND_TRIP = 1.0

PHASE_INSTANCE = re.compile(r"\bphase_ctrl\s*#\s*\(")
DECLARATION = re.compile(r"\b(?:parameter|localparam)\b\s*(?:integer\s+|signed\s+)*(?:\[[^\]]*\]\s*)?(\w+)\s*=\s*([^,;)]+)")
OVERRIDE = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
INTEGER = re.compile(r"^([-+]?)\s*(?:\d*'s?[dD])?\s*(\d+)$")

SDRAM_CLOCK = re.compile(r"sd(\d)_clk$")
SDRAM_OUTPUT = re.compile(r"sd(\d)_(cke|ras_n|cas_n|we_n|ba\[\d+\]|a\[\d+\]|dqm\[\d+\])$")
SDRAM_DATA = re.compile(r"sd(\d)_dq\[\d+\]$")
BRIDGE_INPUT = re.compile(r"usb_(rxf_n|txe_n|data\[\d+\])$")
BRIDGE_OUTPUT = re.compile(r"usb_(rd_n|wr_n|oe_n|data\[\d+\])$")
BRIDGE_ENABLE = re.compile(r"usb_(data|be)\[\d+\]$")


class BudgetError(Exception):
    pass


def ns(values):
    return [value / 1000.0 for value in values]


class Database:
    def __init__(self, folder):
        self.folder = folder
        path = folder / "cells.json"
        if not path.exists():
            raise BudgetError(f"{path} missing")
        self.cells = json.loads(path.read_text())

    def entries(self, cell):
        if cell not in self.cells:
            raise BudgetError(f"timing database {self.folder} has no cell type {cell}")
        return self.cells[cell]

    def path(self, cell, source, sink):
        for entry in self.entries(cell):
            if entry.get("type") == "IOPath" and entry.get("from_pin") == source and entry.get("to_pin") == sink:
                rising, falling = ns(entry["rising"]), ns(entry["falling"])
                return min(rising[0], falling[0]), max(rising[2], falling[2]), f"{cell} {source}->{sink}"
        raise BudgetError(f"timing database cell {cell} has no path {source} -> {sink}")

    def check(self, cell, pin):
        for entry in self.entries(cell):
            if entry.get("type") == "SetupHold" and entry.get("pin") == pin and entry.get("clock", [""])[0] == "posedge":
                return ns(entry["setup"])[2], ns(entry["hold"])[2], f"{cell} {pin} setup/hold"
        raise BudgetError(f"timing database cell {cell} has no setup and hold for {pin}")


def find_database(given):
    if given:
        return given
    for root in DATABASE_ROOTS:
        folder = root / "ECP5" / "timing" / SPEED
        if (folder / "cells.json").exists():
            return folder
    raise BudgetError("Trellis timing database not found, give --database")


def load_assumed(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise BudgetError(f"{path}:{number}: expected 4 tab-separated fields, got {len(fields)}")
        key, low, high, title = fields
        try:
            bounds = [None if value == "-" else float(value) for value in (low, high)]
        except ValueError:
            raise BudgetError(f"{path}:{number}: bad number in '{line}'")
        figures[key] = (bounds[0], bounds[1], title)
    return figures


class Routed:
    def __init__(self, path):
        if not path.exists():
            raise BudgetError(f"{path} missing")
        modules = json.loads(path.read_text()).get("modules", {})
        if len(modules) != 1:
            raise BudgetError(f"{path}: expected one module, found {len(modules)}")
        module = next(iter(modules.values()))
        self.cells = module["cells"]
        self.net_of_bit = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: item[0].startswith("$")):
            for bit in net["bits"]:
                self.net_of_bit.setdefault(bit, name)
        self.driver = {}
        self.pins = {}
        self.input_logic = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                net = self.net(name, port)
                if net and direction == "output":
                    self.driver[net] = (name, port)
            if cell["type"] in ("IOLOGIC", "SIOLOGIC") and self.net(name, "PADDI"):
                self.input_logic[self.net(name, "PADDI")] = name
            if cell["type"] == "TRELLIS_IO":
                pin = self.net(name, "B")
                if pin:
                    self.pins[pin] = name

    def net(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        if not bits or not isinstance(bits[0], int):
            return None
        return self.net_of_bit.get(bits[0])

    def pll_phase(self, clock_net, period):
        # a global net is the output of a DCCA whose input comes straight from a PLL output
        buffer, _ = self.driver.get(clock_net, (None, None))
        if buffer is None or self.cells[buffer]["type"] != "DCCA":
            raise BudgetError(f"clock {clock_net} is not driven by a global buffer")
        source = self.net(buffer, "CLKI")
        pll, port = self.driver.get(source, (None, None))
        if pll is None or self.cells[pll]["type"] != "EHXPLLL":
            raise BudgetError(f"clock {clock_net} does not come from a PLL output")
        parameters = self.cells[pll]["parameters"]

        def value(name):
            if name not in parameters:
                raise BudgetError(f"PLL {pll} lacks {name}")
            return int(parameters[name], 2)

        if value(f"{port}_DIV") != value("CLKOP_DIV"):
            raise BudgetError(f"{pll} {port} and CLKOP have different dividers")
        steps = 8 * (value(f"{port}_CPHASE") - value("CLKOP_CPHASE")) + value(f"{port}_FPHASE") - value("CLKOP_FPHASE")
        return pll, port, steps, period / value("CLKOP_DIV") / 8


class Report:
    def __init__(self, path):
        if not path.exists():
            raise BudgetError(f"{path} missing")
        report = json.loads(path.read_text())
        for key in ("fmax", "detailed_net_timings"):
            if key not in report:
                raise BudgetError(f"{path} lacks {key} (run nextpnr with --report and --detailed-timing-report)")
        self.fmax = report["fmax"]
        self.paths = report.get("critical_paths", [])
        self.into = {}
        for net in report["detailed_net_timings"]:
            for endpoint in net["endpoints"]:
                delay = endpoint["delay"] if isinstance(endpoint["delay"], list) else [endpoint["delay"]] * 2
                self.into[(endpoint["cell"], endpoint["port"])] = (net["net"], net.get("driver", ""), delay[0], delay[-1])

    def period(self, clock):
        if clock not in self.fmax:
            raise BudgetError(f"routed report has no constraint for {clock}")
        return 1000.0 / self.fmax[clock]["constraint"]

    def critical(self, source, sink):
        for path in self.paths:
            if path.get("from") == source and path.get("to") == sink and path.get("path"):
                return path["path"]
        raise BudgetError(f"routed report has no critical path from {source} to {sink}")

    def route(self, cell, port):
        if (cell, port) not in self.into:
            raise BudgetError(f"routed report has no net into {cell}.{port}")
        return self.into[(cell, port)]


def lpf_ports(path):
    if not path.exists():
        raise BudgetError(f"{path} missing")
    return re.findall(r'IOBUF\s+PORT\s+"([^"]+)"', path.read_text())


class Budget:
    def __init__(self, database, routed, report, assumed, offsets=None, round_trip=0.0):
        self.database = database
        self.routed = routed
        self.report = report
        self.assumed = assumed
        self.offsets = offsets or {}
        self.round_trip = round_trip
        self.figures = []
        self.margins = []
        self.notes = []
        self.used = []
        self.steps = {}
        self.periods = {}

    def figure(self, name, low, high, source):
        self.figures.append((name, low, high, source))
        return low, high

    def part(self, key):
        if key not in self.assumed:
            raise BudgetError(f"assumed figure {key} missing from the figure file")
        low, high, title = self.assumed[key]
        if key not in self.used:
            self.used.append(key)
        return self.figure(key, low, high, f"assumed: {title}")

    def lower(self, key):
        low, _ = self.part(key)
        if low is None:
            raise BudgetError(f"assumed figure {key} has no minimum")
        return low

    def upper(self, key):
        _, high = self.part(key)
        if high is None:
            raise BudgetError(f"assumed figure {key} has no maximum")
        return high

    def cell_path(self, name, cell, source, sink):
        low, high, where = self.database.path(cell, source, sink)
        return self.figure(name, low, high, f"database {SPEED} {where}")

    def cell_check(self, name, cell, pin):
        setup, hold, where = self.database.check(cell, pin)
        self.figure(name + " setup", None, setup, f"database {SPEED} {where}")
        self.figure(name + " hold", None, hold, f"database {SPEED} {where}")
        return setup, hold

    def margin(self, interface, check, value, arithmetic):
        self.margins.append((interface, check, value, arithmetic))

    def pins(self, pattern, ports):
        names = [port for port in ports if pattern.match(port)]
        if not names:
            raise BudgetError(f"no constrained port matches {pattern.pattern}")
        for name in names:
            if name not in self.routed.pins:
                raise BudgetError(f"port {name} has no I/O cell in the routed design")
        return names

    def io_logic(self, pin, port):
        net = self.routed.net(self.routed.pins[pin], port)
        if net is None:
            return None
        cell, _ = self.routed.driver.get(net, (None, None))
        if cell is None or self.routed.cells[cell]["type"] not in ("IOLOGIC", "SIOLOGIC"):
            raise BudgetError(f"{pin}: {port} is not driven by I/O logic")
        return cell

    def io_type(self, pins):
        types = {self.routed.cells[self.routed.pins[pin]]["attributes"].get("IO_TYPE") for pin in pins}
        if len(types) != 1 or None in types:
            raise BudgetError(f"pins {pins[0]} and others have I/O types {sorted(map(str, types))}")
        return "PIO:IOTYPE=" + types.pop()

    def expect_register(self, pin, kind, clock):
        pio = self.routed.pins[pin]
        cells = self.routed.cells
        if kind == "ODDRX1F":
            logic = self.io_logic(pin, "IOLDO")
            wanted, port = "IDDRX1_ODDRX1", "TXDATA0"
        elif kind == "OREG":
            logic = self.io_logic(pin, "IOLDO")
            wanted, port = "IREG_OREG", "TXDATA0"
        elif kind == "TSREG":
            logic = self.io_logic(pin, "IOLTO")
            wanted, port = "IREG_OREG", "TSDATA0"
        else:
            logic = self.routed.input_logic.get(self.routed.net(pio, "O"))
            wanted, port = "IREG_OREG", "INFF"
        if logic is None:
            raise BudgetError(f"{pin}: no I/O logic {kind}, the path runs through the fabric")
        if cells[logic]["parameters"].get("MODE") != wanted or self.routed.net(logic, port) is None:
            raise BudgetError(f"{pin}: I/O logic {logic} is not used as {kind}")
        if self.routed.net(logic, "CLK") != clock:
            raise BudgetError(f"{pin}: {kind} clocked by {self.routed.net(logic, 'CLK')}, not {clock}")

    def sdram(self, ports):
        clocks = self.pins(SDRAM_CLOCK, ports)
        outputs = self.pins(SDRAM_OUTPUT, ports)
        data = self.pins(SDRAM_DATA, ports)
        for pin in clocks:
            self.expect_register(pin, "ODDRX1F", "$glbnet$clk_capture")
        for pin in outputs + data:
            self.expect_register(pin, "OREG", "$glbnet$clk_sdram")
        for pin in data:
            self.expect_register(pin, "TSREG", "$glbnet$clk_sdram")
            self.expect_register(pin, "IREG", "$glbnet$clk_sdram")
        pio = self.io_type(clocks + outputs + data)
        self.notes.append(f"SDRAM: {len(clocks)} clock pins on ODDRX1F from clk_capture, {len(outputs)} command pins on "
                          f"OREG and {len(data)} DQ pins on IREG, OREG and TSREG from clk_sdram")

        period = self.figure("clk_sdram period", None, self.report.period("$glbnet$clk_sdram"),
                             "routed report, constraint of clk_sdram")[1]
        pll, port, steps, step = self.routed.pll_phase("$glbnet$clk_capture", period)
        if self.routed.pll_phase("$glbnet$clk_sdram", period)[:2] != (pll, "CLKOP"):
            raise BudgetError("clk_sdram is not CLKOP of the PLL that drives clk_capture")
        phase = self.figure("clk_capture phase", steps * step, steps * step,
                            f"routed design, {pll} {port} {steps} steps of {step * 1000:.1f} ps")[0]
        self.steps["clk_capture"], self.periods["clk_capture"] = step, period
        phase += self.offsets.get("clk_capture", 0) * step

        register = self.cell_path("OREG clock to output", "IOLOGIC:MODE=OREG", "CLK", "IOLDO")
        clock_register = self.cell_path("ODDRX1F clock to output", "IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")
        enable_register = self.cell_path("TSREG clock to enable", "IOLOGIC:MODE=TSREG", "CLK", "IOLTO")
        pad_out = self.cell_path("output buffer", pio, "PADDO", "PAD")
        pad_enable = self.cell_path("output buffer enable", pio, "PADDT", "PAD")
        pad_in = self.cell_path("input buffer", pio, "PAD", "PADDI")
        capture_setup, capture_hold = self.cell_check("IREG data input", "IOLOGIC:MODE=IREG", "DI")

        command = (register[0] + pad_out[0], register[1] + pad_out[1])
        forwarded = (clock_register[0] + pad_out[0], clock_register[1] + pad_out[1])
        skew = self.upper("clock.sdram_skew") + self.upper("pll.phase_error")
        flight = self.part("board.sdram_flight")
        mismatch = self.upper("board.sdram_mismatch")
        interface = "SDRAM"

        value = phase + forwarded[0] - command[1] - mismatch - skew - self.upper("sdram.input_setup")
        self.margin(interface, "command and write data setup at the part", value,
                    f"{phase:.3f} + {forwarded[0]:.3f} - {command[1]:.3f} - {mismatch:.2f} - {skew:.2f} - tIS")
        value = period - phase + command[0] - forwarded[1] - mismatch - skew - self.upper("sdram.input_hold")
        self.margin(interface, "command and write data hold at the part", value,
                    f"{period:.1f} - {phase:.3f} + {command[0]:.3f} - {forwarded[1]:.3f} - {mismatch:.2f} - {skew:.2f} - tIH")

        value = (2 * period - phase - forwarded[1] - 2 * flight[1] - self.round_trip - self.upper("sdram.access")
                 - pad_in[1] - capture_setup - skew)
        self.margin(interface, "read capture setup", value,
                    f"{2 * period:.1f} - {phase:.3f} - {forwarded[1]:.3f} - {2 * flight[1]:.2f} - tAC - {pad_in[1]:.3f} "
                    f"- {capture_setup:.3f} - {skew:.2f}")
        value = (phase + forwarded[0] + 2 * flight[0] + self.round_trip + self.lower("sdram.output_hold") + pad_in[0]
                 - period - capture_hold - skew)
        self.margin(interface, "read capture hold", value,
                    f"{phase:.3f} + {forwarded[0]:.3f} + {2 * flight[0]:.2f} + tOH + {pad_in[0]:.3f} - {period:.1f} "
                    f"- {capture_hold:.3f} - {skew:.2f}")

        # a write READ_TO_WRITE cycles after a read turns its enable on one edge later, while the part
        # lets go tHZ after its last data edge
        last_edge = 1 + CAS_LATENCY + BURST - 1
        released = (last_edge * period + phase + forwarded[1] + 2 * flight[1] + self.round_trip
                    + self.upper("sdram.high_z"))
        driven = (READ_TO_WRITE + 1) * period + enable_register[0] + pad_enable[0]
        self.margin(interface, "bus turnaround, read to write", driven - released - skew,
                    f"{driven:.3f} - {released:.3f} - {skew:.2f}")

    def bridge(self, ports):
        inputs = self.pins(BRIDGE_INPUT, ports)
        outputs = self.pins(BRIDGE_OUTPUT, ports)
        enables = self.pins(BRIDGE_ENABLE, ports)
        for pin in inputs:
            self.expect_register(pin, "IREG", "$glbnet$clk_usb")
        for pin in outputs:
            self.expect_register(pin, "OREG", "$glbnet$clk_usb")
        self.notes.append(f"bridge: {len(inputs)} inputs on IREG, {len(outputs)} outputs on OREG from clk_usb, "
                          f"{len(enables)} enables through the fabric")
        if "usb_clk" not in self.routed.pins:
            raise BudgetError("usb_clk has no I/O cell in the routed design")
        pio = self.io_type(inputs + outputs + enables + ["usb_clk"])

        period = self.figure("clk_usb period", None, self.report.period("$glbnet$clk_usb"),
                             "routed report, constraint of clk_usb")[1]
        register = self.cell_path("OREG clock to output", "IOLOGIC:MODE=OREG", "CLK", "IOLDO")
        pad_out = self.cell_path("output buffer", pio, "PADDO", "PAD")
        pad_enable = self.cell_path("output buffer enable", pio, "PADDT", "PAD")
        pad_in = self.cell_path("input buffer", pio, "PAD", "PADDI")
        capture_setup, capture_hold = self.cell_check("IREG data input", "IOLOGIC:MODE=IREG", "DI")
        flop = self.cell_path("fabric register clock to output", "SLOGICB", "CLK", "Q0")
        lut = self.cell_path("LUT input to output", "SLOGICB", "A0", "F0")

        # the enable reaches every pad through the fabric, and the report keeps only the worst of these paths
        path = self.report.critical("posedge $glbnet$clk_usb", "<async>")
        end = path[-1]["to"]
        pin = next((name for name in enables if self.routed.pins[name] == end["cell"]), None)
        if pin is None or end["port"] != "T":
            raise BudgetError(f"worst clk_usb output path ends at {end['cell']}.{end['port']}, not a bridge enable")
        kinds = [step["type"] for step in path]
        if kinds != ["clk-to-q", "routing", "logic", "routing"]:
            raise BudgetError(f"bridge enable path to {pin} is {kinds}, expected register, route, inverter, route")
        routing = sum(step["delay"] for step in path if step["type"] == "routing")
        self.figure("enable route, register to pad", None, routing, f"routed report, worst clk_usb to output path ({pin})")
        enable = flop[1] + routing + lut[1] + pad_enable[1]

        # pll c aligns its feedback input with usb_clk, so the clock tree is compensated only if the
        # feedback is taken from the global net. fed back from clkop ahead of the tree, clk_usb keeps the
        # insertion and its own phase against clkop, the nearer edge counted as the capture edge
        pll, port, steps, step = self.routed.pll_phase("$glbnet$clk_usb", period)
        feedback = self.routed.net(pll, "CLKFB")
        if feedback == "$glbnet$clk_usb":
            insertion = self.figure("clock.usb_insertion", 0.0, 0.0, f"routed design, {pll} fed back from the global net")
            shift = 0.0
        elif feedback == self.routed.net(pll, "CLKOP"):
            insertion = self.part("clock.usb_insertion")
            shift = (steps * step) % period
            if shift > period / 2:
                shift -= period
            self.figure("clk_usb phase against the feedback", shift, shift,
                        f"routed design, {pll} {port} {steps} steps of {step * 1000:.1f} ps after CLKOP")
        else:
            raise BudgetError(f"{pll} feedback {feedback} is neither its CLKOP nor the global clk_usb")
        self.steps["clk_usb"], self.periods["clk_usb"] = step, period
        shift += self.offsets.get("clk_usb", 0) * step
        error = self.upper("pll.phase_error")
        arrival = (pad_in[0] + insertion[0] - error + shift, pad_in[1] + insertion[1] + error + shift)
        self.figure("clk_usb at the I/O logic after usb_clk at the pad", arrival[0], arrival[1],
                    "input buffer, insertion, phase and phase error")
        flight = self.part("board.bridge_flight")
        bridge_output = self.part("bridge.output")
        interface = "bridge"

        value = (period + flight[0] + arrival[0] - bridge_output[1] - flight[1] - pad_in[1] - capture_setup)
        self.margin(interface, "bridge to card setup", value,
                    f"{period:.1f} + {flight[0]:.2f} {plus(arrival[0])} - {bridge_output[1]:.2f} - {flight[1]:.2f} "
                    f"- {pad_in[1]:.3f} - {capture_setup:.3f}")
        value = bridge_output[0] + flight[0] + pad_in[0] - flight[1] - arrival[1] - capture_hold
        self.margin(interface, "bridge to card hold", value,
                    f"{bridge_output[0]:.2f} + {flight[0]:.2f} + {pad_in[0]:.3f} - {flight[1]:.2f} - {arrival[1]:.3f} "
                    f"- {capture_hold:.3f}")
        value = (period - flight[1] - arrival[1] - register[1] - pad_out[1] - flight[1]
                 - self.upper("bridge.input_setup"))
        self.margin(interface, "card to bridge setup", value,
                    f"{period:.1f} - {flight[1]:.2f} - {arrival[1]:.3f} - {register[1] + pad_out[1]:.3f} "
                    f"- {flight[1]:.2f} - tSU")
        value = flight[0] + arrival[0] + register[0] + pad_out[0] + flight[0] - self.upper("bridge.input_hold")
        self.margin(interface, "card to bridge hold", value,
                    f"{flight[0]:.2f} {plus(arrival[0])} + {register[0] + pad_out[0]:.3f} + {flight[0]:.2f} - tH")
        value = 2 * period - flight[1] - arrival[1] - enable - flight[1] - self.upper("bridge.input_setup")
        self.margin(interface, "bus enable, two cycles", value,
                    f"{2 * period:.1f} - {flight[1]:.2f} - {arrival[1]:.3f} - {enable:.3f} - {flight[1]:.2f} - tSU")

    def flash(self, ports):
        for pin in ("flash_cs_n", "flash_mosi", "flash_miso"):
            if pin not in ports or pin not in self.routed.pins:
                raise BudgetError(f"{pin} missing from the constraints or the routed design")
        pio = self.io_type(["flash_cs_n", "flash_mosi", "flash_miso"])
        clock_pins = [name for name, cell in self.routed.cells.items() if cell["type"] == "USRMCLK"]
        if len(clock_pins) != 1:
            raise BudgetError(f"expected one USRMCLK, found {len(clock_pins)}")

        period = self.figure("clk_bus period", None, self.report.period("$glbnet$clk_bus"),
                             "routed report, constraint of clk_bus")[1]
        flop = self.cell_path("fabric register clock to output", "SLOGICB", "CLK", "Q0")
        sample_setup, sample_hold = self.cell_check("fabric register bypass input", "SLOGICB", "M0")
        pad_out = self.cell_path("output buffer", pio, "PADDO", "PAD")
        pad_in = self.cell_path("input buffer", pio, "PAD", "PADDI")

        def route(name, cell, port):
            _, _, low, high = self.report.route(cell, port)
            return self.figure(name, low, high, f"routed report, net into {cell}.{port}")

        clock_route = route("spi_clk route to USRMCLK", clock_pins[0], "PADDO")
        select_route = route("flash_cs_n route", self.routed.pins["flash_cs_n"], "I")
        data_route = route("flash_mosi route", self.routed.pins["flash_mosi"], "I")
        miso_net = self.routed.net(self.routed.pins["flash_miso"], "O")
        sinks = [key for key, value in self.report.into.items() if value[0] == miso_net]
        if len(sinks) != 1:
            raise BudgetError(f"flash_miso input net {miso_net} has {len(sinks)} timed sinks, expected one")
        sample_route = route("flash_miso route", *sinks[0])
        if sinks[0][1] != "M":
            raise BudgetError(f"flash_miso sampled at {sinks[0][1]}, expected a register's M input")

        usrmclk = self.part("clock.usrmclk_pad")
        flight = self.part("board.flash_flight")
        clock = (flop[0] + clock_route[0] + usrmclk[0] + flight[0], flop[1] + clock_route[1] + usrmclk[1] + flight[1])
        select = (flop[0] + select_route[0] + pad_out[0] + flight[0], flop[1] + select_route[1] + pad_out[1] + flight[1])
        data = (flop[0] + data_route[0] + pad_out[0] + flight[0], flop[1] + data_route[1] + pad_out[1] + flight[1])
        back = (flight[0] + pad_in[0] + sample_route[0], flight[1] + pad_in[1] + sample_route[1])
        interface = "flash"

        value = SPI_FALL_TO_SAMPLE * period - clock[1] - self.upper("flash.output_valid") - back[1] - sample_setup
        self.margin(interface, "read data setup", value,
                    f"{SPI_FALL_TO_SAMPLE * period:.1f} - {clock[1]:.3f} - tV - {back[1]:.3f} - {sample_setup:.3f}")
        value = ((SPI_BIT - SPI_FALL_TO_SAMPLE) * period + clock[0] + self.lower("flash.output_hold") + back[0]
                 - sample_hold)
        self.margin(interface, "read data hold", value,
                    f"{(SPI_BIT - SPI_FALL_TO_SAMPLE) * period:.1f} + {clock[0]:.3f} + tHO + {back[0]:.3f} "
                    f"- {sample_hold:.3f}")
        value = SPI_FALL_TO_SAMPLE * period + clock[0] - data[1] - self.upper("flash.data_setup")
        self.margin(interface, "write data setup at the flash", value,
                    f"{SPI_FALL_TO_SAMPLE * period:.1f} + {clock[0]:.3f} - {data[1]:.3f} - tDVCH")
        value = (SPI_BIT - SPI_FALL_TO_SAMPLE) * period + data[0] - clock[1] - self.upper("flash.data_hold")
        self.margin(interface, "write data hold at the flash", value,
                    f"{(SPI_BIT - SPI_FALL_TO_SAMPLE) * period:.1f} + {data[0]:.3f} - {clock[1]:.3f} - tCHDX")
        value = SPI_SELECT_TO_RISE * period + clock[0] - select[1] - self.upper("flash.select_setup")
        self.margin(interface, "chip select setup", value,
                    f"{SPI_SELECT_TO_RISE * period:.1f} + {clock[0]:.3f} - {select[1]:.3f} - tSLCH")
        value = SPI_RISE_TO_DESELECT * period + select[0] - clock[1] - self.upper("flash.select_hold")
        self.margin(interface, "chip select hold", value,
                    f"{SPI_RISE_TO_DESELECT * period:.1f} + {select[0]:.3f} - {clock[1]:.3f} - tCHSH")


def plus(value):
    return f"+ {value:.3f}" if value >= 0 else f"- {-value:.3f}"


def show(value):
    return "" if value is None else f"{value:.3f}"


def signed(value):
    return f"{value:+d}" if value else "0"


def span(low, high):
    return f"{signed(low)} .. {signed(high)}"


def integer(value, declared, where):
    for _ in range(8):
        match = INTEGER.match(value)
        if match:
            return int(match.group(2)) * (-1 if match.group(1) == "-" else 1)
        if value not in declared:
            break
        value = declared[value]
    raise BudgetError(f"{where}: cannot read '{value}' as an integer")


def rtl_ranges(path):
    if not path.exists():
        raise BudgetError(f"{path} missing")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    declared = {name: value.strip() for name, value in DECLARATION.findall(text)}
    ranges = {}
    for match in PHASE_INSTANCE.finditer(text):
        depth, end = 1, match.end()
        while depth and end < len(text):
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            end += 1
        instance = re.match(r"\s*(\w+)\s*\(", text[end:])
        if depth or instance is None:
            raise BudgetError(f"{path}: cannot read the phase_ctrl instance at offset {match.start()}")
        name = instance.group(1)
        clocks = [clock for clock in TRAINED if clock[len("clk_"):] in name.lower()]
        if len(clocks) != 1:
            raise BudgetError(f"{path}: phase_ctrl instance {name} names neither clk_capture nor clk_usb")
        if clocks[0] in ranges:
            raise BudgetError(f"{path}: two phase_ctrl instances for {clocks[0]}")
        overrides = dict(OVERRIDE.findall(text[match.end():end - 1]))
        bounds = []
        for bound in ("OFFSET_MIN", "OFFSET_MAX"):
            if bound not in overrides:
                raise BudgetError(f"{path}: phase_ctrl instance {name} does not set {bound}")
            bounds.append(integer(overrides[bound].strip(), declared, f"{path} {name} {bound}"))
        ranges[clocks[0]] = tuple(bounds)
    for clock in TRAINED:
        if clock not in ranges:
            raise BudgetError(f"{path}: no phase_ctrl instance for {clock}")
    return ranges


def widest_run(passes, low):
    best_start, best_width, start = low, 0, None
    for index, passed in enumerate(passes + [False]):
        if passed and start is None:
            start = index
        elif not passed and start is not None:
            if index - start > best_width:
                best_start, best_width = low + start, index - start
            start = None
    return best_start, best_width


class Phases:
    def __init__(self, database, routed, report, assumed, ports):
        self.context = (database, routed, report)
        self.assumed = assumed
        self.ports = ports

    def margins(self, clock, offset=0, assumed=None, round_trip=0.0):
        budget = Budget(*self.context, assumed or self.assumed, {clock: offset}, round_trip)
        if TRAINED[clock][0] == "SDRAM":
            budget.sdram(self.ports)
        else:
            budget.bridge(self.ports)
        return {check: value for _, check, value, _ in budget.margins}, budget

    def derive(self, clock):
        trained = TRAINED[clock][1]
        built, budget = self.margins(clock)
        moved, _ = self.margins(clock, 1)
        checks = [check for check in built if check not in trained and abs(moved[check] - built[check]) > 1e-9]
        limit = int(budget.periods[clock] / 2 / budget.steps[clock])

        def failing(offset):
            values = self.margins(clock, offset)[0]
            return [(check, values[check]) for check in checks if values[check] < 0]

        if failing(0):
            return None, budget, []
        low, high = 0, 0
        while low > -limit and not failing(low - 1):
            low -= 1
        while high < limit and not failing(high + 1):
            high += 1
        limits = []
        for edge in (low - 1, high + 1):
            if abs(edge) > limit:
                limits.append(f"half a period at {signed(edge)}")
            limits += [f"{check} {value:.3f} ns at {signed(edge)}" for check, value in failing(edge)]
        return (low, high), budget, limits

    def boards(self, clock, budget):
        # a corner pins one two-ended figure at one end and leaves every other figure at its whole range
        boards = [("assumed ranges whole", self.assumed, 0.0, False)]
        for key in budget.used:
            low, high, title = self.assumed[key]
            if low is None or high is None or low == high:
                continue
            for value in (low, high):
                boards.append((f"{key} at {value:.3f}", {**self.assumed, key: (value, value, title)}, 0.0, True))
        if clock == "clk_usb" and "clock.usb_insertion" in budget.used:
            title = self.assumed["clock.usb_insertion"][2]
            pinned = {**self.assumed, "clock.usb_insertion": (OUTSIDE_INSERTION, OUTSIDE_INSERTION, title)}
            boards.append((f"outside, clock.usb_insertion at {OUTSIDE_INSERTION:.3f}", pinned, 0.0, False))
        if clock == "clk_capture":
            boards.append((f"outside, DQ round trip {OUTSIDE_ROUND_TRIP:.3f} ns longer", self.assumed,
                           OUTSIDE_ROUND_TRIP, False))
        return boards

    def window(self, clock, sweep, assumed, round_trip):
        trained = TRAINED[clock][1]
        passes = []
        for offset in range(sweep[0], sweep[1] + 1):
            values = self.margins(clock, offset, assumed, round_trip)[0]
            passes.append(all(values[check] >= 0 for check in trained))
        return passes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="routed seed folder with routed.json and report.json")
    parser.add_argument("--database", type=Path, help=f"Trellis ECP5 timing folder ({SPEED})")
    parser.add_argument("--figures", type=Path, default=Path("constraints/io_budget.tsv"))
    parser.add_argument("--lpf", type=Path, default=Path("constraints/mxv_top.lpf"))
    parser.add_argument("--rtl", type=Path, default=Path("rtl/top/clk_rst.v"),
                        help="clock block whose phase_ctrl instances set the offset ranges")
    args = parser.parse_args()

    try:
        database = Database(find_database(args.database))
        routed = Routed(args.run / "routed.json")
        report = Report(args.run / "report.json")
        assumed = load_assumed(args.figures)
        budget = Budget(database, routed, report, assumed)
        ports = lpf_ports(args.lpf)
        budget.sdram(ports)
        budget.bridge(ports)
        budget.flash(ports)

        phases = Phases(database, routed, report, assumed, ports)
        derived = {clock: phases.derive(clock) for clock in TRAINED}
    except BudgetError as error:
        print(f"FAIL: {error}")
        return 1

    failures = []
    try:
        rtl = rtl_ranges(args.rtl)
    except BudgetError as error:
        rtl = {}
        failures.append(str(error))

    print(f"figures ({database.folder}, {args.run})")
    seen = set()
    for name, low, high, source in budget.figures:
        if (name, source) in seen:
            continue
        seen.add((name, source))
        print(f"  {name:<52} {show(low):>8} {show(high):>8}  {source}")

    print()
    for note in budget.notes:
        print(f"routed design: {note}")

    # offset ranges
    print()
    print(f"{'clock':<12} {'step ns':>7}  {'derived':<12} {'rtl':<12} limited by")
    sweeps = {}
    for clock, (allowed, clock_budget, limits) in derived.items():
        step = clock_budget.steps[clock]
        given = rtl.get(clock)
        print(f"{clock:<12} {step:>7.3f}  {span(*allowed) if allowed else 'none':<12} "
              f"{span(*given) if given else 'unread':<12} {', '.join(limits) or 'a negative margin at the built phase'}")
        if allowed is None:
            failures.append(f"{clock}: a check that the offset does not train is negative at the built phase")
            continue
        if given and (given[0] < allowed[0] or given[1] > allowed[1]):
            failures.append(f"{clock} range {span(*given)} in {args.rtl} exceeds the derived {span(*allowed)}")
        sweeps[clock] = (max(given[0], allowed[0]), min(given[1], allowed[1])) if given else allowed

    # trained windows at every corner
    print()
    print(f"{'clock':<12} {'board':<44} {'pass map':<24} {'widest run':<12} {'steps':>5} {'centre':>6}  built phase")
    windows_held = {}
    for clock, sweep in sweeps.items():
        windows_held[clock] = True
        for label, figures, round_trip, corner in phases.boards(clock, derived[clock][1]):
            passes = phases.window(clock, sweep, figures, round_trip)
            start, width = widest_run(passes, sweep[0])
            chosen = signed(start + (width - 1) // 2) if width >= MINIMUM_WINDOW else "none"
            run = span(start, start + width - 1) if width else "none"
            built = "passes" if sweep[0] <= 0 <= sweep[1] and passes[-sweep[0]] else "fails"
            pattern = "".join("#" if passed else "." for passed in passes)
            print(f"{clock:<12} {label:<44} {pattern:<24} {run:<12} {width:>5} {chosen:>6}  {built}")
            if corner and width < MINIMUM_WINDOW:
                windows_held[clock] = False
                failures.append(f"{clock} window at {label} is {width} steps, fewer than {MINIMUM_WINDOW}")
    for clock in TRAINED:
        windows_held.setdefault(clock, False)

    print()
    print(f"{'interface':<10} {'check':<44} {'margin ns':>9}  arithmetic")
    failed = 0
    trained_negative = 0
    for interface, check, value, arithmetic in budget.margins:
        clock = next((clock for clock, (name, checks) in TRAINED.items() if name == interface and check in checks), None)
        mark = ""
        if value < 0 and clock and windows_held[clock]:
            mark = "  NEGATIVE at the built phase, set by training"
            trained_negative += 1
        elif value < 0:
            mark = "  NEGATIVE"
            failed += 1
        print(f"{interface:<10} {check:<44} {value:>9.3f}  {arithmetic}{mark}")
    if failed:
        failures.append(f"{failed} negative margin{'s' if failed > 1 else ''}")

    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    print(f"PASS: the offset ranges of {args.rtl} lie inside the derived ranges")
    print(f"PASS: every trained window is at least {MINIMUM_WINDOW} steps at every assumed corner")
    if trained_negative:
        print("PASS: every margin is positive or set by training")
    else:
        print("PASS: every margin is positive")
    return 0


if __name__ == "__main__":
    sys.exit(main())
