"""Branch comparison and per-stage timing scripts"""

import copy
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "flow"))

import branch_diff  # noqa: E402


def database():
    cell = lambda master, x, y: {"master": master, "origin": [x, y], "orient": "R0"}  # noqa: E731
    return {
        "design": "synthetic",
        "instances": {
            "ff_0": cell("SDFHx1_ASAP7_75t_R", 0, 0), "ff_1": cell("SDFHx1_ASAP7_75t_R", 100, 0),
            "mem": cell("fakeram7_256x32", 500, 500), "leaf_0": cell("BUFx4_ASAP7_75t_R", 50, 0),
            "leaf_1": cell("BUFx4_ASAP7_75t_R", 60, 270), "u_and": cell("AND2x2_ASAP7_75t_R", 10, 270),
            "rsz_scan": cell("BUFx2_ASAP7_75t_R", 20, 540),
        },
        "sinks": {
            "ff_0/CLK": {"master": "SDFHx1_ASAP7_75t_R", "macro": False, "net": "leaf_0_net", "driver": "leaf_0"},
            "ff_1/CLK": {"master": "SDFHx1_ASAP7_75t_R", "macro": False, "net": "leaf_0_net", "driver": "leaf_0"},
            "mem/clk": {"master": "fakeram7_256x32", "macro": True, "net": "leaf_1_net", "driver": "leaf_1"},
        },
        "tree": {"leaf_0": cell("BUFx4_ASAP7_75t_R", 50, 0), "leaf_1": cell("BUFx4_ASAP7_75t_R", 60, 270)},
    }


def tool_of(base):
    tool = copy.deepcopy(base)
    del tool["instances"]["rsz_scan"]
    tool["instances"]["chain0_lockup0"] = {"master": "DLLx1_ASAP7_75t_R", "origin": [30, 540], "orient": "MX"}
    tool["sinks"]["chain0_lockup0/CLK"] = {"master": "DLLx1_ASAP7_75t_R", "macro": False, "net": "leaf_0_net",
                                          "driver": "leaf_0"}
    return tool


EDITS = [{"op": "remove_cell", "inst": "rsz_scan"}, {"op": "add_cell", "inst": "chain0_lockup0"},
         {"op": "defer_clock", "inst": "chain0_lockup0", "pin": "CLK", "launch": "ff_0"}]


def test_equal_branches_show_no_difference():
    result = branch_diff.compare(database(), tool_of(database()), EDITS)
    for line in branch_diff.summary_lines(result):
        print(line)
    assert result["functional"]["compared"] == 6
    assert not any(result["functional"][kind] for kind in ("moved", "remastered", "missing", "only_tool"))
    assert result["tree"]["sinks"] == 3 and result["tree"]["changed_leaf"] == []
    assert result["lockup_latches"][0]["joined"]


def test_a_moved_cell_and_a_changed_leaf_are_found():
    tool = tool_of(database())
    tool["instances"]["u_and"]["origin"] = [64, 270]
    tool["instances"]["leaf_0"]["origin"] = [50, 540]
    tool["tree"]["leaf_0"]["origin"] = [50, 540]
    tool["sinks"]["mem/clk"]["driver"] = "leaf_0"
    tool["sinks"]["chain0_lockup0/CLK"]["net"] = None
    result = branch_diff.compare(database(), tool, EDITS)
    for line in branch_diff.summary_lines(result):
        print(line)
    assert [item["inst"] for item in result["functional"]["moved"]] == ["leaf_0", "u_and"]
    assert sorted(item["sink"] for item in result["tree"]["changed_leaf"]) == ["ff_0/CLK", "ff_1/CLK", "mem/clk"]
    assert [item["inst"] for item in result["tree"]["clock_cells"]["moved"]] == ["leaf_0"]
    assert not result["lockup_latches"][0]["joined"]


def test_a_cell_the_stitch_did_not_add_is_listed():
    tool = tool_of(database())
    tool["instances"]["stray"] = {"master": "BUFx2_ASAP7_75t_R", "origin": [0, 810], "orient": "R0"}
    del tool["instances"]["u_and"]
    result = branch_diff.compare(database(), tool, EDITS)
    assert result["functional"]["only_tool"] == ["stray"]
    assert result["functional"]["missing"] == ["u_and"]


def test_stage_timing_fails_on_a_missing_database(tmp_path):
    command = [sys.executable, os.path.join(ROOT, "flow", "stage_timing.py"), "--block", "image_pipeline_lite",
               "--work", str(tmp_path), "--stages", "cts", "--branches", "base"]
    process = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(process.stdout)
    assert process.returncode == 1
    assert "base has no cts database" in process.stdout


def test_branch_diff_fails_on_a_missing_database(tmp_path):
    (tmp_path / "tool" / "stitch").mkdir(parents=True)
    (tmp_path / "tool" / "stitch" / "stitch_edits.json").write_text('{"edits": []}')
    command = [sys.executable, os.path.join(ROOT, "flow", "branch_diff.py"), "--block", "image_pipeline_lite",
               "--work", str(tmp_path), "--stage", "cts"]
    process = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(process.stdout)
    assert process.returncode == 1 and "no database" in process.stdout
