"""Registers behind a test-enabled clock gate"""

import json
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "src"))

from miskolc_scan import clockgates  # noqa: E402
from miskolc_scan.errors import ScanError  # noqa: E402
from miskolc_scan.launch import run_odb  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases", "clock_gate")
MAKE_ODB = os.path.join(ROOT, "tests", "checks", "make_odb.tcl")
LIBRARY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
SEQ = os.path.join(LIBRARY, "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
INVBUF = os.path.join(LIBRARY, "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz")
PINS = ["u_first/CLK", "u_second/CLK", "u_gate/GCLK", "u_first/D", "u_second/D", "q"]
SLACK_PINS = ["u_first/D", "u_second/D", "q"]


def case(name):
    return os.path.join(CASES, name)


@pytest.fixture(scope="module")
def database(tmp_path_factory):
    assert shutil.which("openroad"), "openroad must be on PATH"
    folder = tmp_path_factory.mktemp("clock_gate")
    target = str(folder / "gated.odb")
    environment = dict(os.environ, CASE_VERILOG=case("gated.v"), CASE_TOP="gated_case", CASE_ODB=target)
    print("building", target, flush=True)
    made = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2", MAKE_ODB], cwd=folder,
                          env=environment, capture_output=True, text=True, timeout=300)
    assert made.returncode == 0 and os.path.isfile(target), made.stdout + made.stderr
    return target


def session(database, mode, sdc, folder):
    """One timing session of the tool, with a job that asks only for the gated case's pins."""
    folder = str(folder)
    job = {"db": database, "corner": "slow", "libs": [SEQ], "spef": case("gated.spef"), "sdc": case(sdc),
           "mode": mode, "work": folder, "out": os.path.join(folder, "%s.json" % mode)}
    if mode == "shift":
        job.update(clock_pins=[["u_first/CLK", "rise"], ["u_second/CLK", "rise"]],
                   arcs=[["u_gate/CLK", "u_gate/GCLK"]], pins=PINS, nets=["gclk"], lib_pins=[], segments=[],
                   two_pin_nets=[], trials=[], slope_nets=[], electrical={"nets": {}, "pins": [], "masters": []})
    else:
        job.update(pins=PINS, false_to=[], guard={"drivers": [], "step_ff": 1.0})
    print("timing the gated case in %s mode with %s" % (mode, sdc), flush=True)
    run_odb("snapshot_sta.py", job, folder, 1)
    with open(job["out"]) as stream:
        return json.load(stream)


def kit_timing(database, sdc, folder):
    """Arrivals and slacks of the gated case read with the kit's Liberty, not the copy."""
    environment = dict(os.environ, CASE_ODB=database, CASE_LIBERTY=SEQ, CASE_SPEF=case("gated.spef"),
                       CASE_SDC=case(sdc), CASE_PINS=" ".join(PINS))
    print("timing the gated case with the kit's Liberty and", sdc, flush=True)
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2",
                             case("kit_timing.tcl")], cwd=str(folder), env=environment, capture_output=True,
                            text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    values = {}
    for line in result.stdout.splitlines():
        if line.startswith("pin "):
            fields = line.split()
            values[fields[1]] = [number(text) for text in fields[2:]]
    assert sorted(values) == sorted(PINS), result.stdout
    return values


def number(text):
    value = float(text)
    return None if abs(value) >= 1e29 else value


def rise_arrival(result, pin):
    return result["pins"][pin]["arrival_late"][0]


# the fault and the fix in the timer

def test_kit_liberty_leaves_gated_flops_unclocked_in_shift_mode(database, tmp_path):
    shift = kit_timing(database, "shift.sdc", tmp_path)
    print("kit Liberty, shift mode: u_second/CLK rise", shift["u_second/CLK"][0])
    assert shift["u_second/CLK"][0] is None
    assert shift["u_second/D"][4] is None and shift["u_second/D"][5] is None

    functional = kit_timing(database, "functional.sdc", tmp_path)
    print("kit Liberty, functional mode: u_second/CLK rise", functional["u_second/CLK"][0])
    assert functional["u_second/CLK"][0] == pytest.approx(32.0, abs=1.0)


@pytest.mark.parametrize("mode,sdc", [("shift", "shift.sdc"), ("functional", "functional.sdc")])
def test_session_clocks_gated_flops_through_the_gate(database, tmp_path, mode, sdc):
    result = session(database, mode, sdc, tmp_path)
    gate = rise_arrival(result, "u_gate/GCLK")
    print("%s mode: gate output rise %.2f ps, u_first/CLK %.2f ps, u_second/CLK %.2f ps"
          % (mode, gate, rise_arrival(result, "u_first/CLK"), rise_arrival(result, "u_second/CLK")))
    assert gate == pytest.approx(31.6, abs=1.5)
    for pin in ("u_first/CLK", "u_second/CLK"):
        assert gate <= rise_arrival(result, pin) < gate + 1.0
    assert result["pins"]["u_second/D"]["setup_slack"][0] is not None
    assert result["pins"]["u_second/D"]["hold_slack"][0] is not None
    if mode == "shift":
        delay = result["arcs"]["u_gate/CLK>u_gate/GCLK"]["late"][0]
        print("shift mode: gate CLK to GCLK rise %.2f ps" % delay)
        assert delay == pytest.approx(31.6, abs=1.5)
        assert result["clock_paths"]["u_second/CLK"] == ["clk", "u_gate/CLK", "u_gate/GCLK", "u_second/CLK"]


