#!/usr/bin/env python3
"""Matches every clock-domain crossing of the synthesized netlist to a row of the crossing table by name."""
import argparse
import json
import re
import sys
import time
from pathlib import Path

from crossings import load_table

UNCLOCKED = "unclocked"

LUT_INPUTS = ("A", "B", "C", "D")
CARRY_HALVES = (("A0", "B0", "C0", "D0"), ("A1", "B1", "C1", "D1"))
DDR_INPUTS = {"ODDRX1F": ("D0", "D1", "RST"), "IDDRX1F": ("D", "RST")}
DDR_OUTPUTS = {"ODDRX1F": ("Q",), "IDDRX1F": ("Q0", "Q1")}
PLL_CLOCKS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
# cells that end at a pin or hold no state the design reads back
SINK_ONLY = {"USRMCLK", "$scopeinfo"}


# net names that yosys makes up from the cells they connect
GENERATED = re.compile(r"_(LUT4|TRELLIS_FF|CCU2C|PFUMX|L6MUX21|TRELLIS_DPR16X4|DP16KD)(_\d+)?_[A-Z]")


class NetlistError(Exception):
    pass


def lut_uses(init, index):
    """True when the LUT4 output depends on input index (A=0 .. D=3)."""
    value = int(init, 2) if set(str(init)) <= {"0", "1"} else int(init)
    step = 1 << index
    return any(((value >> entry) & 1) != ((value >> (entry ^ step)) & 1) for entry in range(16))


class Netlist:
    def __init__(self, path, top=None):
        if not path.exists():
            raise NetlistError(f"{path} missing")
        try:
            data = json.loads(path.read_text())
            modules = data["modules"]
        except (json.JSONDecodeError, KeyError, TypeError) as error:
            raise NetlistError(f"{path}: not a yosys JSON netlist ({error})")
        if top is None:
            tops = [name for name, module in modules.items()
                    if str(module.get("attributes", {}).get("top", "0")).lstrip("0")]
            if len(tops) != 1:
                raise NetlistError(f"{path}: expected one top module, found {len(tops)}")
            top = tops[0]
        if top not in modules:
            raise NetlistError(f"{path}: no module {top}")
        module = modules[top]
        try:
            self.cells = module["cells"]
            self.ports = module["ports"]
            netnames = module["netnames"]
        except KeyError as error:
            raise NetlistError(f"{path}: module {top} lacks {error}")

        # one readable name per bit, public and shallow first
        ranked = {}
        for name, net in netnames.items():
            bits = net["bits"]
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            for index, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                label = name
                if len(bits) > 1:
                    label += f"[{offset + (len(bits) - 1 - index if upto else index)}]"
                key = (net.get("hide_name", 0), name.startswith("$"), bool(GENERATED.search(name)), name.count("."),
                       len(label), label)
                if bit not in ranked or key < ranked[bit]:
                    ranked[bit] = key
        self.names = {bit: key[-1] for bit, key in ranked.items()}

        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    if not isinstance(bit, str):
                        self.driver[bit] = ("port", name, name)
        for name, cell in self.cells.items():
            if "port_directions" not in cell or "connections" not in cell:
                raise NetlistError(f"{path}: cell {name} lacks port directions or connections")
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for index, bit in enumerate(bits):
                        if not isinstance(bit, str):
                            self.driver[bit] = ("cell", name, port if len(bits) == 1 else f"{port}[{index}]")

    def name(self, bit):
        return self.names.get(bit, f"${bit}")

    def origin(self, cell, line=False):
        """Source file of a cell, which names a flop that synthesis has renamed."""
        places = str(self.cells[cell].get("attributes", {}).get("src", "")).split("|")
        files = [re.sub(r"(:\d+)\..*", r"\1", place) if line else place.split(":")[0]
                 for place in places if place and "/share/yosys/" not in place]
        return files[0] if files else "-"

    def bits(self, cell, port):
        return self.cells[cell]["connections"].get(port, [])

    def bit(self, cell, port):
        """One bit of a port written as P or P[i]."""
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if match:
            return self.bits(cell, match.group(1))[int(match.group(2))]
        bits = self.bits(cell, port)
        return bits[0] if bits else "x"


