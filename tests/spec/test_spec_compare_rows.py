"""Shift hold rows of compare"""

import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RUNS = ["base", "base-eco0", "tool-final"]
ELEMENTS = ["u_top.s0", "u_top.s1", "u_top.s\\[2\\]", "u_top.s3"]
LATCH = "u_top.lockup_0"
SPARE = "u_top.spare_latch"

# Shift-mode hold endpoints in ps, with the port flag of sign-off's records.
SCAN_PATH = {"u_top.s0/SI": (14.0, "0"), "u_top.s1/SI": (16.0, "0"), "u_top.s[2]/SI": (18.0, "0"),
             "u_top.s3/SI": (15.0, "0"), "scan_out[0]": (35.0, "1")}
OTHER = {"u_top.s1/D": (9.0, "0"), "u_top.s[2]/D": (12.0, "0"), "dout": (30.0, "1")}
TOOL_ONLY = {LATCH + "/D": (20.0, "0"), SPARE + "/D": (24.0, "0")}

# The empty-edit ECO reads the other endpoints 0.5 ps later than the baseline.
OTHER_SHIFT = {"base": 0.0, "base-eco0": 0.5, "tool-final": 0.0}
FIGURES = {"setup_slack_func_SS_ns": -0.025, "setup_slack_func_FF_ns": 0.150,
           "hold_slack_func_SS_ns": 0.030, "hold_slack_func_FF_ns": 0.008,
           "setup_slack_shift_SS_ns": 0.120, "setup_slack_shift_FF_ns": 0.300}


# build the inputs of compare
def electrical():
    items = [{"name": "slew/func/SS", "status": "pass", "text": "0 pins over; worst u_top.s0/QN 0.1 ns (at most 0.32)"},
             {"name": "capacitance/shift/FF", "status": "pass", "text": "0 pins over; worst u_top.s1/QN 2.0 fF (at most 23.04)"}]
    return {"status": "pass", "items": items, "notes": []}


def sta(figures, mode, corner, hold):
    lines = ["sdc\tcreate_clock\t-name\tcore_clk\t-period\t0.500000\tports:core_clk"]
    setup = figures["setup_slack_%s_%s_ns" % (mode, corner)]
    lines.append("slack\tmax\tsetup\t0\t%.6f\tu_top.s1/D\tu_top.s0/QN" % setup)
    lines.append("slack\tmax\tsetup\t0\t%.6f\tu_top.s3/D\tu_top.s0/QN" % (setup + 0.040))
    for endpoint, (slack_ps, at_port) in hold.items():
        role = "output_hold" if at_port == "1" else "hold"
        lines.append("slack\tmin\t%s\t%s\t%.6f\t%s\tu_top.src" % (role, at_port, slack_ps / 1000.0, endpoint))
    lines.append("worst\tmin\t0.0")
    return "\n".join(lines) + "\n"


def hop(driver, load, latch=None):
    cells = [latch] if latch else []
    return {"driver": list(driver), "load": list(load), "cells": cells, "latches": cells}


def trace(with_latch):
    hops = [hop(("port", "scan_in[0]"), ("element", ELEMENTS[0])),
            hop(("element", ELEMENTS[0]), ("element", ELEMENTS[1])),
            hop(("element", ELEMENTS[1]), ("element", ELEMENTS[2]), LATCH if with_latch else None),
            hop(("element", ELEMENTS[2]), ("element", ELEMENTS[3])),
            hop(("element", ELEMENTS[3]), ("port", "scan_out[0]"))]
    chain = {"name": "chain0", "scan_in": "scan_in[0]", "scan_out": "scan_out[0]", "target": 4, "elements": 4,
             "length": 4, "reached_scan_out": True, "problems": 0, "hops": hops}
    latches = {name: {"inst": name} for name in (LATCH, SPARE)} if with_latch else {}
    return {"chains": [chain], "problems": [], "elements": {name: {"inst": name} for name in ELEMENTS},
            "latches": latches}


