# Bar comparison against the baseline

import json
import subprocess
import sys
from decimal import Decimal
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
BASE_RUNS = ["base", "base-seed1", "base-seed2", "base-eco0"]

# The seed reruns are read only when they are named, so most tests name them.
ALL_NOISE = "base-seed1,base-seed2,base-eco0"

# Slacks in ns. Every baseline run sits within 5 ps, with the least in base-seed1
# and the most in base-eco0, so the spread needs all four runs.
SLACKS = {
    "setup_slack_func_SS_ns": -0.030, "setup_slack_func_FF_ns": 0.240,
    "hold_slack_func_SS_ns": 0.031, "hold_slack_func_FF_ns": 0.006,
    "setup_slack_shift_SS_ns": 0.136, "setup_slack_shift_FF_ns": 0.291,
}
SPREAD = {"base": 0.0, "base-seed1": -0.002, "base-seed2": 0.0, "base-eco0": 0.003}
DRC = {"base": 10, "base-seed1": 8, "base-seed2": 12, "base-eco0": 11}
WIRE = {"base": 15000.0, "base-seed1": 14998.0, "base-seed2": 15003.5, "base-eco0": 15001.0}
BASE_AREA = 638.57484
ELECTRICAL = {"base": 7, "tool-final": 5}

# Shift-mode hold endpoints in ps, with the port flag of sign-off's records.
# The trace writes names with escapes, and sign-off may write them without.
SCAN_ENDS = {"u_core.r0/SI": (12.0, "0"), "u_core.r1/SI": (15.0, "0"), "u_core.r2/SI": (18.0, "0"),
             "u_core.r[3]/SI": (14.0, "0"), "scan_out[0]": (40.0, "1")}
OTHER_ENDS = {"u_core.r1/D": (9.0, "0"), "u_core.r2/D": (11.0, "0"), "u_core.r[3]/D": (13.0, "0"),
              "data_out[3]": (30.0, "1")}
TOOL_ENDS = {"u_core.lockup_0/D": (21.0, "0"), "u_core.spare_latch/D": (25.0, "0")}
SCAN_ROW = "shift hold on scan paths, {} (ps)"
OTHER_ROW = "shift hold on other shift-mode endpoints, {} (ps)"

# The other endpoints move by up to 1.0 ps over the four baseline runs, and by
# 0.5 ps between base and base-eco0.
OTHER_SPREAD = {"base": 0.0, "base-seed1": -0.5, "base-seed2": 0.2, "base-eco0": 0.5, "tool-final": 0.0}
ELEMENTS = ["u_core.r0", "u_core.r1", "u_core.r2", "u_core.r\\[3\\]"]


def electrical_check(pins):
    """Sign-off's electrical check with the pins over split between two items."""
    items = [{"name": "slew/func/SS", "status": "fail" if pins else "pass",
              "text": f"{pins - 1 if pins else 0} pins over; worst port_buffer_36/A 0.4183 ns (at most 0.32)"},
             {"name": "capacitance/shift/FF", "status": "pass" if pins < 2 else "fail",
              "text": f"{1 if pins else 0} pins over; worst hold13575/Y 5.975 fF (at most 23.04)"},
             {"name": "port_buffers", "status": "pass", "text": "0 ports meet logic with no buffer or pad between"}]
    return {"status": "fail" if pins else "pass", "items": items, "notes": []}


def limit_reports(run, pins, shared=0):
    """Sign-off's limit reports of a run: each pin over the slew limit at func/SS and again at shift/FF.

    The first `shared` pins carry the baseline's names, the rest the run's own.
    """
    names = [f"u_fifo.entry[{index}]/SE" if index < shared or run == "base" else f"{run}_{index}/SI"
             for index in range(pins)]
    rows = "".join(f"{name}    0.320000    0.3300   -0.0100 (VIOLATED)\n" for name in names)
    header = "max slew\n\nPin    Limit    Slew    Slack\n----\n"
    met = "max capacitance\n\nPin    Limit    Cap    Slack\n----\n_1_/Y    23.04    6.3    16.7 (MET)\n"
    files = {}
    for mode, corner in [("func", "SS"), ("shift", "FF"), ("func", "FF")]:
        folder = f"signoff/{run}/timing/{mode}/{corner}"
        files[f"{folder}/max_slew.rpt"] = header + (rows if corner == "SS" or mode == "shift" else "")
        files[f"{folder}/max_capacitance.rpt"] = met
    return files


def report(run):
    figures = {key: round(value + SPREAD[run], 6) for key, value in SLACKS.items()}
    figures.update(hold_slack_shift_SS_ns=0.025, hold_slack_shift_FF_ns=0.005,
                   drc_violations=DRC[run], wire_length_um=WIRE[run], cell_area_um2=BASE_AREA)
    return {"name": run, "verdict": "PARTIAL", "figures": figures,
            "checks": {"electrical": electrical_check(ELECTRICAL.get(run, 0))}}


