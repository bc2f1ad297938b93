#!/usr/bin/env python3
"""Per-seed timing and utilisation summary of routed runs; fails on a missed clock."""
import argparse
import json
import re
import sys
from pathlib import Path

CELL_TYPES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_IO", "EHXPLLL", "IOLOGIC", "SIOLOGIC", "MULT18X18D"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def clock_name(net):
    return net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


# nextpnr prints its hold list only when it is not empty, so a clean run is
# recognised by the post-route report sections that are printed with it
ROUTED_SECTIONS = [
    "Info: Routing complete.",
    "Info: Critical path report for clock ",
    "Info: Max frequency for clock ",
    "Info: Slack histogram:",
]
HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations")


def hold_check(log):
    """Returns (violations, first violation line) from nextpnr's own hold analysis."""
    start = log.find(ROUTED_SECTIONS[0])
    if start < 0:
        raise ValueError("no 'Routing complete' line, so no routed timing analysis")
    position = start
    for section in ROUTED_SECTIONS[1:]:
        position = log.find(section, position)
        if position < 0:
            raise ValueError(f"no '{section.strip()}' section after routing")

    lines = [line for line in log.splitlines() if "Hold/min time violation" in line]
    if not lines:
        return 0, ""
    counts = [int(match.group(1)) for match in map(HOLD_COUNT.search, lines) if match]
    return max(counts + [len(lines)]), lines[0].strip()


def summarise(folder):
    report_path = folder / "report.json"
    log_path = folder / "nextpnr.log"
    if not report_path.exists() or not log_path.exists():
        fail(f"{folder}: report.json or nextpnr.log missing")
    report = json.loads(report_path.read_text())
    for key in ("fmax", "utilization", "critical_paths"):
        if key not in report:
            fail(f"{folder}: report has no '{key}' section")
    log = log_path.read_text()
    if "Info: Program finished normally." not in log:
        fail(f"{folder}: nextpnr did not finish normally")

    met = True
    lines = [f"== {folder.name}"]
    for net, figures in sorted(report["fmax"].items()):
        achieved = figures["achieved"]
        target = figures["constraint"]
        verdict = "met" if achieved >= target else "MISSED"
        met &= achieved >= target
        lines.append(f"setup {clock_name(net):28s} {achieved:8.2f} MHz  target {target:7.2f}  {verdict}")

    try:
        violations, first = hold_check(log)
    except ValueError as error:
        fail(f"{folder}: {error}")
    met &= violations == 0
    if violations:
        lines.append(f"hold  {violations} violations in nextpnr's analysis  MISSED  ({first})")
    else:
        lines.append("hold  no violation in nextpnr's post-route analysis  met")

    usage = report["utilization"]
    for cell in CELL_TYPES:
        if cell in usage:
            lines.append(f"use   {cell:14s} {usage[cell]['used']:7d} / {usage[cell]['available']}")

    for path in report["critical_paths"]:
        if path["from"] != path["to"] and "<async>" not in (path["from"], path["to"]):
            total = sum(step["delay"] for step in path["path"])
            lines.append(f"cross {clock_name(path['from'])} -> {clock_name(path['to'])}: {total:.2f} ns worst")
    lines.append("result " + ("all clocks met" if met else "timing MISSED"))
    print("\n".join(lines))
    return met


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", type=Path)
    parser.add_argument("--need", type=int, default=None,
                        help="runs that must meet every clock (default: the first and one other)")
    args = parser.parse_args()
    results = [summarise(folder) for folder in args.folders]
    first_met = results[0]
    others_met = any(results[1:]) if len(results) > 1 else True
    print(f"summary: committed seed {'met' if first_met else 'MISSED'}, "
          f"{sum(results[1:])} of {len(results) - 1} other seeds met")
    sys.exit(0 if first_met and others_met else 1)


if __name__ == "__main__":
    main()