class Inputs:
    """Every file that compare reads, with the shift-mode hold endpoints of each run"""

    def __init__(self):
        self.hold = {}
        for run in RUNS:
            for corner in ("SS", "FF"):
                ends = dict(SCAN_PATH)
                ends.update({name: (slack + OTHER_SHIFT[run], port) for name, (slack, port) in OTHER.items()})
                if run == "tool-final":
                    ends.update(TOOL_ONLY)
                self.hold[(run, corner)] = ends
        self.noise = {"base-eco0": {"router_violations": 0}}

    def set(self, run, corner, endpoint, slack_ps):
        ends = self.hold[(run, corner)]
        ends[endpoint] = (slack_ps, ends.get(endpoint, (0.0, "0"))[1])

    def files(self):
        files = {}
        for run in RUNS:
            figures = dict(FIGURES, drc_violations=4, wire_length_um=9000.0, cell_area_um2=400.0)
            for corner in ("SS", "FF"):
                figures["hold_slack_shift_%s_ns" % corner] = round(
                    min(slack for slack, _ in self.hold[(run, corner)].values()) / 1000.0, 6)
            checks = {"electrical": electrical()}
            if run == "tool-final":
                checks["equiv"] = {"status": "pass", "items": []}
            files["signoff/%s/report.json" % run] = {"name": run, "verdict": "PARTIAL", "figures": figures,
                                                     "checks": checks}
            for corner in ("SS", "FF"):
                functional = {"u_top.s1/D": (figures["hold_slack_func_%s_ns" % corner] * 1000.0, "0")}
                files["signoff/%s/timing/func/%s/sta.tsv" % (run, corner)] = sta(figures, "func", corner, functional)
                files["signoff/%s/timing/shift/%s/sta.tsv" % (run, corner)] = \
                    sta(figures, "shift", corner, self.hold[(run, corner)])
                for mode in ("func", "shift"):
                    folder = "signoff/%s/timing/%s/%s" % (run, mode, corner)
                    files[folder + "/max_slew.rpt"] = "max slew\n\nPin    Limit    Slew    Slack\n----\n"
                    files[folder + "/max_capacitance.rpt"] = "max capacitance\n\nPin    Limit    Cap    Slack\n----\n"
        for run, record in self.noise.items():
            files["%s/noise.json" % run] = record
        files["base/checks/count.json"] = {"total": 10, "second_count": {"total": 10}}
        files["tool/checks/count.json"] = {"total": 5, "second_count": {"total": 5}}
        files["base/checks/trace.json"] = trace(with_latch=False)
        files["tool/checks/trace.json"] = trace(with_latch=True)
        files["tool/checks/flush.json"] = {"chains": [{"chain": "chain0", "elements": 4, "depth": 4, "parity": 1,
                                                       "problem": None}]}
        files["tool/close/round1/reorder_edits.json"] = {"format": "miskolc-scan-edits", "version": 1,
                                                         "design": "X", "step": "reorder", "scandef": "scan.def",
                                                         "edits": []}
        return files


def run_compare(tmp_path, inputs, report):
    work, out = tmp_path / "work", tmp_path / "out"
    for name, content in inputs.files().items():
        (work / name).parent.mkdir(parents=True, exist_ok=True)
        (work / name).write_text(content if isinstance(content, str) else json.dumps(content))
    command = [sys.executable, os.path.join(ROOT, "flow", "compare.py"), "--block", "X", "--work", str(work),
               "--out", str(out), "--noise-runs", "base-eco0"]
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    report("compare exit %d" % done.returncode)
    rows = {}
    if (out / "bars.json").exists():
        rows = {row["bar"]: row for row in json.loads((out / "bars.json").read_text())}
    return done, rows


def shift_rows(rows):
    """The two shift-hold rows at each corner: {(kind, corner): row}"""
    found = {}
    for name, row in rows.items():
        if "shift hold" not in name:
            continue
        kind = "scan" if "scan paths" in name else "other" if "other shift-mode endpoints" in name else None
        for corner in ("SS", "FF"):
            if corner in name and kind:
                found[(kind, corner)] = row
    return found