def tool_report():
    figures = dict(SLACKS)
    figures.update(hold_slack_shift_SS_ns=0.019, hold_slack_shift_FF_ns=0.001,
                   drc_violations=9, wire_length_um=14900.0, cell_area_um2=634.92984)
    return {"name": "tool-final", "verdict": "PARTIAL", "figures": figures,
            "checks": {"equiv": {"status": "pass", "items": []},
                       "electrical": electrical_check(ELECTRICAL["tool-final"])}}


def chain(index, target, length, hops=()):
    return {"name": f"chain{index}", "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]",
            "target": target, "elements": length, "length": length, "reached_scan_out": True,
            "problems": 0, "hops": list(hops)}


def hop(driver, load, latch=None):
    cells = [latch] if latch else []
    return {"driver": list(driver), "load": list(load), "cells": cells, "latches": cells}


def trace(latched):
    """A trace of three chains, where chain0 holds the named elements, with a lockup latch when latched."""
    hops = [hop(("port", "scan_in[0]"), ("element", ELEMENTS[0])),
            hop(("element", ELEMENTS[0]), ("element", ELEMENTS[1])),
            hop(("element", ELEMENTS[1]), ("element", ELEMENTS[2]), "u_core.lockup_0" if latched else None),
            hop(("element", ELEMENTS[2]), ("element", ELEMENTS[3])),
            hop(("element", ELEMENTS[3]), ("port", "scan_out[0]"))]
    chains = [chain(0, 149, 148, hops), chain(1, 149, 149), chain(2, 148, 149)]
    latches = {"u_core.lockup_0": {"inst": "u_core.lockup_0"}, "u_core.spare_latch": {"inst": "u_core.spare_latch"}}
    return {"chains": chains, "problems": [], "elements": {name: {"inst": name} for name in ELEMENTS},
            "latches": latches if latched else {}}


def swap(inst, old, new, driver, load):
    return {"op": "swap_master", "inst": inst, "from_master": old, "to_master": new,
            "reason": "slower Vt saves a hold cell",
            "hop": {"chain": "chain0", "piece": "chain0_p0", "driver": driver, "load": load}}


def edit_list(edits):
    return {"format": "miskolc-scan-edits", "version": 1, "design": "X", "step": "reorder",
            "scandef": "scan.def", "edits": edits}


def inputs():
    chains = trace(latched=True)["chains"]
    flush = [{"chain": entry["name"], "elements": entry["length"], "depth": entry["length"],
              "parity": 1, "problem": None} for entry in chains]
    files = {f"signoff/{run}/report.json": report(run) for run in BASE_RUNS}
    files.update({f"{run}/noise.json": {"router_violations": 0} for run in BASE_RUNS if run != "base"})
    files["signoff/tool-final/report.json"] = tool_report()
    files["base/checks/count.json"] = {"total": 15, "second_count": {"total": 10}}
    files["tool/checks/count.json"] = {"total": 9, "second_count": {"total": 7}}
    files["tool/close/round1/reorder_edits.json"] = edit_list([swap("h0", "HB1xp67_ASAP7_75t_SL",
                                                                    "HB1xp67_ASAP7_75t_L", "a", "b")])
    files["tool/close/round2/reorder_edits.json"] = edit_list([])
    files["tool/checks/trace.json"] = trace(latched=True)
    files["base/checks/trace.json"] = trace(latched=False)
    files["tool/checks/flush.json"] = {"chains": flush}
    files.update(limit_reports("base", ELECTRICAL["base"]))
    files.update(limit_reports("tool-final", ELECTRICAL["tool-final"]))
    for run in ["base", "tool-final"]:
        for corner in ["SS", "FF"]:
            files[f"signoff/{run}/timing/func/{corner}/sta.tsv"] = sta_facts(files, run, "func", corner)
    for run in BASE_RUNS + ["tool-final"]:
        for corner in ["SS", "FF"]:
            shift_session(files, run, corner)
    return files


def setup_records(slack_ns):
    """Three setup endpoints, the worst at sign-off's figure and one more 27 ps behind it."""
    return [f"slack\tmax\tsetup\t0\t{slack_ns:.6f}\tr1/D\tr0/QN",
            f"slack\tmax\tsetup\t0\t{slack_ns + 0.001:.6f}\tr1/D\tr2/QN",
            f"slack\tmax\tsetup\t0\t{slack_ns + 0.027:.6f}\tr3/D\tr0/QN",
            f"slack\tmax\tsetup\t0\t{slack_ns + 0.300:.6f}\tr4/D\tr0/QN"]


