"""The netlist drop's tool branch replays the full top's close"""

import argparse
import json
import os
import stat
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO / "flow"))
import driver  # noqa: E402

STITCH = driver.TOOL_STAGES[0]


def make_flow(block, branch, work):
    flow = driver.Flow(argparse.Namespace(
        block=block, chains=None, cores=1, branch=branch, variant=None, stitch=None,
        work=str(work), set=[]))
    flow.values = {"FLOW_SDC": str(REPO / "blocks/image_pipeline/flow/image_pipeline.sdc"),
                   "SLOW_LIB_FILES": "slow.lib", "FAST_LIB_FILES": "fast.lib"}
    return flow


def fake_tool(folder, code, message=None):
    """A miskolc-scan that writes what replay writes, or refuses."""
    folder.mkdir(parents=True, exist_ok=True)
    record = {"elements": {"kept_in_place": 4880, "reordered": 0, "moved": 20, "removed": 51,
                           "placed_anew": 0, "added": 47},
              "segments": {"macro_adjacent_rebuilt": 12},
              "latches": {"kept": 30, "added": 1, "removed": 0},
              "chains": [{"name": "chain0", "off_target": -1}, {"name": "chain1", "off_target": 0}]}
    script = folder / "miskolc-scan"
    lines = ["#!/bin/sh", 'out=""', 'while [ $# -gt 0 ]; do [ "$1" = --out ] && out="$2"; shift; done',
             'mkdir -p "$out"', 'echo "Replay report" > "$out/replay_report.txt"']
    if code == 0:
        lines += [f"cat > \"$out/replay_record.json\" <<'END'", json.dumps(record), "END",
                  'echo odb > "$out/stitched.odb"']
    else:
        lines += [f'echo "miskolc-scan: error: {message}"']
    lines.append(f"exit {code}")
    script.write_text("\n".join(lines) + "\n")
    script.chmod(script.stat().st_mode | stat.S_IXUSR)
    return folder


def close_scandef(work):
    scandef = work.parent / "image_pipeline" / "tool" / "close" / "scan.def"
    scandef.parent.mkdir(parents=True, exist_ok=True)
    scandef.write_text("DESIGN image_pipeline ;\n")
    return scandef


def test_the_drop_replays_the_full_tops_close(tmp_path):
    work = tmp_path / "build" / "image_pipeline_drop"
    source = make_flow("image_pipeline_drop", "tool", work).replay_source()
    print("replay source:", source)
    assert source == ("image_pipeline", tmp_path / "build" / "image_pipeline" / "tool" / "close" / "scan.def")
    assert make_flow("image_pipeline", "tool", tmp_path / "build" / "image_pipeline").replay_source() is None


def test_a_missing_scandef_names_the_target_that_makes_it(tmp_path, capsys, monkeypatch):
    monkeypatch.setenv("PATH", f"{fake_tool(tmp_path / 'bin', 0)}{os.pathsep}{os.environ['PATH']}")
    flow = make_flow("image_pipeline_drop", "tool", tmp_path / "build" / "image_pipeline_drop")
    with pytest.raises(SystemExit):
        flow.replay_miskolc(tmp_path / "3_place.odb", tmp_path / "out.odb", tmp_path / "stitch.log")
    error = capsys.readouterr().err
    print(error)
    assert "make full-tool-closed BLOCK=image_pipeline" in error


def test_a_replay_copies_its_record_and_database(tmp_path, capsys, monkeypatch):
    monkeypatch.setenv("PATH", f"{fake_tool(tmp_path / 'bin', 0)}{os.pathsep}{os.environ['PATH']}")
    work = tmp_path / "build" / "image_pipeline_drop"
    close_scandef(work)
    flow = make_flow("image_pipeline_drop", "tool", work)
    target = tmp_path / "3_place.odb"
    code = flow.replay_miskolc(tmp_path / "base.odb", target, tmp_path / "stitch.log",
                               ["--remove-stock-chains", "--defer-latch-clocks"])
    out = capsys.readouterr().out
    print(out)
    assert code == 0 and target.read_text() == "odb\n"
    for name in ["replay_report.txt", "replay_record.json"]:
        assert (flow.reports("branch") / name).is_file(), f"no {name} beside the branch's reports"
    assert "4880 elements kept in place" in out and "largest difference from a target 1" in out


def test_a_refusal_stops_the_branch_with_replays_message(tmp_path, capsys, monkeypatch):
    message = "dont-touch segment of a, b and c has lost member b"
    monkeypatch.setenv("PATH", f"{fake_tool(tmp_path / 'bin', 1, message)}{os.pathsep}{os.environ['PATH']}")
    work = tmp_path / "build" / "image_pipeline_drop"
    close_scandef(work)
    flow = make_flow("image_pipeline_drop", "tool", work)
    monkeypatch.setattr(flow, "stage_digest", lambda stage, previous: "digest")
    monkeypatch.setattr(flow, "results", lambda branch: tmp_path / branch)
    for branch, name in [("base", "3_place.odb"), ("base", "3_place.sdc"), ("common", "1_synth.sdc"),
                         ("common", "2_floorplan.sdc")]:
        (tmp_path / branch).mkdir(exist_ok=True)
        (tmp_path / branch / name).write_text("")
    with pytest.raises(SystemExit):
        flow.run_stages([STITCH], driver.BASE_PLACE)
    error = capsys.readouterr().err
    print(error)
    assert "stitch was refused after" in error and f"miskolc-scan: error: {message}" in error
    assert (flow.reports("branch") / "replay_report.txt").is_file(), "the refusal's report is kept"
    assert not flow.stamp(STITCH).exists()


def test_the_stitch_stamp_follows_the_scandef(tmp_path, monkeypatch):
    work = tmp_path / "build" / "image_pipeline_drop"
    scandef = close_scandef(work)
    flow = make_flow("image_pipeline_drop", "tool", work)
    monkeypatch.setattr(flow, "settings_digest", lambda section: {})
    before = flow.stage_digest(STITCH, None)
    scandef.write_text("DESIGN image_pipeline ;\nSCANCHAINS 0 ;\n")
    assert flow.stage_digest(STITCH, None) != before

    # the drop's baseline stamps do not see it
    base = make_flow("image_pipeline_drop", "base", work)
    monkeypatch.setattr(base, "settings_digest", lambda section: {})
    stock = next(stage for stage in driver.STAGES if stage.name == "stitch")
    first = base.stage_digest(stock, None)
    scandef.write_text("DESIGN image_pipeline ;\n")
    assert base.stage_digest(stock, None) == first
