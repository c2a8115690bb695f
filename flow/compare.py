#!/usr/bin/env python3
"""Bars of a tool result against the baseline and its noise runs"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
NOISE_RUNS = ["base-eco0"]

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
SLACK_KEY = re.compile(r"(setup|hold)_slack_(func|shift)_(SS|FF)_ns")
SHIFT_HOLD_ENDS = {"scan paths": "shift hold on scan paths", "other": "shift hold on other shift-mode endpoints"}


# bar name, count.json reading
HOLD_COUNTS = [
    ("hold cells on scan paths, every added scan-only cell", "total"),
    ("hold cells on scan paths, hold repair and tool cells", "second_count"),
]
VT_FLAVORS = ("R", "L", "SL")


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


def electrical_pins(run_folder, source, pin_states):
    """Distinct (limit, pin) pairs over a limit in any mode and corner, from sign-off's limit reports."""
    pins = set()
    reports = sorted(run_folder.glob("timing/*/*/max_*.rpt"))
    if not reports:
        raise Missing(f"{source} has no limit reports under {run_folder / 'timing'}")
    for path in reports:
        kind = path.stem[len("max_"):]
        for line in path.read_text().splitlines():
            if line.rstrip().endswith("(VIOLATED)"):
                pins.add((kind, line.split()[0]))
    if pin_states and not pins:
        raise Missing(f"{source}'s electrical check counts {pin_states} pins over, and its limit reports name none")
    return pins


def field(record, key, source):
    if key not in record:
        raise Missing(f"{source} has no {key}")
    return record[key]


def count_total(record, reading, source):
    if reading == "total":
        value = field(record, "total", source)
    else:
        value = field(field(record, reading, source), "total", f"{reading} of {source}")
    if isinstance(value, bool) or not isinstance(value, int):
        raise Missing(f"{source} gives no whole number for {reading}")
    return value


def split_master(master):
    base, _, flavor = master.rpartition("_ASAP7_75t_")
    return (base, flavor) if base and flavor in VT_FLAVORS else (None, None)


def vt_swaps(close):
    """Vt swaps in the edit lists of a close, per edit list, in the order of the close."""
    lists = sorted(close.glob("round*/reorder_edits.json")) + sorted(close.glob("repair*/repair_edits.json"))
    if not lists:
        raise Missing(f"{close} holds no edit list of a close")
    result = []
    for path in lists:
        edits = field(load(path), "edits", str(path))
        swaps = [edit for edit in edits if edit.get("op") == "swap_master"]
        same_footprint = 0
        for edit in swaps:
            old, new = split_master(edit.get("from_master", "")), split_master(edit.get("to_master", ""))
            if old[0] is not None and old[0] == new[0] and old[1] != new[1]:
                same_footprint += 1
        result.append({"edit_list": str(path.relative_to(close)), "swaps": len(swaps),
                       "vt_swaps": same_footprint, "other_swaps": len(swaps) - same_footprint,
                       "hops": len({json.dumps(edit.get("hop"), sort_keys=True) for edit in swaps})})
    return result


def endpoint_records(path, kind):
    """Worst slack in ps of each endpoint in a sign-off timing session's facts, and whether it is a port."""
    if not path.is_file():
        raise Missing(f"{path} is missing")
    worst = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        try:
            side, at_port, slack, endpoint = fields[1], fields[3], float(fields[4]) * 1000.0, fields[5]
        except (IndexError, ValueError):
            raise Missing(f"{path} line {number} is not a slack record: {line[:80]}")
        if side not in ("max", "min") or at_port not in ("0", "1") or not endpoint or math.isnan(slack):
            raise Missing(f"{path} line {number} is not a slack record: {line[:80]}")
        if side != kind:
            continue
        if endpoint in worst:
            slack = min(slack, worst[endpoint][0])
        worst[endpoint] = (slack, at_port == "1")
    if not worst:
        raise Missing(f"{path} holds no {kind} slack")
    return worst


def endpoint_slacks(path, kind):
    """Worst slack of each endpoint in a sign-off timing session's facts, in ps."""
    return {endpoint: slack for endpoint, (slack, _) in endpoint_records(path, kind).items()}


def plain(name, source):
    if not isinstance(name, str) or not name:
        raise Missing(f"{source} gives {name!r} where it should name an instance or a port")
    return name.replace("\\", "")