def sta_facts(files, run, mode, corner, hold=None):
    """Slack records of a sign-off session whose worst slacks are the run's figures."""
    figures = files[f"signoff/{run}/report.json"]["figures"]
    lines = ["sdc\tcreate_clock\t-name\tpix_clk\t-period\t0.780000\tports:pix_clk"]
    lines += setup_records(figures[f"setup_slack_{mode}_{corner}_ns"])
    if hold is None:
        hold = {"r1/D": (figures[f"hold_slack_{mode}_{corner}_ns"] * 1000.0, "0")}
    for endpoint, (slack_ps, at_port) in hold.items():
        role = "output_hold" if at_port == "1" else "hold"
        lines.append(f"slack\tmin\t{role}\t{at_port}\t{slack_ps / 1000.0:.6f}\t{endpoint}\tu_cfg.src")
        # a second path into the same endpoint, less critical
        lines.append(f"slack\tmin\t{role}\t{at_port}\t{(slack_ps + 7.0) / 1000.0:.6f}\t{endpoint}\tu_cfg.other")
    lines.append("worst\tmin\t0.0")
    return "\n".join(lines) + "\n"


def shift_session(files, run, corner, changes=None, drop=()):
    """Write a shift-mode session of a run, with sign-off's worst hold figure taken from its records."""
    hold = dict(SCAN_ENDS)
    hold.update({name: (slack + OTHER_SPREAD[run], port) for name, (slack, port) in OTHER_ENDS.items()})
    if run == "tool-final":
        hold.update(TOOL_ENDS)
    for endpoint, slack_ps in (changes or {}).items():
        hold[endpoint] = (slack_ps, hold.get(endpoint, (0.0, "0"))[1])
    for endpoint in drop:
        del hold[endpoint]
    worst = min(slack for slack, _ in hold.values()) if hold else 0.0
    files[f"signoff/{run}/report.json"]["figures"][f"hold_slack_shift_{corner}_ns"] = round(worst / 1000.0, 6)
    files[f"signoff/{run}/timing/shift/{corner}/sta.tsv"] = sta_facts(files, run, "shift", corner, hold)


def set_slack(files, run, key, slack_ns):
    """Set a worst slack figure of a run and move its session's worst records with it."""
    files[f"signoff/{run}/report.json"]["figures"][key] = slack_ns
    check, mode, corner = key.split("_")[0], key.split("_")[2], key.split("_")[3]
    name = f"signoff/{run}/timing/{mode}/{corner}/sta.tsv"
    side = "max" if check == "setup" else "min"
    kept = [line for line in files[name].splitlines() if not line.startswith(f"slack\t{side}\t")]
    if check == "setup":
        kept += setup_records(slack_ns)
    else:
        kept.append(f"slack\tmin\thold\t0\t{slack_ns:.6f}\tr1/D\tr0/QN")
    files[name] = "\n".join(kept) + "\n"


def tool_figures(files):
    return files["signoff/tool-final/report.json"]["figures"]


def run_compare(tmp_path, files, noise_runs=ALL_NOISE):
    work, out = tmp_path / "work", tmp_path / "out"
    for name, content in files.items():
        (work / name).parent.mkdir(parents=True, exist_ok=True)
        (work / name).write_text(content if isinstance(content, str) else json.dumps(content))
    command = [sys.executable, "flow/compare.py", "--block", "X", "--work", str(work), "--out", str(out)]
    if noise_runs is not None:
        command += ["--noise-runs", noise_runs]
    result = subprocess.run(command, cwd=REPO, capture_output=True, text=True, timeout=60)
    print(f"exit {result.returncode}\n{result.stdout}{result.stderr}")
    return result, out


def missed(result, out):
    rows = json.loads((out / "bars.json").read_text())
    names = [row["bar"] for row in rows if not row["met"]]
    for name in names:
        assert name in result.stdout, f"missed bar {name} is not named"
    return names


def expect(tmp_path, files, met=True, noise_runs=ALL_NOISE):
    result, out = run_compare(tmp_path, files, noise_runs)
    assert result.returncode == (0 if met else 1), result.stdout + result.stderr
    assert (out / "bars.md").is_file()
    assert len(missed(result, out)) == (0 if met else 1)


def expect_unjudged(tmp_path, files, noise_runs=ALL_NOISE):
    result, out = run_compare(tmp_path, files, noise_runs)
    assert result.returncode == 2, result.stdout + result.stderr
    assert not (out / "bars.md").exists()
    assert not (out / "bars.json").exists()


def test_all_bars_met(tmp_path):
    expect(tmp_path, inputs())


# Hold cells on scan paths

