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


def chain(index, target, length):
    return {"name": f"chain{index}", "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]",
            "target": target, "elements": length, "length": length, "reached_scan_out": True,
            "problems": 0}


def swap(inst, old, new, driver, load):
    return {"op": "swap_master", "inst": inst, "from_master": old, "to_master": new,
            "reason": "slower Vt saves a hold cell",
            "hop": {"chain": "chain0", "piece": "chain0_p0", "driver": driver, "load": load}}


def edit_list(edits):
    return {"format": "miskolc-scan-edits", "version": 1, "design": "X", "step": "reorder",
            "scandef": "scan.def", "edits": edits}


def inputs():
    chains = [chain(0, 149, 148), chain(1, 149, 149), chain(2, 148, 149)]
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
    files["tool/checks/trace.json"] = {"chains": chains, "problems": []}
    files["tool/checks/flush.json"] = {"chains": flush}
    files.update(limit_reports("base", ELECTRICAL["base"]))
    files.update(limit_reports("tool-final", ELECTRICAL["tool-final"]))
    for run in ["base", "tool-final"]:
        for mode in ["func", "shift"]:
            for corner in ["SS", "FF"]:
                files[f"signoff/{run}/timing/{mode}/{corner}/sta.tsv"] = sta_facts(run, mode, corner)
    return files


def sta_facts(run, mode, corner):
    """Slack records of a sign-off session: two endpoints, one failing setup at SS on the baseline."""
    late = -0.0125 if (run, mode, corner) == ("base", "func", "SS") else 0.040
    lines = ["sdc\tcreate_clock\t-name\tpix_clk\t-period\t0.780000\tports:pix_clk",
             f"slack\tmax\tsetup\t0\t{late}\tr1/D\tr0/QN",
             f"slack\tmax\tsetup\t0\t{late + 0.001}\tr1/D\tr2/QN",
             "slack\tmax\tsetup\t0\t-0.0030\tr3/D\tr0/QN" if late < 0 else "slack\tmax\tsetup\t0\t0.1\tr3/D\tr0/QN",
             "slack\tmin\thold\t0\t0.0051\tr1/D\tr0/QN"]
    return "\n".join(lines) + "\n"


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
    tool_figures(files)[key] = round(SLACKS[key] - 0.005 + offset_ps / 1000.0, 7)
    expect(tmp_path, files, met)


# By default only the empty-edit ECO gives the noise, so base and base-eco0
# allow 3 ps and no seed rerun is read.
@pytest.mark.parametrize("offset_ps, met", [(-3.0, True), (-3.1, False)])
def test_default_noise_is_the_empty_edit_eco_alone(tmp_path, offset_ps, met):
    files = inputs()
    for run in ["base-seed1", "base-seed2"]:
        del files[f"signoff/{run}/report.json"]
    tool_figures(files)["setup_slack_func_SS_ns"] = round(SLACKS["setup_slack_func_SS_ns"] + offset_ps / 1000.0, 7)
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


# Shift hold on scan paths

@pytest.mark.parametrize("corner", ["SS", "FF"])
@pytest.mark.parametrize("slack, met", [(0.0, True), (-0.001, False)])
def test_shift_hold(tmp_path, corner, slack, met):
    files = inputs()
    tool_figures(files)[f"hold_slack_shift_{corner}_ns"] = slack
    expect(tmp_path, files, met)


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
                         + ["base/checks/count.json", "tool/checks/count.json",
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
    tool_figures(files)["hold_slack_shift_SS_ns"] = -0.010
    del files["signoff/tool-final/report.json"]["checks"]["equiv"]
    expect_unjudged(tmp_path, files)


def test_timing_summary_beside_the_bars(tmp_path):
    result, out = run_compare(tmp_path, inputs())
    assert result.returncode == 0, result.stdout
    rows = json.loads((out / "timing.json").read_text())
    assert len(rows) == 8
    setup = next(row for row in rows if (row["mode"], row["check"], row["corner"]) == ("func", "setup", "SS"))
    assert setup["base"] == {"wns_ps": -12.5, "tns_ps": -15.5, "violating": 2, "endpoints": 2}
    assert setup["tool-final"]["violating"] == 0
    assert "| func | setup | SS | -12.5 / -15.5, 2 |" in (out / "bars.md").read_text()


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
