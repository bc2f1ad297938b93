#!/usr/bin/env python3
"""Bounds every routed clock-domain crossing against the crossing table."""
import argparse
import json
import re
import sys
from pathlib import Path


def clock_name(event):
    return event.split()[-1].replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def load_table(path):
    if not path.is_file():
        sys.exit(f"FAIL: {path} missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            sys.exit(f"FAIL: {path}:{number}: expected 7 tab-separated fields, got {len(fields)}")
        name, pattern, kind, bound, source, endpoint, reason = fields
        if kind not in ("sync", "held", "reset"):
            sys.exit(f"FAIL: {path}:{number}: unknown kind '{kind}'")
        try:
            rows.append({"name": name, "regex": re.compile(pattern), "kind": kind, "bound": float(bound),
                         "source": re.compile(source), "endpoint": re.compile(endpoint),
                         "reason": "" if reason == "-" else reason, "hits": 0, "worst": 0.0})
        except (re.error, ValueError) as error:
            sys.exit(f"FAIL: {path}:{number}: {error}")
    if not rows:
        sys.exit(f"FAIL: {path}: empty crossing table")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path)
    parser.add_argument("--table", type=Path, default=Path("constraints/crossings.tsv"))
    args = parser.parse_args()

    report_path = args.run / "report.json"
    if not report_path.exists():
        sys.exit(f"FAIL: {report_path} missing")
    report = json.loads(report_path.read_text())
    if any(key not in report for key in ("detailed_net_timings", "fmax", "critical_paths")):
        sys.exit("FAIL: report lacks detailed_net_timings, fmax or critical_paths "
                 "(run nextpnr with --detailed-timing-report)")
    periods = {clock_name(net): 1000.0 / figures["constraint"] for net, figures in report["fmax"].items()}
    rows = load_table(args.table)

    faults = []
    count = 0
    for net in report["detailed_net_timings"]:
        source = net.get("event", "")
        if "posedge" not in source and "negedge" not in source:
            continue
        for endpoint in net["endpoints"]:
            sink = endpoint.get("event", "")
            # a path between the two edges of one clock is a half-cycle path that nextpnr times itself
            if clock_name(sink) == clock_name(source) or ("posedge" not in sink and "negedge" not in sink):
                continue
            count += 1
            delay = endpoint["delay"][1] if isinstance(endpoint["delay"], list) else endpoint["delay"]
            where = f"{net['net']} -> {endpoint['cell']}.{endpoint['port']} ({clock_name(source)} -> {clock_name(sink)}, {delay:.2f} ns)"
            subject = f"{net.get('driver', '')} {net['net']} -> {endpoint['cell']}.{endpoint['port']}"
            row = next((r for r in rows if r["regex"].search(subject)), None)
            if row is None:
                faults.append(f"unlisted crossing {where}")
                continue
            faster = min(periods.get(clock_name(source), 1e9), periods.get(clock_name(sink), 1e9))
            limit = row["bound"] * faster
            row["hits"] += 1
            row["worst"] = max(row["worst"], delay)
            if delay > limit:
                faults.append(f"{row['name']}: {where} exceeds {limit:.2f} ns")

    # a crossing through logic has no net of its own between the two clocks, so the worst path of every
    # clock pair must also stay within the tightest bound, one period of the faster clock
    pairs = 0
    for path in report["critical_paths"]:
        source, sink = path.get("from", ""), path.get("to", "")
        if source == sink or "<async>" in (source, sink):
            continue
        pairs += 1
        total = sum(step["delay"] for step in path["path"])
        faster = min(periods.get(clock_name(source), 1e9), periods.get(clock_name(sink), 1e9))
        pair = f"{clock_name(source)} -> {clock_name(sink)}"

        # a path into an asynchronous reset only asserts it, and the domain's own synchronizer releases it,
        # so it takes the bound of the reset row that lists its last net
        routed = [step for step in path["path"] if "net" in step]
        last = routed[-1] if routed else {}
        if last.get("to", {}).get("port") == "LSR":
            subject = f"{last['from'].get('cell', '')} {last['net']} -> {last['to'].get('cell', '')}.LSR"
            row = next((r for r in rows if r["kind"] == "reset" and r["regex"].search(subject)), None)
            if row is None:
                faults.append(f"worst path {pair} of {total:.2f} ns ends at an asynchronous reset that no reset "
                              f"row lists ({subject})")
                continue
            limit = row["bound"] * faster
            print(f"worst path {pair}: {total:.2f} ns into a reset, {row['name']} bound {limit:.2f} ns")
            if total > limit:
                faults.append(f"worst path {pair} of {total:.2f} ns into a reset exceeds the {row['name']} bound "
                              f"({limit:.2f} ns)")
            continue

        print(f"worst path {pair}: {total:.2f} ns, one period {faster:.2f} ns")
        if total > faster:
            faults.append(f"worst path {pair} of {total:.2f} ns exceeds one period of the faster clock "
                          f"({faster:.2f} ns)")

    for row in rows:
        print(f"{row['name']:32s} {row['kind']:5s} endpoints {row['hits']:5d}  worst {row['worst']:6.2f} ns  bound {row['bound']:.2f} periods")
    print(f"{count} crossing endpoints checked")
    if count == 0:
        faults.append("no crossing endpoint found in the report")
    elif pairs == 0:
        faults.append("crossing nets but no worst path between two clocks in the report")
    for fault in faults:
        print(f"FAIL: {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