@pytest.mark.parametrize("base_count, tool_count, met", [
    (15, 10, True), (15, 11, False),
    (7, 4, True), (7, 5, False),
    (90, 63, True), (90, 64, False),
])
def test_hold_cell_count(tmp_path, base_count, tool_count, met):
    files = inputs()
    files["base/checks/count.json"]["total"] = base_count
    files["tool/checks/count.json"]["total"] = tool_count
    expect(tmp_path, files, met)


# A tool that keeps every stock hold cell and removes only isolators meets the
# first count and must miss the second
@pytest.mark.parametrize("base_count, tool_count, met", [
    (10, 7, True), (10, 8, False), (190, 133, True), (190, 134, False), (0, 0, True), (0, 1, False),
])
def test_second_hold_cell_count(tmp_path, base_count, tool_count, met):
    files = inputs()
    files["base/checks/count.json"]["second_count"]["total"] = base_count
    files["tool/checks/count.json"]["second_count"]["total"] = tool_count
    result, out = run_compare(tmp_path, files)
    assert result.returncode == (0 if met else 1)
    names = missed(result, out)
    assert names == ([] if met else ["hold cells on scan paths, hold repair and tool cells"])


def test_both_counts_are_bars(tmp_path):
    result, out = run_compare(tmp_path, inputs())
    rows = {row["bar"]: row for row in json.loads((out / "bars.json").read_text())}
    assert rows["hold cells on scan paths, every added scan-only cell"]["value"] == "9 against 15"
    assert rows["hold cells on scan paths, hold repair and tool cells"]["value"] == "7 against 10"
    assert rows["hold cells on scan paths, hold repair and tool cells"]["rule"] == "at most 7"


@pytest.mark.parametrize("branch", ["base", "tool"])
@pytest.mark.parametrize("change", [None, {}, {"total": "7"}, {"total": 7.0}])
def test_count_without_second_count_is_unjudged(tmp_path, branch, change):
    files = inputs()
    if change is None:
        del files[f"{branch}/checks/count.json"]["second_count"]
    else:
        files[f"{branch}/checks/count.json"]["second_count"] = change
    expect_unjudged(tmp_path, files)


# Vt swaps of the close

def test_vt_swaps_are_counted_per_edit_list(tmp_path):
    files = inputs()
    files["tool/close/repair1/repair_edits.json"] = edit_list([
        swap("h1", "HB1xp67_ASAP7_75t_SL", "HB1xp67_ASAP7_75t_R", "c", "d"),
        swap("h2", "BUFx2_ASAP7_75t_L", "BUFx2_ASAP7_75t_R", "c", "d"),
        swap("h3", "BUFx2_ASAP7_75t_R", "BUFx4_ASAP7_75t_R", "e", "f")])
    result, out = run_compare(tmp_path, files)
    assert result.returncode == 0
    swaps = json.loads((out / "vt_swaps.json").read_text())
    assert swaps["vt_swaps"] == 3
    by_list = {entry["edit_list"]: entry for entry in swaps["edit_lists"]}
    assert by_list["round1/reorder_edits.json"]["vt_swaps"] == 1
    assert by_list["round2/reorder_edits.json"]["vt_swaps"] == 0
    assert by_list["repair1/repair_edits.json"] == {"edit_list": "repair1/repair_edits.json", "swaps": 3,
                                                    "vt_swaps": 2, "other_swaps": 1, "hops": 2}
    assert "The close made 3 Vt swaps" in (out / "bars.md").read_text()


def test_close_without_edit_lists_is_unjudged(tmp_path):
    files = inputs()
    del files["tool/close/round1/reorder_edits.json"]
    del files["tool/close/round2/reorder_edits.json"]
    expect_unjudged(tmp_path, files)


# Slacks within the noise of the four baseline runs

@pytest.mark.parametrize("key", sorted(SLACKS))
@pytest.mark.parametrize("offset_ps, met", [(0.0, True), (0.1, True), (-0.1, False)])
def test_slack_allowance_is_spread_of_four_runs(tmp_path, key, offset_ps, met):
    files = inputs()
    set_slack(files, "tool-final", key, round(SLACKS[key] - 0.005 + offset_ps / 1000.0, 7))
    expect(tmp_path, files, met)


# By default only the empty-edit ECO gives the noise, so base and base-eco0
# allow 3 ps and no seed rerun is read.
@pytest.mark.parametrize("offset_ps, met", [(-3.0, True), (-3.1, False)])
def test_default_noise_is_the_empty_edit_eco_alone(tmp_path, offset_ps, met):
    files = inputs()
    for run in ["base-seed1", "base-seed2"]:
        del files[f"signoff/{run}/report.json"]
    set_slack(files, "tool-final", "setup_slack_func_SS_ns",
              round(SLACKS["setup_slack_func_SS_ns"] + offset_ps / 1000.0, 7))
    result, out = run_compare(tmp_path, files, noise_runs=None)
    assert "noise from base, base-eco0" in result.stdout
    assert result.returncode == (0 if met else 1), result.stdout + result.stderr
    assert missed(result, out) == ([] if met else ["functional setup, SS (ps)"])


