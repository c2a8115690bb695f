# ECO disturbance of a close

import json
import os
import shutil
import subprocess
import sys
import types
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO / "flow"))

import disturbance  # noqa: E402

CASES = REPO / "tests" / "cases" / "checks"


def net(encoding, shapes=None, length=1000, clock=False, driver="u/Y"):
    return {"encoding": encoding, "shapes": shapes or encoding, "length": length, "clock": clock,
            "driver": driver}


# nets that an ECO names

def test_named_nets_take_edit_nets_and_pins_of_added_and_swapped_cells():
    edits = [
        {"op": "create_net", "net": "h_y"},
        {"op": "connect", "inst": "f1", "pin": "SI", "from_net": "a", "to_net": "h_y"},
        {"op": "connect", "inst": "h", "pin": "A", "from_net": None, "to_net": "b"},
        {"op": "swap_master", "inst": "s", "from_master": "HB1xp67_ASAP7_75t_SL",
         "to_master": "HB1xp67_ASAP7_75t_R"},
        {"op": "remove_net", "net": "gone"},
    ]
    named = disturbance.named_nets(edits, {"s": ["c", "d"], "other": ["e"]})
    assert named == {"h_y", "a", "b", "c", "d", "gone"}


# sorting the changed nets

def test_classify_sorts_changed_nets_by_cause():
    before = {"same": net("1"), "edited": net("2"), "listed": net("3"), "moved": net("4", "x", 1000),
              "reordered": net("5", "y"), "clock": net("6", clock=True), "removed": net("7")}
    after = {"same": net("1"), "edited": net("2b"), "listed": net("3b"), "moved": net("4b", "x2", 1500),
             "reordered": net("5b", "y"), "clock": net("6b", clock=True), "added": net("8")}
    result = disturbance.classify(before, after, named={"edited", "removed", "added"}, rerouted={"listed"})
    assert result["compared"] == 6
    assert result["changed"] == 5
    assert result["named"] == ["edited"]
    assert result["rerouted"] == ["listed"]
    assert result["disturbed"] == ["clock", "moved", "reordered"]
    assert result["new_or_gone"] == 2
    assert result["shapes_changed"] == 2
    assert result["clock_nets"] == 1
    assert result["wire_change_um"] == pytest.approx(0.5)


def test_classify_counts_a_net_that_loses_its_wire():
    before = {"n": net("1")}
    after = {"n": {"driver": "u/Y", "clock": False}}
    result = disturbance.classify(before, after, set(), set())
    assert result["disturbed"] == ["n"]


# slack change

def test_worst_change_per_mode_corner_and_check():
    keys = [(mode, corner) for mode in disturbance.MODES for corner in disturbance.CORNERS]
    before = {key: {"a": {"setup": 100.0, "hold": 10.0}, "clk": {"setup": 50.0, "hold": 5.0},
                    "untimed": None} for key in keys}
    after = {key: {"a": {"setup": 97.5, "hold": 10.5}, "clk": {"setup": 49.5, "hold": -2.0},
                   "untimed": {"setup": 1.0, "hold": 1.0}} for key in keys}
    rows = disturbance.worst_changes(["a", "clk", "untimed"], before, after, clocks={"clk"})
    assert len(rows) == 8
    for row in rows:
        assert row["timed"] == 2
        if row["check"] == "setup":
            assert row["worst"]["net"] == "a" and row["worst"]["change_ps"] == -2.5
            assert row["worse_by_1_ps"] == 1
        else:
            assert row["worst"] == {"change_ps": -7.0, "net": "clk", "before_ps": 5.0, "after_ps": -2.0,
                                    "clock": True}
            assert row["worst_signal"]["net"] == "a" and row["worst_signal"]["change_ps"] == 0.5
            assert row["worse_by_1_ps"] == 1


def test_worst_change_without_timed_nets_is_none():
    keys = [(mode, corner) for mode in disturbance.MODES for corner in disturbance.CORNERS]
    rows = disturbance.worst_changes(["a"], {key: {} for key in keys}, {key: {} for key in keys})
    assert all(row["worst"] is None and row["timed"] == 0 for row in rows)