def test_functional_slacks_match_the_kit_liberty(database, tmp_path):
    copy = session(database, "functional", "functional.sdc", tmp_path)
    kit = kit_timing(database, "functional.sdc", tmp_path)
    for pin in SLACK_PINS:
        ours = copy["pins"][pin]["hold_slack"] + copy["pins"][pin]["setup_slack"]
        print("%s: copy %s, kit %s" % (pin, ours, kit[pin][2:]))
        assert ours == pytest.approx(kit[pin][2:], abs=1e-3)


def test_gate_held_closed_by_its_enable_is_refused(database, tmp_path):
    with pytest.raises(ScanError) as caught:
        session(database, "shift", "shift_enable_low.sdc", tmp_path)
    print("refused:", caught.value)
    assert ("clock gate u_gate (ICGx1_ASAP7_75t_R) has SE held at 1 and ENA held at 0 in shift mode"
            in str(caught.value))
    assert not os.path.exists(os.path.join(str(tmp_path), "shift.json"))


# the Liberty copy

def test_copy_drops_only_the_condition_that_holds_when_enabled(tmp_path):
    source = case("gates.lib")
    libraries, gates = clockgates.timing_libraries([source], str(tmp_path / "liberty"), print)
    with open(source) as stream:
        original = stream.read()
    with open(libraries[0]) as stream:
        copied = stream.read()
    print("copy written to", libraries[0])
    assert libraries[0] != source and libraries[0].startswith(str(tmp_path))
    assert copied == original.replace('when : "ENA | SE";', "", 1)
    assert gates == {"GATE_OPEN_WHEN": {"clock": "CLK", "enable": ["ENA"], "test": ["SE"], "out": "GCLK"}}


def test_kit_copy_drops_one_condition_per_gate(tmp_path):
    libraries, gates = clockgates.timing_libraries([SEQ], str(tmp_path), print)
    with open(SEQ) as stream:
        original = stream.read().split("\n")
    with open(libraries[0]) as stream:
        copied = stream.read().split("\n")
    changed = [(before, after) for before, after in zip(original, copied) if before != after]
    print("%d clock gates, %d lines changed" % (len(gates), len(changed)))
    assert len(original) == len(copied)
    assert len(gates) == 10 and len(changed) == 10
    assert all(before.strip() == 'when : "(ENA) + (!ENA * SE)";' and not after.strip() for before, after in changed)


def test_file_without_clock_gates_is_read_as_it_is(tmp_path):
    folder = str(tmp_path / "liberty")
    paths = [INVBUF, os.path.join(ROOT, "tests", "cases", "electrical", "two_cells.lib")]
    libraries, gates = clockgates.timing_libraries(paths, folder, print)
    print("read as given:", libraries)
    assert libraries == paths and gates == {}
    assert not os.path.exists(folder)


def test_gate_without_an_unconditional_arc_is_refused(tmp_path):
    source = case("no_default_arc.lib")
    with pytest.raises(ScanError) as caught:
        clockgates.timing_libraries([source], str(tmp_path))
    print("refused:", caught.value)
    assert "clock-gating cell GATE_ONLY_WHEN in %s has no unconditional rise and fall arc" % source in str(caught.value)
    assert not os.listdir(str(tmp_path))


def test_gate_that_cannot_be_parsed_is_refused(tmp_path):
    with open(case("gates.lib")) as stream:
        text = stream.read()
    cut = tmp_path / "cut.lib"
    cut.write_text(text[:text.rindex("timing ()", 0, text.index("cell (PLAIN_AND)"))])
    with pytest.raises(ScanError) as caught:
        clockgates.timing_libraries([str(cut)], str(tmp_path / "liberty"))
    print("refused:", caught.value)
    assert "cannot be parsed for the groups of cell GATE_OPEN_WHEN" in str(caught.value)


def test_conditions_that_hold_with_the_enable():
    cases = {"(ENA) + (!ENA * SE)": True, "ENA | SE": True, "ENA SE'": False, "!ENA * !SE": False,
             "ENA ^ SE": False, "(ENA & 1) + 0": True}
    for text, expected in cases.items():
        found = clockgates.Condition(text).holds_with("ENA")
        print("%-22s holds with ENA at 1: %s" % (text, found))
        assert found == expected
    with pytest.raises(clockgates.Unparsed):
        clockgates.Condition("ENA * (SE")