def test_named_noise_run_without_report_is_unjudged(tmp_path):
    files = inputs()
    del files["signoff/base-seed2/report.json"]
    expect_unjudged(tmp_path, files, noise_runs="base-eco0 base-seed2")


@pytest.mark.parametrize("value, met", [(10, True), (14, True), (15, False)])
def test_drc_allowance(tmp_path, value, met):
    files = inputs()
    tool_figures(files)["drc_violations"] = value
    expect(tmp_path, files, met)


@pytest.mark.parametrize("tool_pins, met", [(0, True), (7, True), (8, False)])
def test_electrical_violations_against_the_baseline(tmp_path, tool_pins, met):
    files = inputs()
    files["signoff/tool-final/report.json"]["checks"]["electrical"] = electrical_check(tool_pins)
    files.update(limit_reports("tool-final", tool_pins))
    expect(tmp_path, files, met)


def test_electrical_violations_take_no_noise_allowance(tmp_path):
    files = inputs()
    files["signoff/base-eco0/report.json"]["checks"]["electrical"] = electrical_check(20)
    files["signoff/tool-final/report.json"]["checks"]["electrical"] = electrical_check(8)
    files.update(limit_reports("tool-final", 8))
    expect(tmp_path, files, met=False)


def test_a_pin_over_in_several_modes_and_corners_counts_once(tmp_path):
    # the baseline's 7 pins fail at two of three states each, 14 pin states in all
    files = inputs()
    files["signoff/tool-final/report.json"]["checks"]["electrical"] = electrical_check(9)
    files.update(limit_reports("tool-final", 7, shared=4))
    result, out = run_compare(tmp_path, files)
    assert result.returncode == 0, result.stdout
    row = next(row for row in json.loads((out / "bars.json").read_text())
               if row["bar"] == "electrical violations (distinct pins)")
    assert row["value"].startswith("7, 3 not over in the baseline") and row["rule"] == "at most 7 (base)"


def test_pins_over_without_limit_reports_naming_them_is_unjudged(tmp_path):
    files = inputs()
    files.update({name: text.replace("(VIOLATED)", "(MET)")
                  for name, text in limit_reports("tool-final", 5).items()})
    expect_unjudged(tmp_path, files)


@pytest.mark.parametrize("run", ["base", "tool-final"])
@pytest.mark.parametrize("damage", ["no check", "no items", "unread text"])
def test_unreadable_electrical_check_is_unjudged(tmp_path, run, damage):
    files = inputs()
    checks = files[f"signoff/{run}/report.json"]["checks"]
    if damage == "no check":
        del checks["electrical"]
    elif damage == "no items":
        checks["electrical"]["items"] = [item for item in checks["electrical"]["items"]
                                         if item["name"] == "port_buffers"]
    else:
        checks["electrical"]["items"][0]["text"] = "some pins over"
    expect_unjudged(tmp_path, files)


@pytest.mark.parametrize("value, met", [(15005.5, True), (15005.6, False), (15100.0, False)])
def test_wirelength_allowance(tmp_path, value, met):
    files = inputs()
    tool_figures(files)["wire_length_um"] = value
    expect(tmp_path, files, met)


# Area

@pytest.mark.parametrize("base_area", [600.0, 638.57484, 500.15])
@pytest.mark.parametrize("excess, met", [("0", True), ("0.001", False)])
def test_area_limit(tmp_path, base_area, excess, met):
    files = inputs()
    for run in BASE_RUNS:
        files[f"signoff/{run}/report.json"]["figures"]["cell_area_um2"] = base_area
    limit = Decimal(str(base_area)) * Decimal("1.02") + Decimal(excess)
    tool_figures(files)["cell_area_um2"] = float(limit)
    expect(tmp_path, files, met)


# Shift hold, on scan paths and elsewhere

def rows_of(out):
    return {row["bar"]: row for row in json.loads((out / "bars.json").read_text())}


@pytest.mark.parametrize("corner", ["SS", "FF"])
@pytest.mark.parametrize("endpoint", ["u_core.r0/SI", "u_core.r[3]/SI", "u_core.lockup_0/D", "scan_out[0]"])
@pytest.mark.parametrize("slack_ps, met", [(0.0, True), (-0.1, False)])
def test_shift_hold_on_scan_paths(tmp_path, corner, endpoint, slack_ps, met):
    files = inputs()
    shift_session(files, "tool-final", corner, {endpoint: slack_ps})
    result, out = run_compare(tmp_path, files)
    assert result.returncode == (0 if met else 1), result.stdout
    assert missed(result, out) == ([] if met else [SCAN_ROW.format(corner)])