# the ECOs of a close

def make_close(root, folders, original="/elsewhere/close", listed=None):
    close = root / "close"
    close.mkdir()
    steps = "\n".join(f"ECO            {name}        5     2     2     0     0     1.0" for name in
                      (folders if listed is None else listed))
    (close / "close_report.txt").write_text(f"Close report for X\n\nSteps\n\n{steps}\n\nReorder round 1 ...\n")
    for index, name in enumerate(folders):
        work = close / name / "work"
        work.mkdir(parents=True)
        (close / name / "eco.odb").write_text("db")
        (close / name / "edits.json").write_text("{}")
        before = f"{original}/{folders[index - 1]}/eco.odb" if index else "/routed/6_final.odb"
        (work / "job_eco.json").write_text(json.dumps({"db": before, "edits": f"{original}/{name}/edits.json",
                                                       "reroute_nets": ["r"], "out": f"{original}/{name}/eco.odb"}))
        (work / "eco_summary.json").write_text(json.dumps({"nets_retried": ["t"], "nets_retried_drc": ["u"]}))
    return close


def test_ecos_are_found_in_close_order_under_a_moved_close(tmp_path):
    close = make_close(tmp_path, ["eco1", "eco2", "repair1"])
    (tmp_path / "routed.odb").write_text("db")
    ecos = disturbance.find_ecos(close, routed=tmp_path / "routed.odb")
    assert [eco["name"] for eco in ecos] == ["eco1", "eco2", "repair1"]
    assert ecos[0]["before"] == tmp_path / "routed.odb"
    assert ecos[2]["before"] == close / "eco2" / "eco.odb"
    assert ecos[1]["edits"] == close / "eco2" / "edits.json"
    assert ecos[0]["retried"] == ["t", "u"] and ecos[0]["reroute_nets"] == ["r"]


def test_folders_that_the_close_report_does_not_list_are_left_alone(tmp_path):
    close = make_close(tmp_path, ["eco1", "eco2", "repair1"], listed=["eco1", "eco2"])
    (tmp_path / "routed.odb").write_text("db")
    ecos = disturbance.find_ecos(close, routed=tmp_path / "routed.odb")
    assert [eco["name"] for eco in ecos] == ["eco1", "eco2"]


def test_missing_input_database_cannot_run(tmp_path):
    close = make_close(tmp_path, ["eco1"])
    with pytest.raises(disturbance.CannotRun, match="6_final.odb does not exist"):
        disturbance.find_ecos(close)


def run_disturbance(tmp_path, close, *extra):
    libs = []
    for corner in disturbance.CORNERS:
        library = tmp_path / f"{corner}.lib"
        library.write_text("library")
        libs += ["--lib", f"{corner}={library}"]
    spef = tmp_path / "routed.spef"
    spef.write_text("spef")
    command = [sys.executable, str(REPO / "flow" / "disturbance.py"), "--close", str(close),
               "--routed-spef", f"slow={spef}", "--routed-spef", f"fast={spef}",
               "--func-sdc", str(spef), "--shift-sdc", str(spef),
               "--chain-spec", str(CASES / "chains.yaml"), "--out", str(tmp_path / "out")] + libs + list(extra)
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    print(result.stdout + result.stderr)
    return result


def test_unfinished_close_fails(tmp_path):
    (tmp_path / "close" / "eco1").mkdir(parents=True)
    result = run_disturbance(tmp_path, tmp_path / "close")
    assert result.returncode == 2
    assert "close_report.txt does not exist" in result.stdout
    assert "FAIL" in result.stdout
    assert not (tmp_path / "out" / "disturbance.json").exists()


def test_close_without_ecos_reports_none(tmp_path):
    make_close(tmp_path, [])
    result = run_disturbance(tmp_path, tmp_path / "close")
    assert result.returncode == 0
    assert json.loads((tmp_path / "out" / "disturbance.json").read_text())["ecos"] == []
    assert "The close ran no ECO" in (tmp_path / "out" / "disturbance.txt").read_text()


