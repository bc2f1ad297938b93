#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

UNITS = {
    "sdram_ctrl": {"clk": 167.0},
    "mxv_channel": {"clk_sdram": 167.0, "clk_engine": 120.0},
    "top1_unit": {"clk": 120.0},
    "accum_top1": {"clk": 120.0},
    "phase_ctrl": {"clk": 33.3},
    "usb_bridge": {"clk": 133.33},
    "desc_seq": {"clk": 120.0},
}
SEEDS_NEEDED = 3

FMAX = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
ROUTED = re.compile(r"^Info: Router2 time|^Info: Routing complete|^Info: Finished routing")


def routed_fmax(log):
    # the figures printed after routing, never the placement estimate
    lines = log.read_text(errors="replace").splitlines()
    marks = [i for i, line in enumerate(lines) if ROUTED.search(line)]
    if not marks:
        raise ValueError(f"{log}: no end of routing found")
    found = {}
    for line in lines[marks[-1]:]:
        match = FMAX.match(line)
        if match:
            found[match.group(1)] = (float(match.group(2)), float(match.group(4)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--units", default=" ".join(UNITS), help="units to judge, separated by spaces")
    parser.add_argument("out")
    parser.add_argument("seeds", nargs="*")
    args = parser.parse_args()
    out = Path(args.out)
    seeds = args.seeds
    if not seeds:
        sys.exit("ooc_summary: no seeds given")
    units = args.units.split()
    unknown = [unit for unit in units if unit not in UNITS]
    if unknown or not units:
        sys.exit(f"ooc_summary: unknown or no units {' '.join(unknown)}")

    failures = []
    print(f"{'unit':<12} {'clock':<11} {'target':>6}  " + "  ".join(f"seed {s:>3}" for s in seeds) + "  result")
    for unit in units:
        clocks = UNITS[unit]
        results = {}
        for seed in seeds:
            log = out / unit / f"seed{seed}.log"
            try:
                results[seed] = routed_fmax(log)
            except (OSError, ValueError) as error:
                failures.append(str(error))
                results[seed] = {}
        for clock, target in clocks.items():
            figures = []
            met = 0
            for seed in seeds:
                if clock not in results[seed]:
                    failures.append(f"{unit} seed {seed}: no routed figure for {clock}")
                    figures.append("    none")
                    continue
                fmax, constrained = results[seed][clock]
                if abs(constrained - target) > 0.01:
                    failures.append(f"{unit} seed {seed}: {clock} constrained at {constrained} MHz, not {target}")
                met += fmax >= target
                figures.append(f"{fmax:8.2f}")
            verdict = "met" if met >= min(SEEDS_NEEDED, len(seeds)) else "missed"
            if verdict == "missed":
                failures.append(f"{unit} {clock}: {met} of {len(seeds)} seeds reach {target} MHz")
            print(f"{unit:<12} {clock:<11} {target:6.0f}  " + "  ".join(figures) + f"  {verdict} ({met} of {len(seeds)})")

    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