# The D paths in shift mode miss hold while every SI pin is clean. With all
# four runs the other endpoints allow 1.0 ps below the baseline's 9.0 ps.
@pytest.mark.parametrize("corner", ["SS", "FF"])
@pytest.mark.parametrize("slack_ps, met", [(8.0, True), (7.9, False), (-0.2, False)])
def test_violating_d_path_with_clean_si_pins(tmp_path, corner, slack_ps, met):
    files = inputs()
    shift_session(files, "tool-final", corner, {"u_core.r1/D": slack_ps})
    result, out = run_compare(tmp_path, files)
    assert result.returncode == (0 if met else 1), result.stdout
    assert missed(result, out) == ([] if met else [OTHER_ROW.format(corner)])
    rows = rows_of(out)
    assert rows[SCAN_ROW.format(corner)]["met"]
    assert rows[OTHER_ROW.format(corner)]["rule"].startswith("at least 8.0 (base WNS 9.0, TNS 0.0, 0 violating")


# A baseline that misses hold on its D paths in shift mode allows the tool to
# miss there too, by no more than the baseline less the noise.
@pytest.mark.parametrize("slack_ps, met", [(-1.0, True), (-4.1, True), (-4.2, False)])
def test_d_path_against_a_violating_baseline(tmp_path, slack_ps, met):
    files = inputs()
    for run in BASE_RUNS:
        shift_session(files, run, "FF", {"u_core.r1/D": -3.1 + OTHER_SPREAD[run],
                                         "u_core.r2/D": -2.0 + OTHER_SPREAD[run]})
    shift_session(files, "tool-final", "FF", {"u_core.r1/D": slack_ps})
    result, out = run_compare(tmp_path, files)
    assert result.returncode == (0 if met else 1), result.stdout
    assert missed(result, out) == ([] if met else [OTHER_ROW.format("FF")])
    assert "base WNS -3.1, TNS -5.1, 2 violating" in rows_of(out)[OTHER_ROW.format("FF")]["rule"]


# SI pins miss hold while the D paths are clean, and the baseline's own scan
# path misses give the tool no allowance.
@pytest.mark.parametrize("corner", ["SS", "FF"])
@pytest.mark.parametrize("base_slack_ps", [12.0, -6.0])
@pytest.mark.parametrize("slack_ps, met", [(0.3, True), (-0.5, False)])
def test_violating_si_pin_with_clean_d_paths(tmp_path, corner, base_slack_ps, slack_ps, met):
    files = inputs()
    for run in BASE_RUNS:
        shift_session(files, run, corner, {"u_core.r0/SI": base_slack_ps})
    shift_session(files, "tool-final", corner, {"u_core.r0/SI": slack_ps, "u_core.r2/SI": slack_ps + 1.0})
    result, out = run_compare(tmp_path, files)
    assert result.returncode == (0 if met else 1), result.stdout
    assert missed(result, out) == ([] if met else [SCAN_ROW.format(corner)])
    rows = rows_of(out)
    assert rows[OTHER_ROW.format(corner)]["met"]
    if not met:
        assert rows[SCAN_ROW.format(corner)]["value"] == "WNS -0.5, TNS -0.5, 1 violating"


# A latch that no chain hop holds is no lockup latch, so its D pin is judged
# with the other endpoints.
def test_latch_off_the_chains_is_judged_with_other_endpoints(tmp_path):
    files = inputs()
    shift_session(files, "tool-final", "FF", {"u_core.spare_latch/D": -0.4})
    result, out = run_compare(tmp_path, files)
    assert result.returncode == 1
    assert missed(result, out) == [OTHER_ROW.format("FF")]


def test_every_timing_row_gives_both_results(tmp_path):
    result, out = run_compare(tmp_path, inputs())
    assert result.returncode == 0, result.stdout
    rows = rows_of(out)
    for corner in ["SS", "FF"]:
        assert SCAN_ROW.format(corner) in rows and OTHER_ROW.format(corner) in rows
    timing_rows = [row for name, row in rows.items() if "setup" in name or "hold," in name or "shift hold" in name]
    assert len(timing_rows) == 10
    for row in timing_rows:
        assert row["value"].startswith("WNS ") and ", TNS " in row["value"] and " violating" in row["value"]
        assert "(base WNS " in row["rule"] and ", TNS " in row["rule"] and " violating" in row["rule"]
    assert rows[SCAN_ROW.format("FF")]["value"] == "WNS 12.0, TNS 0.0, 0 violating"
    assert rows[OTHER_ROW.format("FF")]["value"] == "WNS 9.0, TNS 0.0, 0 violating"
    assert rows["functional setup, SS (ps)"]["rule"] == \
        "at least -35.0 (base WNS -30.0, TNS -33.0, 2 violating, noise 5.0)"