def test_missing_spef_of_an_eco_fails(tmp_path):
    close = make_close(tmp_path, ["eco1"])
    (tmp_path / "routed.odb").write_text("db")
    result = run_disturbance(tmp_path, close, "--routed", str(tmp_path / "routed.odb"))
    assert result.returncode == 2
    assert "slow.spef does not exist" in result.stdout


# wires read from a database

WIRES = """
import sys
import types
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
layer = database.getTech().findLayer("M2")
shifts = {"f0_qn": 0, "f1_qn": int(sys.argv[3]), "f2_qn": 0}
for name, shift in shifts.items():
    wire = odb.dbWire.create(block.findNet(name))
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(1000, 2000 + shift)
    encoder.addPoint(5000, 2000 + shift)
    encoder.end()
odb.write_db(database, sys.argv[2])
"""


@pytest.mark.skipif(shutil.which("openroad") is None, reason="openroad is not on PATH")
def test_wires_of_two_databases_show_the_moved_net(tmp_path):
    base = tmp_path / "case.odb"
    environment = dict(os.environ, CASE_VERILOG=str(CASES / "good.v"), CASE_TOP="scan_case", CASE_ODB=str(base))
    made = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(REPO / "tests" / "checks" / "make_odb.tcl")],
                          cwd=tmp_path, env=environment, capture_output=True, text=True, timeout=300)
    assert made.returncode == 0, made.stdout + made.stderr
    script = tmp_path / "wires.py"
    script.write_text(WIRES)
    dumps = {}
    for name, shift in (("before", 0), ("after", 144)):
        routed = tmp_path / f"{name}.odb"
        result = subprocess.run(["openroad", "-python", "-exit", "-no_splash", str(script), str(base), str(routed),
                                 str(shift)], capture_output=True, text=True, timeout=300)
        assert result.returncode == 0, result.stdout + result.stderr
        job = {"db": str(routed), "instances": ["u_hold0"], "out": str(tmp_path / f"wires_{name}.json")}
        dumps[name] = disturbance.run_script("disturbance_wires.py", job, tmp_path, f"wires_{name}")
    before, after = dumps["before"], dumps["after"]
    assert before["nets"]["f0_qn"]["driver"].endswith("/QN")
    assert before["nets"]["scan_in[0]"]["driver"] == "scan_in[0]"
    assert before["instances"]["u_hold0"] == ["g1_qn", "hold_y"]
    assert "u_cfg_c/SI" in before["scan_pins"] and "u_lockup0/D" in before["scan_pins"]
    result = disturbance.classify(before["nets"], after["nets"], named={"f2_qn"}, rerouted=set())
    assert result["changed"] == 1
    assert result["disturbed"] == ["f1_qn"]
    assert result["shapes_changed"] == 1


# retried nets through the whole step, with stand-in OpenROAD sessions

CHANGED = {"e": "named by an edit", "r": "on the reroute list", "t": "retried after DRT-1231",
           "u": "retried after DRC", "m": "moved by the router"}


class Sessions:
    """Stand-in for run_script: wires of the two states, and a slack at every driver pin asked for"""

    def __init__(self, routed):
        self.routed = str(routed)
        self.asked = {}

    def __call__(self, script, job, work, tag):
        if script == "disturbance_wires.py":
            after = job["db"] != self.routed
            nets = {name: net(name + ("_new" if after else ""), driver=f"u_{name}/Y") for name in CHANGED}
            nets["s"] = net("s", driver="u_s/Y")
            return {"nets": nets, "instances": {}, "scan_pins": []}
        assert script == "disturbance_slack.py"
        self.asked[tag] = list(job["pins"])
        shift = -3.0 if "eco1" in tag else 0.0
        return {pin: {"setup": 50.0 + shift, "hold": 5.0} for pin in job["pins"]}


