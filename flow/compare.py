#!/usr/bin/env python3
"""Bars of a tool result against the baseline and its noise runs"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
NOISE_RUNS = ["base", "base-seed1", "base-seed2", "base-eco0"]

# figure, sign-off key, unit scale, direction (+1 when larger is better)
NOISE_FIGURES = [
    ("functional setup, SS (ps)", "setup_slack_func_SS_ns", 1000.0, +1),
    ("functional setup, FF (ps)", "setup_slack_func_FF_ns", 1000.0, +1),
    ("functional hold, SS (ps)", "hold_slack_func_SS_ns", 1000.0, +1),
    ("functional hold, FF (ps)", "hold_slack_func_FF_ns", 1000.0, +1),
    ("shift setup, SS (ps)", "setup_slack_shift_SS_ns", 1000.0, +1),
    ("shift setup, FF (ps)", "setup_slack_shift_FF_ns", 1000.0, +1),
    ("DRC violations", "drc_violations", 1.0, -1),
    ("total wirelength (um)", "wire_length_um", 1.0, -1),
]
ELECTRICAL_ITEMS = ("slew/", "capacitance/", "fanout/")


class Missing(Exception):
    pass


def say(message):
    print(f"[compare] {message}", flush=True)


def load(path):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Missing(f"{path} cannot be read: {error}")


def figure(report, key, source):
    value = report.get("figures", {}).get(key)
    if not isinstance(value, (int, float)) or math.isnan(value):
        raise Missing(f"{source} has no figure {key}")
    return float(value)


def electrical(report, source):
    """Pins over a slew, capacitance or fanout limit, summed over sign-off's modes and corners."""
    check = report.get("checks", {}).get("electrical")
    if check is None:
        raise Missing(f"{source}'s sign-off did not run the electrical check")
    total, counted = 0, 0
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith(ELECTRICAL_ITEMS):
            continue
        match = re.match(r"(\d+) pins over", item.get("text", ""))
        if not match:
            raise Missing(f"{source}: electrical item {name} gives no pin count ({item.get('text')!r})")
        total += int(match.group(1))
        counted += 1
    if not counted:
        raise Missing(f"{source}'s electrical check has no slew, capacitance or fanout item")
    return total


def field(record, key, source):
    if key not in record:
        raise Missing(f"{source} has no {key}")
    return record[key]


def compare(work, signoff):
    rows = []

    # read every report first, so that a missing one stops the comparison
    reports = {}
    for run in NOISE_RUNS + ["tool-final"]:
        reports[run] = load(signoff / run / "report.json")
        say(f"read {run}: verdict {reports[run].get('verdict')}")
    counts = {branch: load(work / branch / "checks" / "count.json") for branch in ["base", "tool"]}
    trace = load(work / "tool" / "checks" / "trace.json")
    flush = load(work / "tool" / "checks" / "flush.json")
    tool = reports["tool-final"]
    base = reports["base"]

    # shift hold on scan paths
    for corner in ["SS", "FF"]:
        slack = figure(tool, f"hold_slack_shift_{corner}_ns", "tool-final") * 1000.0
        rows.append((f"shift hold, {corner} (ps)", f"{slack:.1f}", "at least 0", slack >= 0.0))

    # hold cells on scan paths
    base_count = field(counts["base"], "total", "the baseline's count.json")
    tool_count = field(counts["tool"], "total", "the tool's count.json")

    # integer arithmetic, since 0.7 * 90 is 62.999... in floating point
    limit = 7 * base_count // 10
    rows.append(("hold cells on scan paths", f"{tool_count} against {base_count}",
                 f"at most {limit}", tool_count <= limit))

    # figures within the noise of runs without edits
    for name, key, scale, direction in NOISE_FIGURES:
        values = {run: figure(reports[run], key, run) * scale for run in NOISE_RUNS}
        allowance = max(values.values()) - min(values.values())
        base_value = values["base"]
        tool_value = figure(tool, key, "tool-final") * scale
        if direction > 0:
            bound = base_value - allowance
            met = tool_value >= bound - 1e-9
            text = f"at least {bound:.1f} (base {base_value:.1f}, noise {allowance:.1f})"
        else:
            bound = base_value + allowance
            met = tool_value <= bound + 1e-9
            text = f"at most {bound:.1f} (base {base_value:.1f}, noise {allowance:.1f})"
        rows.append((name, f"{tool_value:.1f}", text, met))

        # the limit checks beside the router's count, against the baseline alone
        if key == "drc_violations":
            base_pins = electrical(base, "base")
            tool_pins = electrical(tool, "tool-final")
            rows.append(("electrical violations (pins)", f"{tool_pins}", f"at most {base_pins} (base)",
                         tool_pins <= base_pins))

    # area
    base_area = figure(base, "cell_area_um2", "base")
    tool_area = figure(tool, "cell_area_um2", "tool-final")
    rows.append(("standard cell area (um2)", f"{tool_area:.1f}",
                 f"at most {1.02 * base_area:.1f} (base {base_area:.1f})", tool_area <= 1.02 * base_area + 1e-9))

    # chains
    flushed = {field(entry, "chain", "flush.json"): entry for entry in field(flush, "chains", "flush.json")}
    chains = field(trace, "chains", "trace.json")
    chains_met = bool(chains) and not field(trace, "problems", "trace.json")
    worst = 0
    for chain in chains:
        worst = max(worst, abs(field(chain, "length", "trace.json") - field(chain, "target", "trace.json")))
        entry = flushed.get(field(chain, "name", "trace.json"))
        if chain.get("problems") or not chain.get("reached_scan_out") or entry is None or entry.get("problem"):
            chains_met = False
    chains_met = chains_met and worst <= 1
    rows.append(("chains trace, flush, length", f"{len(chains)} chains, "
                 f"largest length error {worst}", "all pass, within one", chains_met))

    # logic
    equiv = tool.get("checks", {}).get("equiv")
    if equiv is None:
        raise Missing("tool-final's sign-off did not run equiv")
    rows.append(("logic equivalence", equiv.get("status", "missing"), "pass", equiv.get("status") == "pass"))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True)
    parser.add_argument("--work", help="work folder, default build/BLOCK")
    parser.add_argument("--out", help="folder for bars.md and bars.json, default build/BLOCK/compare")
    args = parser.parse_args()

    work = Path(args.work) if args.work else PROJECT / "build" / args.block
    out = Path(args.out) if args.out else work / "compare"
    try:
        rows = compare(work, work / "signoff")
    except Missing as error:
        say(f"error: {error}")
        say("FAIL: the bars cannot be judged")
        return 2

    # write the table
    out.mkdir(parents=True, exist_ok=True)
    lines = ["| bar | tool result | pass when | met |", "|---|---|---|---|"]
    lines += [f"| {name} | {value} | {rule} | {'yes' if met else 'no'} |" for name, value, rule, met in rows]
    (out / "bars.md").write_text("\n".join(lines) + "\n")
    (out / "bars.json").write_text(json.dumps(
        [{"bar": name, "value": value, "rule": rule, "met": met} for name, value, rule, met in rows], indent=1) + "\n")
    for line in lines:
        print(line)
    missed = [name for name, _, _, met in rows if not met]
    if missed:
        say(f"FAIL: {len(missed)} of {len(rows)} bars missed: {', '.join(missed)}")
        return 1
    say(f"PASS: all {len(rows)} bars met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