# Endpoints that fit neither row, and damaged shift-mode sessions

@pytest.mark.parametrize("line", [
    "slack\tmin\thold\t0\t0.0300\tu_core.r9/SI\tu_cfg.src",
    "slack\tmin\thold\t0\t0.0300\tdangling\tu_cfg.src",
    "slack\tmin\thold\t2\t0.0300\tu_core.r1/D\tu_cfg.src",
    "slack\tmid\thold\t0\t0.0300\tu_core.r1/D\tu_cfg.src",
    "slack\tmin\thold\t0\tnan\tu_core.r1/D\tu_cfg.src",
    "slack\tmin\thold\t0\t0.0300\t\tu_cfg.src",
    "slack\tmin\thold",
])
@pytest.mark.parametrize("run", ["base", "base-eco0", "tool-final"])
def test_unclassified_endpoint_is_unjudged(tmp_path, line, run):
    files = inputs()
    files[f"signoff/{run}/timing/shift/FF/sta.tsv"] += line + "\n"
    expect_unjudged(tmp_path, files)


@pytest.mark.parametrize("damage", ["missing", "no hold records", "no scan paths", "no other endpoints",
                                    "fewer records than sign-off's figure"])
@pytest.mark.parametrize("run", ["base", "base-eco0", "tool-final"])
def test_missing_shift_hold_section_is_unjudged(tmp_path, damage, run):
    files = inputs()
    name = f"signoff/{run}/timing/shift/SS/sta.tsv"
    ends = dict(SCAN_ENDS, **OTHER_ENDS, **(TOOL_ENDS if run == "tool-final" else {}))
    if damage == "missing":
        del files[name]
    elif damage == "no hold records":
        files[name] = "".join(line + "\n" for line in files[name].splitlines() if not line.startswith("slack\tmin"))
    elif damage == "no scan paths":
        shift_session(files, run, "SS", drop=[end for end in ends if end.endswith("/SI") or end.endswith("lockup_0/D")
                                              or end == "scan_out[0]"])
    elif damage == "no other endpoints":
        shift_session(files, run, "SS", drop=[end for end in ends if end.endswith("r1/D") or end.endswith("r2/D")
                                              or end.endswith("r[3]/D") or end in ("data_out[3]",
                                                                                   "u_core.spare_latch/D")])
    else:
        # the worst endpoint's records are gone, so the section is not the one sign-off judged
        files[name] = "".join(line + "\n" for line in files[name].splitlines() if "\tu_core.r1/D\t" not in line)
    expect_unjudged(tmp_path, files)


@pytest.mark.parametrize("run", ["base", "tool-final"])
@pytest.mark.parametrize("session", ["func/SS", "func/FF", "shift/FF"])
def test_session_that_is_not_sign_offs_is_unjudged(tmp_path, run, session):
    files = inputs()
    name = f"signoff/{run}/timing/{session}/sta.tsv"
    lines = files[name].splitlines()
    worst = min((line for line in lines if line.startswith("slack\tmax")), key=lambda line: float(line.split("\t")[4]))
    files[name] = "\n".join(line for line in lines if line != worst) + "\n"
    expect_unjudged(tmp_path, files)


@pytest.mark.parametrize("branch", ["base", "tool"])
@pytest.mark.parametrize("damage", ["elements", "hops", "latches"])
def test_trace_that_cannot_classify_is_unjudged(tmp_path, branch, damage):
    files = inputs()
    record = files[f"{branch}/checks/trace.json"]
    if damage == "elements":
        del record["elements"]
    elif damage == "hops":
        del record["chains"][0]["hops"]
    else:
        del record["chains"][0]["hops"][1]["latches"]
    expect_unjudged(tmp_path, files)


# Chains

@pytest.mark.parametrize("index, change, problem", [
    (1, {"problems": 1}, "chain1: element 12 is not in the SCANDEF piece"),
    (2, {"reached_scan_out": False, "problems": 1}, "chain2: trace stops before scan_out[2]"),
])
def test_chain_trace_problem_misses(tmp_path, index, change, problem):
    files = inputs()
    trace = files["tool/checks/trace.json"]
    trace["chains"][index].update(change)
    trace["problems"] = [problem]
    expect(tmp_path, files, met=False)


def test_chain_flush_problem_misses(tmp_path):
    files = inputs()
    files["tool/checks/flush.json"]["chains"][0]["problem"] = "shift depth 147, traced 148"
    expect(tmp_path, files, met=False)


def test_chain_without_flush_result_misses(tmp_path):
    files = inputs()
    del files["tool/checks/flush.json"]["chains"][2]
    expect(tmp_path, files, met=False)