class Analysis:
    def __init__(self, netlist):
        self.netlist = netlist
        self.clock_cache = {}
        self.faults = []
        self.read_faults = set()
        self.endpoints = []
        self.storage = {}
        self.arcs = {}
        self.sources = {}
        self.flops = {}
        self.classify()

    # clock domains

    def domain_of(self, bit):
        if bit in self.clock_cache:
            return self.clock_cache[bit]
        netlist = self.netlist
        seen = []
        domain = None
        while domain is None:
            if isinstance(bit, str):
                domain = ""
                break
            seen.append(bit)
            driver = netlist.driver.get(bit)
            if driver is None:
                domain = ""
            elif driver[0] == "port":
                domain = driver[1]
            else:
                cell = netlist.cells[driver[1]]
                if cell["type"] == "EHXPLLL" and driver[2] in PLL_CLOCKS:
                    domain = netlist.name(bit)
                elif cell["type"] == "TRELLIS_IO" and driver[2] == "O":
                    domain = netlist.name(bit)
                elif cell["type"] in ("DCCA", "DCSC"):
                    bit = netlist.bit(driver[1], "CLKI")
                else:
                    self.faults.append(f"clock {netlist.name(seen[0])} comes from logic ({driver[1]}, {cell['type']})")
                    domain = f"logic:{netlist.name(bit)}"
        for visited in seen:
            self.clock_cache[visited] = domain
        return domain

    # sequential elements, their inputs and outputs, and the combinational arcs

    def classify(self):
        netlist = self.netlist
        for name, cell in netlist.cells.items():
            kind = cell["type"]
            parameters = cell.get("parameters", {})
            if kind == "TRELLIS_FF":
                domain = self.domain_of(netlist.bit(name, "CLK"))
                if not domain:
                    continue
                asynchronous = str(parameters.get("SRMODE", "")).strip() == "ASYNC"
                self.flops[name] = {"domain": domain, "clear": netlist.bit(name, "LSR") if asynchronous else "0"}
                for port in ("DI", "M", "CE", "LSR"):
                    self.add_endpoint(name, port, domain, asynchronous and port == "LSR")
                self.add_source(name, "Q", domain)
            elif kind == "DP16KD":
                for side in ("A", "B"):
                    if str(parameters.get("RESETMODE", "")).strip() == "ASYNC" and \
                            netlist.bit(name, f"RST{side}") not in ("0", "x"):
                        raise NetlistError(f"{name}: asynchronous output reset on RST{side} is not traced")
                # a 36-bit side takes the data pins of both ports, clocked by its own
                wide = {side: int(str(parameters.get(f"DATA_WIDTH_{side}", "0")), 2) == 36 for side in ("A", "B")}
                domains = {side: self.domain_of(netlist.bit(name, f"CLK{side}")) for side in ("A", "B")}
                for port, bits in cell["connections"].items():
                    match = re.fullmatch(r"(DI|DO|AD|CS|CE|OCE|WE|RST|CLK)([AB])\d*", port)
                    if not match or match.group(1) == "CLK":
                        continue
                    side = match.group(2)
                    if match.group(1) == "DI" and wide["A"]:
                        side = "A"
                    elif match.group(1) == "DO" and wide["B"]:
                        side = "B"
                    if not domains[side]:
                        continue
                    if cell["port_directions"][port] == "input":
                        self.add_endpoint(name, port, domains[side], False)
                    else:
                        self.add_source(name, port, domains[side])
                # the stored word crosses from the writing port to the reading one
                writers = [side for side in ("A", "B") if domains[side] and netlist.bit(name, f"WE{side}") not in ("0", "x")]
                readers = [side for side in ("A", "B") if domains[side] and any(
                    not isinstance(bit, str) for port, bits in cell["connections"].items()
                    if re.fullmatch(r"DO[AB]\d+", port) and (port[2] == side or wide[side]) for bit in bits)]
                for writer in writers:
                    for reader in readers:
                        if domains[writer] != domains[reader]:
                            self.endpoints.append({"cell": name, "port": f"DO{reader}", "bit": None,
                                                   "domain": domains[reader], "asynchronous": False,
                                                   "storage": (name, domains[writer])})
            elif kind == "TRELLIS_DPR16X4":
                domain = self.domain_of(netlist.bit(name, "WCK"))
                if not domain:
                    continue
                storage = ("storage", name)
                self.storage[storage] = domain
                for port in ("DI", "WAD", "WRE"):
                    for index in range(len(netlist.bits(name, port))):
                        self.add_endpoint(name, port if len(netlist.bits(name, port)) == 1 else f"{port}[{index}]",
                                          domain, False)
                read = [bit for bit in netlist.bits(name, "RAD") if not isinstance(bit, str)]
                for bit in netlist.bits(name, "DO"):
                    if not isinstance(bit, str):
                        self.arcs[bit] = (name, read, [storage])
            elif kind in DDR_INPUTS:
                domain = self.domain_of(netlist.bit(name, "SCLK"))
                if not domain:
                    continue
                for port in DDR_INPUTS[kind]:
                    self.add_endpoint(name, port, domain, False)
                for port in DDR_OUTPUTS[kind]:
                    self.add_source(name, port, domain)
            elif kind == "LUT4":
                inputs = [netlist.bit(name, port) for index, port in enumerate(LUT_INPUTS)
                          if lut_uses(parameters.get("INIT", "1" * 16), index)]
                self.add_arc(name, "Z", inputs)
            elif kind == "PFUMX":
                self.add_arc(name, "Z", [netlist.bit(name, port) for port in ("ALUT", "BLUT", "C0")])
            elif kind == "L6MUX21":
                self.add_arc(name, "Z", [netlist.bit(name, port) for port in ("D0", "D1", "SD")])
            elif kind == "CCU2C":
                carry = netlist.bit(name, "CIN")
                lower = [netlist.bit(name, port) for port in CARRY_HALVES[0]] + [carry]
                upper = lower + [netlist.bit(name, port) for port in CARRY_HALVES[1]]
                self.add_arc(name, "S0", lower)
                self.add_arc(name, "S1", upper)
                self.add_arc(name, "COUT", upper)
            elif kind == "$_TBUF_":
                self.add_arc(name, "Y", [netlist.bit(name, port) for port in ("A", "E")])
            elif kind in ("DCCA", "DCSC"):
                self.add_arc(name, "CLKO", [netlist.bit(name, "CLKI")])
            elif kind in ("TRELLIS_IO", "EHXPLLL"):
                for port, bits in cell["connections"].items():
                    if cell["port_directions"].get(port) == "output":
                        for bit in bits:
                            if not isinstance(bit, str):
                                self.sources[bit] = (UNCLOCKED, None)
            elif kind in SINK_ONLY:
                continue
            else:
                raise NetlistError(f"cell {name} of type {kind} is not known to the crossing check")
        for name, port in netlist.ports.items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    if not isinstance(bit, str):
                        self.sources.setdefault(bit, (UNCLOCKED, None))

    def add_endpoint(self, cell, port, domain, asynchronous):
        bit = self.netlist.bit(cell, port)
        if isinstance(bit, str):
            return
        self.endpoints.append({"cell": cell, "port": port, "bit": bit, "domain": domain,
                               "asynchronous": asynchronous, "storage": None})

    def add_source(self, cell, port, domain):
        for index, bit in enumerate(self.netlist.bits(cell, port)):
            if not isinstance(bit, str):
                self.sources[bit] = (domain, cell)

    def add_arc(self, cell, port, inputs):
        bit = self.netlist.bit(cell, port)
        if not isinstance(bit, str):
            self.arcs[bit] = (cell, [b for b in inputs if not isinstance(b, str)], [])

    # domains reaching each bit through combinational logic

    def fold(self, start, memo, leaf, inputs):
        """Union of leaf values over the combinational cone of a bit, kept in memo for every bit visited."""
        stack = [(start, False)]
        active = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in memo:
                continue
            arc = None if isinstance(bit, str) else self.arcs.get(bit)
            if arc is None:
                memo[bit] = leaf(bit)
                continue
            if expanded:
                active.discard(bit)
                memo[bit] = frozenset().union(*(memo[item] for item in inputs(bit, arc)))
                continue
            if bit in active:
                raise NetlistError(f"combinational loop through {self.netlist.name(bit)}")
            active.add(bit)
            stack.append((bit, True))
            for item in inputs(bit, arc):
                if item not in memo:
                    if item in active:
                        raise NetlistError(f"combinational loop through {self.netlist.name(item)}")
                    stack.append((item, False))
        return memo[start]

    def cone_domains(self):
        memo = {}
        for storage, domain in self.storage.items():
            memo[storage] = frozenset([domain]) if domain else frozenset()
        for bit, (domain, _) in self.sources.items():
            memo[bit] = frozenset([domain])
        for endpoint in self.endpoints:
            if endpoint["bit"] is not None:
                self.fold(endpoint["bit"], memo, lambda bit: frozenset(), lambda bit, arc: arc[1] + arc[2])
        self.memo = memo

    def foreign_sources(self, start, domain):
        """Foreign sources reaching bit start, and the combinational cells between them and it."""
        found = {}
        cells = set()
        stack = [start]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            domains = self.memo.get(bit, frozenset())
            if not (domains - {domain, UNCLOCKED}):
                continue
            if isinstance(bit, tuple):
                found[bit] = (self.storage[bit], bit[1], f"{bit[1]} (storage)")
                continue
            if bit in self.sources:
                source_domain, cell = self.sources[bit]
                found[bit] = (source_domain, cell, f"{cell} {self.netlist.name(bit)} {self.netlist.origin(cell)}")
                continue
            arc = self.arcs[bit]
            cells.add(arc[0])
            stack.extend(arc[1] + arc[2])
            # a distributed ram is read through a mux, so its address must come from the reading domain
            if arc[2]:
                address = frozenset().union(*(self.memo.get(item, frozenset()) for item in arc[1]))
                if address - {domain, UNCLOCKED}:
                    self.read_faults.add(f"{arc[0]} is read into {domain} with an address from "
                                       f"{', '.join(sorted(address - {domain, UNCLOCKED}))}")
        return found, cells

    def crossings(self):
        self.cone_domains()
        paths = []
        for endpoint in self.endpoints:
            domain = endpoint["domain"]
            where = f"{endpoint['cell']}.{endpoint['port']}"
            if endpoint["storage"] is not None:
                cell, source_domain = endpoint["storage"]
                paths.append({"source": f"{cell} (storage)", "endpoint": where, "from": source_domain,
                              "to": domain, "logic": False, "sources": 1, "cells": 0,
                              "asynchronous": False})
                continue
            domains = self.memo.get(endpoint["bit"], frozenset())
            if not (domains - {domain, UNCLOCKED}):
                continue
            found, cells = self.foreign_sources(endpoint["bit"], domain)
            direct = endpoint["bit"] in self.sources
            for key, (source_domain, _, label) in sorted(found.items(), key=lambda item: item[1][2]):
                paths.append({"source": label, "endpoint": where, "from": source_domain, "to": domain,
                              "logic": not direct, "sources": len(found), "cells": len(cells),
                              "domains": sorted(domains - {UNCLOCKED}),
                              "asynchronous": endpoint["asynchronous"]})
        return paths