def retried_close(tmp_path):
    close = make_close(tmp_path, ["eco1"])
    (close / "eco1" / "edits.json").write_text(json.dumps({"edits": [
        {"op": "connect", "inst": "f", "pin": "SI", "from_net": None, "to_net": "e"}]}))
    for corner in disturbance.CORNERS:
        (close / "eco1" / f"{corner}.spef").write_text("spef")
    (close / "eco1" / "work" / "job_eco.json").write_text(json.dumps({
        "db": "/routed/6_final.odb", "edits": "/elsewhere/close/eco1/edits.json", "reroute_nets": ["r"],
        "retried_nets": ["t"], "out": "/elsewhere/close/eco1/eco.odb"}))
    (close / "eco1" / "work" / "eco_summary.json").write_text(json.dumps({"nets_retried": ["t"],
                                                                          "nets_retried_drc": ["u"]}))
    return close


def measure_retried(tmp_path, monkeypatch):
    close = retried_close(tmp_path)
    routed = tmp_path / "routed.odb"
    routed.write_text("db")
    files = {}
    for name in ("slow.lib", "fast.lib", "routed.spef", "func.sdc", "shift.sdc"):
        files[name] = tmp_path / name
        files[name].write_text(name)
    sessions = Sessions(routed)
    monkeypatch.setattr(disturbance, "run_script", sessions)
    args = types.SimpleNamespace(close=str(close), routed=str(routed), lib=[f"slow={files['slow.lib']}",
                                                                           f"fast={files['fast.lib']}"],
                                 routed_spef=[f"slow={files['routed.spef']}", f"fast={files['routed.spef']}"],
                                 func_sdc=str(files["func.sdc"]), shift_sdc=str(files["shift.sdc"]),
                                 chain_spec=str(CASES / "chains.yaml"), cores=1, out=str(tmp_path / "out"))
    result = disturbance.measure(args)
    return result, sessions


def test_retried_nets_are_disturbed_and_timed(tmp_path, monkeypatch):
    result, sessions = measure_retried(tmp_path, monkeypatch)
    nets = result["ecos"][0]["nets"]
    print("groups: named %s, rerouted by the step %s, disturbed %s" % (nets["named"], nets["rerouted"],
                                                                        nets["disturbed"]))
    assert nets["named"] == ["e"]
    assert nets["rerouted"] == ["r"]
    assert nets["disturbed"] == ["m", "t", "u"]

    # every disturbed net's driver is timed in each state, mode and corner, and no other
    assert len(sessions.asked) == 8
    for tag, pins in sessions.asked.items():
        assert pins == ["u_m/Y", "u_t/Y", "u_u/Y"], (tag, pins)
    for row in result["ecos"][0]["slack"]:
        assert row["timed"] == 3
        if row["check"] == "setup":
            assert row["worst"]["change_ps"] == -3.0 and row["worse_by_1_ps"] == 3


def test_record_counts_retried_nets_as_disturbed(tmp_path, monkeypatch):
    result, _ = measure_retried(tmp_path, monkeypatch)
    disturbance.write(tmp_path / "out", result)
    record = json.loads((tmp_path / "out" / "disturbance.json").read_text())["ecos"][0]
    print("record: rerouted by the step %d, disturbed %s" % (record["changed_rerouted_by_step"],
                                                               record["disturbed"]))
    assert record["changed_rerouted_by_step"] == 1
    assert record["disturbed"] == ["m", "t", "u"] and record["disturbed_count"] == 3


def test_text_report_defines_disturbed_as_the_record_counts_it(tmp_path, monkeypatch):
    result, _ = measure_retried(tmp_path, monkeypatch)
    disturbance.write(tmp_path / "out", result)
    text = (tmp_path / "out" / "disturbance.txt").read_text()
    definition = " ".join(text.split("\n\n")[1].split())
    print("definition: %s" % definition)
    assert "on purpose" in definition
    assert "DRT-1231" not in definition and "DRC" not in definition
