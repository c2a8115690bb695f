"""Divided clock timed at each corner in one session"""

import os
import re
import shutil
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "divided_clock")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CORNER_MODES = os.path.join(ROOT, "flow", "corner_modes.tcl")


def session(tmp_path, kind, corner=None, **extra):
    assert shutil.which("openroad"), "openroad must be on PATH"
    environment = dict(os.environ, CASE_SESSION=kind, CASE_LIBRARY=os.path.join(PLATFORM, "lib", "NLDM"),
                       CASE_PLATFORM=PLATFORM, CASE_VERILOG=os.path.join(CASES, "divided.v"),
                       CASE_SDC=os.path.join(CASES, "divided.sdc"), CASE_CORNER_MODES=CORNER_MODES)
    if corner:
        environment["CASE_CORNER"] = corner
    environment.update(extra)
    print("timing the divided clock case:", kind, corner or "", " ".join(sorted(extra)), flush=True)
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1",
                             os.path.join(CASES, "session.tcl")], cwd=tmp_path, env=environment,
                            capture_output=True, text=True, timeout=300)
    slacks = {}
    for name, value in re.findall(r"^case: (\w+) (\S+)$", result.stdout, re.M):
        slacks[name] = None if value == "none" else float(value)
    return result, slacks


@pytest.fixture(scope="module")
def alone(tmp_path_factory):
    slacks = {}
    for corner in ("slow", "fast"):
        result, found = session(tmp_path_factory.mktemp(corner), "single", corner)
        assert result.returncode == 0, result.stdout + result.stderr
        slacks[corner] = found[corner]
    print("each corner alone:", slacks)
    return slacks


def test_define_corners_gives_the_fast_corner_the_slow_divider_latency(tmp_path, alone):
    result, slacks = session(tmp_path, "corners")
    assert result.returncode == 0, result.stdout + result.stderr
    print("define_corners:", slacks)
    assert abs(slacks["slow"] - alone["slow"]) < 5.0
    assert slacks["fast"] < alone["fast"] - 50.0


def test_corner_modes_time_each_corner_as_alone(tmp_path, alone):
    result, slacks = session(tmp_path, "modes", CASE_REPORT="1")
    assert result.returncode == 0, result.stdout + result.stderr
    print("corner modes:", slacks)
    for corner in ("slow", "fast"):
        assert abs(slacks[corner] - alone[corner]) < 0.5
    assert "hold WNS into half_clk" in result.stdout


def test_changed_constraints_read_again_reach_both_modes(tmp_path, alone):
    result, slacks = session(tmp_path, "modes", CASE_READ_AGAIN="1", CASE_AGAIN_UNCERTAINTY="40")
    assert result.returncode == 0, result.stdout + result.stderr
    print("read again with 40 ps more hold uncertainty:", slacks)
    for corner in ("slow", "fast"):
        assert abs(slacks[corner] - (alone[corner] - 40.0)) < 0.5


def test_port_budgets_with_a_reference_pin_read_into_both_modes(tmp_path, alone):
    result, slacks = session(tmp_path, "modes", CASE_READ_AGAIN="1", CASE_BUDGET="1")
    assert result.returncode == 0, result.stdout + result.stderr
    print("budget against the mean arrival in both modes:", slacks)
    assert "reference pin" not in result.stdout + result.stderr
    assert slacks["slow"] is not None and slacks["fast"] is not None


def test_divided_clock_created_after_the_scenes_is_timed_in_both_modes(tmp_path, alone):
    result, slacks = session(tmp_path, "modes", CASE_FIRST_SDC="1", CASE_READ_AGAIN="1", CASE_REPORT="1")
    assert result.returncode == 0, result.stdout + result.stderr
    print("created after the scenes:", slacks)
    for corner in ("slow", "fast"):
        assert abs(slacks[corner] - alone[corner]) < 0.5


def test_a_mode_left_without_the_divided_clock_stops_the_session(tmp_path):
    result, slacks = session(tmp_path, "modes", CASE_FIRST_SDC="1", CASE_READ_AGAIN="1", CASE_SET_MODE="1")
    print("read again under set_mode:", result.returncode, slacks)
    assert result.returncode != 0 and "FLW-0954" in result.stdout + result.stderr


def test_hold_repair_in_modes_pads_less_than_with_define_corners(tmp_path, alone):
    found = {}
    for kind in ("modes", "corners"):
        folder = tmp_path / kind
        folder.mkdir()
        result, found[kind] = session(folder, kind, CASE_REPAIR="1")
        assert result.returncode == 0, result.stdout + result.stderr
    print("repair in modes:", found["modes"], "with define_corners:", found["corners"])
    assert found["modes"]["slow"] >= 0 and found["modes"]["fast"] >= 0
    assert found["modes"]["added"] < found["corners"]["added"]