def scan_path_ends(trace, source):
    """Scan elements, lockup latches and scan-out ports of a chain trace, named without escapes."""
    elements = {plain(name, source) for name in field(trace, "elements", source)}
    latches, scan_outs = set(), set()
    for chain in field(trace, "chains", source):
        scan_outs.add(plain(field(chain, "scan_out", source), source))
        for hop in field(chain, "hops", f"{source}, chain {chain.get('name')}"):
            latches.update(plain(name, source) for name in field(hop, "latches", source))
    return elements, latches, scan_outs


def split_shift_hold(path, trace, source):
    """Shift-mode hold slacks of one session, split into scan-path ends and every other endpoint."""
    elements, latches, scan_outs = scan_path_ends(trace, source)
    split = {ends: {} for ends in SHIFT_HOLD_ENDS}
    for endpoint, (slack, at_port) in endpoint_records(path, "min").items():
        name = endpoint.replace("\\", "")
        if at_port:
            on_scan_path = name in scan_outs
        else:
            inst, slash, pin = name.rpartition("/")
            if not slash or not inst or not pin:
                raise Missing(f"{path}: endpoint {endpoint} is neither a port nor an instance pin")

            # An SI pin outside the trace means that sign-off and the scan checks read different netlists.
            if pin == "SI" and inst not in elements:
                raise Missing(f"{path}: {endpoint} is an SI pin, and {source} has no scan element {inst}")
            on_scan_path = pin == "SI" or (pin == "D" and inst in latches)
        split["scan paths" if on_scan_path else "other"][endpoint] = slack
    if not split["scan paths"]:
        raise Missing(f"{path} holds no shift hold slack on a scan path")
    if not split["other"]:
        raise Missing(f"{path} holds no shift hold slack off the scan paths")
    return split


def endpoint_figures(slacks):
    negative = [value for value in slacks.values() if value < 0.0]
    return {"wns_ps": min(slacks.values()), "tns_ps": sum(negative), "violating": len(negative),
            "endpoints": len(slacks)}


def totals(entry):
    return f"TNS {entry['tns_ps']:.1f}, {entry['violating']} violating"


def timing_summary(signoff, runs, shift_hold):
    """WNS, TNS and violating endpoints of each run, mode, corner and check, shift hold split by endpoint."""
    rows = []
    for mode in ["func", "shift"]:
        for check, kind in [("setup", "max"), ("hold", "min")]:
            for corner in ["SS", "FF"]:
                if (mode, check) == ("shift", "hold"):
                    groups = {ends: {run: shift_hold[run, corner][ends] for run in runs} for ends in SHIFT_HOLD_ENDS}
                else:
                    groups = {"all": {run: endpoint_slacks(signoff / run / "timing" / mode / corner / "sta.tsv", kind)
                                      for run in runs}}
                for ends, slacks in groups.items():
                    row = {"mode": mode, "check": check, "corner": corner, "endpoints": ends}
                    row.update({run: endpoint_figures(slacks[run]) for run in runs})
                    rows.append(row)
    return rows


def timing_entry(timing, mode, check, corner, run):
    return next(row[run] for row in timing
                if (row["mode"], row["check"], row["corner"], row["endpoints"]) == (mode, check, corner, "all"))


def noise_samples(work, runs):
    """The runs that give the noise: the baseline, and every rerun whose router left no violation.

    A rerun that ended with router violations is no sample of the noise,
    because its spread would then include a layout that sign-off fails.
    """
    samples = []
    for run in runs:
        if run == "base":
            samples.append(run)
            continue
        record = load(work / run / "noise.json")
        count = field(record, "router_violations", f"{run}'s noise.json")
        if isinstance(count, bool) or not isinstance(count, int):
            raise Missing(f"{run}'s noise.json gives no whole number of router violations")
        if count:
            say(f"{run} ended with {count} router violations, so it is not a noise sample and gives no allowance")
        else:
            samples.append(run)
    if samples == ["base"]:
        say("no rerun is a noise sample, so every allowance is 0")
    return samples