@pytest.mark.parametrize("length, met", [(148, True), (150, True), (147, False), (151, False)])
def test_chain_length(tmp_path, length, met):
    files = inputs()
    files["tool/checks/trace.json"]["chains"][1].update(length=length, elements=length)
    files["tool/checks/flush.json"]["chains"][1].update(elements=length, depth=length)
    expect(tmp_path, files, met)


# Logic equivalence

@pytest.mark.parametrize("status", ["fail", "error"])
def test_equiv_not_pass_misses(tmp_path, status):
    files = inputs()
    files["signoff/tool-final/report.json"]["checks"]["equiv"]["status"] = status
    expect(tmp_path, files, met=False)


# Inputs that leave the bars unjudged

@pytest.mark.parametrize("name", [f"signoff/{run}/report.json" for run in BASE_RUNS + ["tool-final"]]
                         + ["base/checks/count.json", "tool/checks/count.json", "base/checks/trace.json",
                            "tool/checks/trace.json", "tool/checks/flush.json"])
def test_missing_file_is_unjudged(tmp_path, name):
    files = inputs()
    del files[name]
    expect_unjudged(tmp_path, files)


@pytest.mark.parametrize("run, key", [
    ("base", "cell_area_um2"), ("base-seed1", "setup_slack_func_SS_ns"),
    ("base-seed2", "wire_length_um"), ("base-eco0", "drc_violations"),
    ("tool-final", "hold_slack_shift_FF_ns"), ("tool-final", "hold_slack_func_SS_ns"),
    ("tool-final", "cell_area_um2"),
])
def test_missing_figure_is_unjudged(tmp_path, run, key):
    files = inputs()
    del files[f"signoff/{run}/report.json"]["figures"][key]
    expect_unjudged(tmp_path, files)


@pytest.mark.parametrize("branch", ["base", "tool"])
def test_count_without_total_is_unjudged(tmp_path, branch):
    files = inputs()
    files[f"{branch}/checks/count.json"] = {"categories": {}}
    expect_unjudged(tmp_path, files)


@pytest.mark.parametrize("drop", ["equiv", "checks"])
def test_missing_equiv_is_unjudged(tmp_path, drop):
    files = inputs()
    tool = files["signoff/tool-final/report.json"]
    del (tool["checks"] if drop == "equiv" else tool)[drop]
    expect_unjudged(tmp_path, files)


def test_missing_equiv_outranks_missed_bars(tmp_path):
    files = inputs()
    tool_figures(files)["drc_violations"] = 99
    shift_session(files, "tool-final", "SS", {"u_core.r0/SI": -10.0})
    del files["signoff/tool-final/report.json"]["checks"]["equiv"]
    expect_unjudged(tmp_path, files)


def test_timing_summary_beside_the_bars(tmp_path):
    files = inputs()
    set_slack(files, "tool-final", "setup_slack_func_SS_ns", 0.010)
    result, out = run_compare(tmp_path, files)
    assert result.returncode == 0, result.stdout
    rows = json.loads((out / "timing.json").read_text())
    assert len(rows) == 10
    setup = next(row for row in rows if (row["mode"], row["check"], row["corner"]) == ("func", "setup", "SS"))
    assert setup["base"] == {"wns_ps": -30.0, "tns_ps": -33.0, "violating": 2, "endpoints": 3}
    assert setup["tool-final"]["violating"] == 0
    table = (out / "bars.md").read_text()
    assert "| func | setup | SS | all | -30.0 / -33.0, 2 | 10.0 / 0.0, 0 |" in table
    assert "| shift | hold | FF | scan paths | 12.0 / 0.0, 0 | 12.0 / 0.0, 0 |" in table
    assert "| shift | hold | FF | other | 9.0 / 0.0, 0 | 9.0 / 0.0, 0 |" in table
    hold = [row for row in rows if (row["mode"], row["check"]) == ("shift", "hold")]
    assert [(row["corner"], row["endpoints"]) for row in hold] == [
        ("SS", "scan paths"), ("SS", "other"), ("FF", "scan paths"), ("FF", "other")]
    assert hold[2]["tool-final"]["endpoints"] == 6 and hold[3]["tool-final"]["endpoints"] == 5


@pytest.mark.parametrize("bad", ["missing", "unparsed", "no_records"])
def test_timing_summary_without_facts_is_unjudged(tmp_path, bad):
    files = inputs()
    name = "signoff/tool-final/timing/shift/FF/sta.tsv"
    if bad == "missing":
        del files[name]
    elif bad == "unparsed":
        files[name] += "slack\tmin\thold\t0\tnot-a-number\tr9/D\n"
    else:
        files[name] = "sdc\tcreate_clock\n"
    expect_unjudged(tmp_path, files)