def judged(tmp_path, inputs, report):
    done, rows = run_compare(tmp_path, inputs, report)
    assert done.returncode in (0, 1), done.stdout + done.stderr
    found = shift_rows(rows)
    assert sorted(found) == [("other", "FF"), ("other", "SS"), ("scan", "FF"), ("scan", "SS")], sorted(rows)
    for key, row in sorted(found.items()):
        report("%s %s: %s, %s, rule %s" % (key[0], key[1], "met" if row["met"] else "missed", row["value"],
                                          row["rule"]))
    missed = {key for key, row in found.items() if not row["met"]}
    others = [name for name, row in rows.items() if not row["met"] and "shift hold" not in name]
    assert others == [], "bars other than shift hold missed: %s" % others
    assert done.returncode == (1 if missed else 0)
    return missed, found


def test_clean_shift_hold_meets_both_rows(tmp_path, report):
    missed, found = judged(tmp_path, Inputs(), report)
    assert missed == set()
    for row in found.values():
        for figure in ("WNS", "TNS", "violating"):
            assert figure in row["value"] and figure in row["rule"], row


@pytest.mark.parametrize("corner", ["SS", "FF"])
@pytest.mark.parametrize("endpoint", ["u_top.s0/SI", "u_top.s[2]/SI", LATCH + "/D", "scan_out[0]"])
@pytest.mark.parametrize("slack_ps, met", [(0.0, True), (-0.5, False)])
def test_scan_path_endpoint_may_not_violate(tmp_path, report, corner, endpoint, slack_ps, met):
    report("tool's %s at %s reads %.1f ps" % (endpoint, corner, slack_ps))
    inputs = Inputs()
    inputs.set("tool-final", corner, endpoint, slack_ps)
    missed, _ = judged(tmp_path, inputs, report)
    assert missed == (set() if met else {("scan", corner)})


def test_baseline_scan_path_miss_gives_no_allowance(tmp_path, report):
    inputs = Inputs()
    for run in ("base", "base-eco0"):
        inputs.set(run, "FF", "u_top.s0/SI", -6.0)
    inputs.set("tool-final", "FF", "u_top.s0/SI", -0.5)
    missed, _ = judged(tmp_path, inputs, report)
    assert missed == {("scan", "FF")}


@pytest.mark.parametrize("corner", ["SS", "FF"])
@pytest.mark.parametrize("slack_ps, met", [(8.6, True), (8.4, False), (-1.0, False)])
def test_other_endpoints_against_the_baseline_and_its_noise(tmp_path, report, corner, slack_ps, met):
    report("baseline D pin 9.0 ps, empty-edit ECO 9.5 ps, tool %.1f ps at %s" % (slack_ps, corner))
    inputs = Inputs()
    inputs.set("tool-final", corner, "u_top.s1/D", slack_ps)
    missed, _ = judged(tmp_path, inputs, report)
    assert missed == (set() if met else {("other", corner)})


@pytest.mark.parametrize("slack_ps, met", [(-3.4, True), (-3.6, False)])
def test_other_endpoints_against_a_violating_baseline(tmp_path, report, slack_ps, met):
    inputs = Inputs()
    inputs.set("base", "FF", "u_top.s1/D", -3.0)
    inputs.set("base-eco0", "FF", "u_top.s1/D", -2.5)
    inputs.set("tool-final", "FF", "u_top.s1/D", slack_ps)
    missed, _ = judged(tmp_path, inputs, report)
    assert missed == (set() if met else {("other", "FF")})


def test_latch_on_no_hop_is_an_other_endpoint(tmp_path, report):
    inputs = Inputs()
    inputs.set("tool-final", "FF", SPARE + "/D", -0.4)
    missed, _ = judged(tmp_path, inputs, report)
    assert missed == {("other", "FF")}


def test_rerun_with_router_violations_gives_no_allowance(tmp_path, report):
    inputs = Inputs()
    inputs.noise["base-eco0"] = {"router_violations": 12}
    inputs.set("tool-final", "SS", "u_top.s1/D", 8.6)
    missed, _ = judged(tmp_path, inputs, report)
    assert missed == {("other", "SS")}


@pytest.mark.parametrize("run", RUNS)
def test_endpoint_that_fits_neither_row_stops_the_comparison(tmp_path, report, run):
    inputs = Inputs()
    inputs.set(run, "SS", "u_top.t9/SI", 40.0)
    done, rows = run_compare(tmp_path, inputs, report)
    report("an SI pin of no traced element in %s: exit %d" % (run, done.returncode))
    assert done.returncode == 2, done.stdout + done.stderr
    assert rows == {}