def compare(work, signoff, noise_runs=NOISE_RUNS):
    rows = []
    runs = noise_samples(work, ["base"] + [run for run in noise_runs if run != "base"])
    say(f"noise from {', '.join(runs)}")

    # read every report first, so that a missing one stops the comparison
    reports = {}
    for run in runs + ["tool-final"]:
        reports[run] = load(signoff / run / "report.json")
        say(f"read {run}: verdict {reports[run].get('verdict')}")
    counts = {branch: load(work / branch / "checks" / "count.json") for branch in ["base", "tool"]}
    trace = load(work / "tool" / "checks" / "trace.json")
    base_trace = load(work / "base" / "checks" / "trace.json")
    flush = load(work / "tool" / "checks" / "flush.json")
    tool = reports["tool-final"]
    base = reports["base"]

    # split shift hold by endpoint
    # The noise runs keep the baseline's netlist, so the baseline's trace classifies their endpoints.
    shift_hold = {}
    for run in runs + ["tool-final"]:
        for corner in ["SS", "FF"]:
            path = signoff / run / "timing" / "shift" / corner / "sta.tsv"
            if run == "tool-final":
                split = split_shift_hold(path, trace, "the tool's chain trace")
            else:
                split = split_shift_hold(path, base_trace, "the baseline's chain trace")
            worst = min(min(slacks.values()) for slacks in split.values())
            reported = figure(reports[run], f"hold_slack_shift_{corner}_ns", run) * 1000.0
            if abs(worst - reported) > 1e-3:
                raise Missing(f"{path} gives a worst shift hold of {worst:.4f} ps, "
                              f"and sign-off's figure is {reported:.4f} ps")
            shift_hold[run, corner] = split
            say(f"{run} shift hold at {corner}: {len(split['scan paths'])} endpoints on scan paths, "
                f"{len(split['other'])} other")
    timing = timing_summary(signoff, ["base", "tool-final"], shift_hold)

    # check the other sessions against sign-off's worst slacks
    for row in timing:
        if row["endpoints"] != "all":
            continue
        key = f"{row['check']}_slack_{row['mode']}_{row['corner']}_ns"
        for run in ["base", "tool-final"]:
            reported = figure(reports[run], key, run) * 1000.0
            if abs(row[run]["wns_ps"] - reported) > 1e-3:
                raise Missing(f"{run}'s {row['mode']} {row['corner']} session gives a worst {row['check']} slack of "
                              f"{row[run]['wns_ps']:.4f} ps, and sign-off's figure is {reported:.4f} ps")

    # shift hold on scan paths
    for corner in ["SS", "FF"]:
        tool_ends = endpoint_figures(shift_hold["tool-final", corner]["scan paths"])
        base_ends = endpoint_figures(shift_hold["base", corner]["scan paths"])
        rows.append((f"{SHIFT_HOLD_ENDS['scan paths']}, {corner} (ps)",
                     f"WNS {tool_ends['wns_ps']:.1f}, {totals(tool_ends)}",
                     f"at least 0 (base WNS {base_ends['wns_ps']:.1f}, {totals(base_ends)})",
                     tool_ends["wns_ps"] >= 0.0))

    # shift hold elsewhere, within the noise
    for corner in ["SS", "FF"]:
        values = {run: min(shift_hold[run, corner]["other"].values()) for run in runs}
        allowance = max(values.values()) - min(values.values())
        bound = values["base"] - allowance
        tool_ends = endpoint_figures(shift_hold["tool-final", corner]["other"])
        base_ends = endpoint_figures(shift_hold["base", corner]["other"])
        rows.append((f"{SHIFT_HOLD_ENDS['other']}, {corner} (ps)",
                     f"WNS {tool_ends['wns_ps']:.1f}, {totals(tool_ends)}",
                     f"at least {bound:.1f} (base WNS {base_ends['wns_ps']:.1f}, {totals(base_ends)}, "
                     f"noise {allowance:.1f})", tool_ends["wns_ps"] >= bound - 1e-9))

    # hold cells on scan paths, on both counts
    for name, reading in HOLD_COUNTS:
        base_count = count_total(counts["base"], reading, "the baseline's count.json")
        tool_count = count_total(counts["tool"], reading, "the tool's count.json")

        # integer arithmetic, since 0.7 * 90 is 62.999... in floating point
        limit = 7 * base_count // 10
        rows.append((name, f"{tool_count} against {base_count}", f"at most {limit}", tool_count <= limit))

    # figures within the noise of runs without edits
    for name, key, scale, direction in NOISE_FIGURES:
        values = {run: figure(reports[run], key, run) * scale for run in runs}
        allowance = max(values.values()) - min(values.values())
        base_value = values["base"]
        tool_value = figure(tool, key, "tool-final") * scale
        base_text, tool_text = f"{base_value:.1f}", f"{tool_value:.1f}"

        # TNS and violating endpoints beside a worst slack
        session = SLACK_KEY.fullmatch(key)
        if session:
            check, mode, corner = session.groups()
            base_text = f"WNS {base_text}, {totals(timing_entry(timing, mode, check, corner, 'base'))}"
            tool_text = f"WNS {tool_text}, {totals(timing_entry(timing, mode, check, corner, 'tool-final'))}"

        if direction > 0:
            bound = base_value - allowance
            met = tool_value >= bound - 1e-9
            text = f"at least {bound:.1f} (base {base_text}, noise {allowance:.1f})"
        else:
            bound = base_value + allowance
            met = tool_value <= bound + 1e-9
            text = f"at most {bound:.1f} (base {base_text}, noise {allowance:.1f})"
        rows.append((name, tool_text, text, met))

        # the limit checks beside the router's count, against the baseline alone
        # Each pin counts once, however many modes and corners it fails in.
        if key == "drc_violations":
            base_pins = electrical_pins(signoff / "base", "base", electrical(base, "base"))
            tool_pins = electrical_pins(signoff / "tool-final", "tool-final", electrical(tool, "tool-final"))
            new_pins = sorted(tool_pins - base_pins)
            text = f"{len(tool_pins)}, {len(new_pins)} not over in the baseline"
            if new_pins:
                text += " (" + ", ".join(f"{pin} {kind}" for kind, pin in new_pins[:3]) + \
                    (", ..." if len(new_pins) > 3 else "") + ")"
            rows.append(("electrical violations (distinct pins)", text, f"at most {len(base_pins)} (base)",
                         len(tool_pins) <= len(base_pins)))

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
    return rows, timing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True)
    parser.add_argument("--work", help="work folder, default build/BLOCK")
    parser.add_argument("--out", help="folder for bars.md and bars.json, default build/BLOCK/compare")
    parser.add_argument("--noise-runs", default=" ".join(NOISE_RUNS),
                        help="sign-off runs beside base that give the noise, default %(default)s")
    args = parser.parse_args()
    noise_runs = [run for run in re.split(r"[,\s]+", args.noise_runs.strip()) if run]
    if not noise_runs:
        parser.error("--noise-runs names no run")

    work = Path(args.work) if args.work else PROJECT / "build" / args.block
    out = Path(args.out) if args.out else work / "compare"
    try:
        rows, timing = compare(work, work / "signoff", noise_runs)
        swaps = vt_swaps(work / "tool" / "close")
    except Missing as error:
        say(f"error: {error}")
        say("FAIL: the bars cannot be judged")
        return 2

    # write the table
    out.mkdir(parents=True, exist_ok=True)
    lines = ["| bar | tool result | pass when | met |", "|---|---|---|---|"]
    lines += [f"| {name} | {value} | {rule} | {'yes' if met else 'no'} |" for name, value, rule, met in rows]
    # Vt swaps of the close, which no bar judges
    figures = ["", "| close edit list | Vt swaps | other master swaps | hops |", "|---|---|---|---|"]
    figures += [f"| {entry['edit_list']} | {entry['vt_swaps']} | {entry['other_swaps']} | {entry['hops']} |"
                for entry in swaps]
    total = sum(entry["vt_swaps"] for entry in swaps)
    figures += ["", f"The close made {total} Vt swaps. Its edit lists give each swap's hop and the reason "
                "that it saves a hold cell, and record no count of the cells saved."]
    # worst, total and count of violations beside the timing bars
    figures += ["", "| mode | check | corner | endpoints | base WNS / TNS (ps), violating "
                "| tool WNS / TNS (ps), violating |", "|---|---|---|---|---|---|"]
    for row in timing:
        cells = [f"{row[run]['wns_ps']:.1f} / {row[run]['tns_ps']:.1f}, {row[run]['violating']}"
                 for run in ["base", "tool-final"]]
        figures.append(f"| {row['mode']} | {row['check']} | {row['corner']} | {row['endpoints']} "
                       f"| {cells[0]} | {cells[1]} |")
    rounded = [{name: {item: round(value, 1) if item.endswith("_ps") else value for item, value in entry.items()}
                if isinstance(entry, dict) else entry for name, entry in row.items()} for row in timing]
    (out / "timing.json").write_text(json.dumps(rounded, indent=1) + "\n")
    (out / "bars.md").write_text("\n".join(lines + figures) + "\n")
    (out / "bars.json").write_text(json.dumps(
        [{"bar": name, "value": value, "rule": rule, "met": met} for name, value, rule, met in rows], indent=1) + "\n")
    (out / "vt_swaps.json").write_text(json.dumps({"vt_swaps": total, "edit_lists": swaps}, indent=1) + "\n")
    for line in lines + figures:
        print(line)
    missed = [name for name, _, _, met in rows if not met]
    if missed:
        say(f"FAIL: {len(missed)} of {len(rows)} bars missed: {', '.join(missed)}")
        return 1
    say(f"PASS: all {len(rows)} bars met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