def load_resets(path):
    if not path.is_file():
        raise NetlistError(f"{path} missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            raise NetlistError(f"{path}:{number}: expected 5 tab-separated fields, got {len(fields)}")
        name, kind, first, second, reason = fields
        if kind not in ("source", "path"):
            raise NetlistError(f"{path}:{number}: unknown kind '{kind}'")
        if not reason.strip() or reason.strip() == "-":
            raise NetlistError(f"{path}:{number}: row {name} has no reason")
        try:
            rows.append({"name": name, "kind": kind, "first": re.compile(first), "second": re.compile(second),
                         "reason": reason, "hits": 0})
        except re.error as error:
            raise NetlistError(f"{path}:{number}: {error}")
    return rows


class ResetPaths:
    def __init__(self, analysis, rows):
        self.analysis = analysis
        self.netlist = analysis.netlist
        self.rows = rows
        self.clear_memo = {}
        self.faults = []
        self.listing = []
        self.excused = 0
        self.paths = 0
        self.counts = {"cleared": 0, "foreign": 0, "reached": 0, "faulting": 0}

    def source_of(self, bit):
        """Label and clock domain of a bit that starts a clear net."""
        netlist = self.netlist
        driver = netlist.driver.get(bit)
        if driver is None:
            raise NetlistError(f"clear net {netlist.name(bit)} has no driver")
        if driver[0] == "port":
            return (f"port {driver[1]}", UNCLOCKED)
        cell = netlist.cells[driver[1]]
        if cell["type"] == "TRELLIS_IO" and driver[2] == "O":
            pad = netlist.bit(driver[1], "B")
            pad_driver = netlist.driver.get(pad)
            if pad_driver and pad_driver[0] == "port":
                return (f"port {pad_driver[1]}", UNCLOCKED)
            return (f"{driver[1]} {netlist.name(bit)}", UNCLOCKED)
        if bit not in self.analysis.sources:
            raise NetlistError(f"clear net {netlist.name(bit)} comes from {driver[1]}.{driver[2]}, which is not traced")
        domain, _ = self.analysis.sources[bit]
        return (f"{driver[1]} {netlist.name(bit)} {netlist.origin(driver[1])}", domain)

    def clear_sources(self, start):
        """Flops, ports and unclocked primitives whose outputs reach a clear net through logic."""
        def leaf(bit):
            return frozenset() if isinstance(bit, str) else frozenset([self.source_of(bit)])

        def inputs(bit, arc):
            if arc[2]:
                raise NetlistError(f"clear net {self.netlist.name(bit)} is read from distributed ram {arc[0]}")
            return arc[1]

        return self.analysis.fold(start, self.clear_memo, leaf, inputs)

    def own(self, source, domain):
        label, source_domain = source
        if source_domain == domain:
            return True
        for row in self.rows:
            if row["kind"] == "source" and row["first"].search(label) and row["second"].search(domain):
                row["hits"] += 1
                return True
        return False

    def fanout(self):
        """Combinational sinks and clocked endpoints of every bit."""
        sinks = {}
        for bit, (cell, inputs, _) in self.analysis.arcs.items():
            for item in inputs:
                sinks.setdefault(item, []).append(("bit", bit))
        for endpoint in self.analysis.endpoints:
            # a clear pin is checked at its own flop, so it does not count as data reached
            if endpoint["bit"] is None or endpoint["asynchronous"]:
                continue
            sinks.setdefault(endpoint["bit"], []).append(("endpoint", endpoint))
        return sinks

    def reached(self, start, domain, sinks):
        """Endpoints of one clock that a flop output reaches before the next clocked cell."""
        found = {}
        seen = set()
        stack = [start]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for kind, item in sinks.get(bit, []):
                if kind == "bit":
                    stack.append(item)
                elif item["domain"] == domain:
                    found.setdefault(item["cell"], item["port"])
        return found

    def check(self):
        netlist = self.netlist
        clears = {}
        for name, flop in self.analysis.flops.items():
            if isinstance(flop["clear"], str):
                clears[name] = frozenset()
                continue
            clears[name] = self.clear_sources(flop["clear"])
            if clears[name]:
                self.counts["cleared"] += 1
        sinks = self.fanout()
        for name in sorted(self.analysis.flops):
            flop = self.analysis.flops[name]
            domain = flop["domain"]
            sources = clears[name]
            foreign = sorted(label for label, source_domain in sources if not self.own((label, source_domain), domain))
            if not foreign:
                continue
            self.counts["foreign"] += 1
            label = f"{name} {netlist.name(netlist.bit(name, 'Q'))} {netlist.origin(name, line=True)}"
            uncovered = []
            for target, port in sorted(self.reached(netlist.bit(name, "Q"), domain, sinks).items()):
                self.counts["reached"] += 1
                if target in clears and clears[target] >= sources:
                    continue
                if target in self.analysis.flops:
                    register = netlist.name(netlist.bit(target, "Q"))
                else:
                    register = f"{target} ({netlist.cells[target]['type']})"
                where = f"{target}.{port} {register} {netlist.origin(target)}"
                text = f"{label} -> {where} ({domain}, {'other clear' if clears.get(target) else 'no clear'})"
                row = next((r for r in self.rows if r["kind"] == "path" and r["first"].search(label)
                            and r["second"].search(where)), None)
                if row is None:
                    uncovered.append(re.sub(r"\[\d+\]$", "", register))
                    self.listing.append(f"UNMATCHED\t{text}")
                else:
                    row["hits"] += 1
                    self.excused += 1
                    self.listing.append(f"{row['name']}\t{text}")
            if uncovered:
                self.counts["faulting"] += 1
                self.paths += len(uncovered)
                groups = sorted(set(uncovered))
                more = f" and {len(groups) - 4} more" if len(groups) > 4 else ""
                self.faults.append(f"{label} ({domain}) is cleared by {', '.join(foreign)} and reaches "
                                   f"{len(uncovered)} registers of its clock without that clear: "
                                   f"{', '.join(groups[:4])}{more}")
        for row in self.rows:
            if not row["hits"]:
                self.faults.append(f"reset row {row['name']} matches nothing")


def describe(path):
    text = f"{path['source']} -> {path['endpoint']} ({path['from']} -> {path['to']}"
    if path["logic"]:
        text += f", through {path['cells']} cells from {path['sources']} foreign sources"
        if len(path.get("domains", [])) > 1:
            text += f", cone fed by {', '.join(path['domains'])}"
    if path["asynchronous"]:
        text += ", asynchronous reset"
    return text + ")"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--table", type=Path, default=Path("constraints/crossings.tsv"))
    parser.add_argument("--resets", type=Path, default=Path("constraints/reset_paths.tsv"))
    parser.add_argument("--top")
    parser.add_argument("--list", type=Path, help="write every crossing path with its row")
    args = parser.parse_args()

    started = time.monotonic()
    rows = load_table(args.table)
    try:
        netlist = Netlist(args.netlist, args.top)
        analysis = Analysis(netlist)
        paths = analysis.crossings()
        resets = ResetPaths(analysis, load_resets(args.resets))
        resets.check()
    except NetlistError as error:
        sys.exit(f"FAIL: {error}")
    except (KeyError, TypeError, ValueError, IndexError) as error:
        sys.exit(f"FAIL: {args.netlist}: unparsable netlist ({type(error).__name__}: {error})")

    faults = list(analysis.faults) + sorted(analysis.read_faults)
    flops = {}
    for endpoint in analysis.endpoints:
        flops.setdefault(endpoint["domain"], set()).add(endpoint["cell"])
    for row in rows:
        row["endpoints"] = set()
        row["paths"] = 0
        row["logic"] = 0
    listing = []
    for path in paths:
        # reset rows take asynchronous resets only, and every other row takes none
        row = next((r for r in rows if (r["kind"] == "reset") == path["asynchronous"]
                    and r["source"].search(path["source"]) and r["endpoint"].search(path["endpoint"])), None)
        listing.append(f"{row['name'] if row else 'UNMATCHED'}\t{describe(path)}")
        if row is None:
            faults.append(f"unmatched crossing {describe(path)}")
            continue
        row["endpoints"].add(path["endpoint"])
        row["paths"] += 1
        if path["logic"]:
            row["logic"] += 1
            if not row["reason"]:
                faults.append(f"{row['name']}: logic before the endpoint without a reason, {describe(path)}")

    for domain in sorted(flops):
        print(f"domain {domain:24s} {len(flops[domain]):6d} clocked cells")
    print(f"{'row':40s} {'endpoints':>9s} {'paths':>6s} {'logic':>6s}")
    for row in rows:
        print(f"{row['name']:40s} {len(row['endpoints']):9d} {row['paths']:6d} {row['logic']:6d}")
    if not paths:
        faults.append("no crossing found in the netlist")
    print(f"{'reset row':40s} {'kind':>9s} {'hits':>6s}")
    for row in resets.rows:
        print(f"{row['name']:40s} {row['kind']:>9s} {row['hits']:6d}")
    print(f"{resets.counts['cleared']} flops with an asynchronous clear, {resets.counts['foreign']} of them cleared "
          f"by a foreign source, {resets.counts['reached']} registers reached in their own clock, "
          f"{resets.excused} paths excused, {resets.paths} paths unexcused from {resets.counts['faulting']} flops")
    faults += resets.faults
    endpoints = {path["endpoint"] for path in paths}
    print(f"{len(paths)} crossing paths into {len(endpoints)} endpoints, {len(faults)} faults, "
          f"{time.monotonic() - started:.1f} s")
    if args.list:
        args.list.write_text("\n".join(listing + resets.listing) + "\n")
    for fault in faults:
        print(f"FAIL: {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
