# Scan check tests

import json
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "checks")
WORK = os.path.join(ROOT, "build", "checks", "tests")
MAKE_ODB = os.path.join(ROOT, "tests", "checks", "make_odb.tcl")
NETLISTS = {"good": "scan_case", "good_stitched": "scan_case", "open": "scan_case", "no_latch": "scan_case",
            "rise_fall": "scan_case", "two_latch": "scan_case", "inverters": "scan_case",
            "same_tree_latch": "scan_case", "x_enable": "scan_case", "inverted_clock": "scan_case",
            "tool_cells": "scan_case", "other": "scan_other"}


def case(name):
    return os.path.join(CASES, name)


def scanchecks(*arguments, environment=None):
    call = [sys.executable, "-m", "scanchecks"] + list(arguments)
    print("running", " ".join(call), flush=True)
    result = subprocess.run(call, cwd=ROOT, capture_output=True, text=True, timeout=600, env=environment)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="session")
def databases():
    os.makedirs(WORK, exist_ok=True)
    made = {}
    for name, top in NETLISTS.items():
        target = os.path.join(WORK, f"{name}.odb")
        if os.path.exists(target):
            os.remove(target)
        environment = dict(os.environ, CASE_VERILOG=case(f"{name}.v"), CASE_TOP=top, CASE_ODB=target)
        print(f"building {target}", flush=True)
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", MAKE_ODB], cwd=WORK,
                                env=environment, capture_output=True, text=True, timeout=300)
        assert result.returncode == 0 and os.path.isfile(target), result.stdout + result.stderr
        made[name] = target
    return made


def out(name):
    return os.path.join(WORK, name)


def trace(databases, name, spec="chains.yaml", scandef=None, folder=None):
    arguments = ["trace", "--db", databases[name], "--chain-spec", case(spec), "--out", out(folder or name)]
    if scandef:
        arguments += ["--scandef", case(scandef)]
    return scanchecks(*arguments)


def flush(databases, name, folder=None):
    folder = out(folder or name)
    return scanchecks("flush", "--db", databases[name], "--trace", os.path.join(folder, "trace.json"),
                      "--out", folder)


def count(databases, name):
    return scanchecks("count", "--db", databases[name], "--stitched", databases["good_stitched"],
                      "--chain-spec", case("chains.yaml"), "--out", out(f"count_{name}"))


# good case

def test_good_case_passes_trace_with_scandef(databases):
    code, text = trace(databases, "good", scandef="good.def")
    assert code == 0
    assert "SCANDEF matches" in text


def test_good_case_passes_flush(databases):
    trace(databases, "good")
    code, text = flush(databases, "good")
    assert code == 0
    assert "chain0: 5 elements shift through" in text


def test_good_case_passes_all(databases):
    code, text = scanchecks("all", "--db", databases["good"], "--chain-spec", case("chains.yaml"),
                            "--scandef", case("good.def"), "--stitched", databases["good_stitched"],
                            "--out", out("all_good"))
    assert code == 0
    assert "trace pass, flush pass, count pass" in text


def test_trace_without_scandef_says_not_applicable(databases):
    code, text = trace(databases, "good", folder="good_no_scandef")
    assert code == 0
    assert "SCANDEF not applicable" in text


def test_net_named_like_an_instance_still_flushes(databases):
    clash = os.path.join(WORK, "good_clash.odb")
    if os.path.exists(clash):
        os.remove(clash)
    result = subprocess.run(["openroad", "-python", "-exit", "-no_splash",
                             os.path.join(ROOT, "tests", "checks", "rename_net.py"),
                             databases["good"], "tie_lo", "u_tie_lo", clash],
                            cwd=WORK, capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    databases = dict(databases, good_clash=clash)
    code, _ = trace(databases, "good_clash")
    assert code == 0
    code, text = flush(databases, "good_clash")
    assert code == 0
    with open(os.path.join(out("good_clash"), "flush_write.log")) as handle:
        assert "net u_tie_lo written as u_tie_lo_net0" in handle.read()


# broken chains

def test_open_chain_fails_trace_and_flush(databases):
    code, text = trace(databases, "open")
    assert code == 1
    assert "open: the path from QN of u_pix_last" in text
    assert "2 scan elements are on no chain" in text
    code, text = flush(databases, "open")
    assert code == 1
    assert "chain0: not simulated" in text


def test_rising_to_falling_hop_fails_trace_and_flush_depth(databases):
    code, text = trace(databases, "rise_fall")
    assert code == 1
    assert "rising-to-falling hop u_cfg_b -> u_cfg_c" in text
    code, text = flush(databases, "rise_fall")
    assert code == 1
    assert "chain1: shift depth 2" in text
    assert "3 elements are traced" in text


def test_inverted_clock_turns_a_rising_element_falling(databases):
    code, text = trace(databases, "inverted_clock")
    assert code == 1
    assert "rising-to-falling hop u_cfg_b -> u_cfg_c" in text
    code, text = flush(databases, "inverted_clock")
    assert code == 1
    assert "chain1: shift depth 2" in text


def test_missing_lockup_latch_fails_trace(databases):
    code, text = trace(databases, "no_latch")
    assert code == 1
    assert "tree change without a lockup latch" in text


def test_extra_latch_fails_trace_and_flush_depth(databases):
    code, text = trace(databases, "two_latch")
    assert code == 1
    assert "2 latches on the hop" in text
    code, text = flush(databases, "two_latch")
    assert code == 1
    assert "chain0: shift depth 6" in text


def test_chain_two_elements_too_long_fails_trace(databases):
    code, text = trace(databases, "good", spec="chains_long.yaml", folder="good_long")
    assert code == 1
    assert "length 5 is not within one of the target 3" in text


def test_unknown_scan_out_value_fails_flush(databases):
    code, _ = trace(databases, "x_enable")
    assert code == 0
    code, text = flush(databases, "x_enable")
    assert code == 1
    assert "unknown value 'x' at scan_out[1]" in text


# SCANDEF comparison

def test_scandef_with_reversed_ordered_segment_fails(databases):
    code, text = trace(databases, "good", scandef="order.def", folder="good_order")
    assert code == 1
    assert "ORDERED segment" in text


def test_scandef_with_moved_element_fails(databases):
    code, text = trace(databases, "good", scandef="members.def", folder="good_members")
    assert code == 1
    assert "chain0_p1: 1 traced elements are not in the piece (u_pix_last)" in text
    assert "chain0_p2: 1 listed elements are not in the traced piece (u_pix_last)" in text


def test_scandef_with_unknown_statement_cannot_run(databases):
    code, text = trace(databases, "good", scandef="syntax.def", folder="good_syntax")
    assert code == 2
    assert "unsupported option 'FROZEN'" in text


# hold-cell count

def test_count_finds_the_added_hold_buffer(databases):
    code, text = count(databases, "good")
    assert code == 0
    assert "1 hold cells on scan paths (1 buffers, 0 delay cells, 0 inverter pairs" in text


def test_count_pairs_inverters_and_counts_a_lone_one(databases):
    code, text = count(databases, "inverters")
    assert code == 0
    assert "3 hold cells on scan paths (1 buffers, 0 delay cells, 1 inverter pairs, 1 odd inverters" in text
    code, _ = trace(databases, "inverters")
    assert code == 0
    code, text = flush(databases, "inverters")
    assert code == 0


def test_count_includes_a_same_tree_latch(databases):
    code, text = count(databases, "same_tree_latch")
    assert code == 0
    assert "1 same tree latches" in text
    code, text = trace(databases, "same_tree_latch")
    assert code == 0
    assert "same-tree latch u_lockup_same" in text


def test_second_count_takes_stock_hold_and_tool_cells_by_name(databases):
    code, text = count(databases, "tool_cells")
    assert code == 0
    assert "5 hold cells on scan paths (3 buffers, 2 delay cells" in text
    assert "second count 3 (1 stock hold repair, 2 tool cells, 0 same tree latches)" in text
    with open(os.path.join(out("count_tool_cells"), "count.json")) as handle:
        result = json.load(handle)
    first = sorted(item["inst"] for item in result["instances"])
    assert first == ["hold12", "miskolc_r1_hold_0", "rebuffer7", "u_hold0", "wire5"]
    second = {item["inst"]: item for item in result["second_count"]["instances"]}
    assert sorted(second) == ["hold12", "miskolc_r1_hold_0", "miskolc_repair1_slew_0"]
    assert second["hold12"]["rule"] == "stock_hold_repair"
    assert second["miskolc_repair1_slew_0"]["rule"] == "tool_cells"
    assert second["miskolc_repair1_slew_0"]["scan_only"] is False
    with open(os.path.join(out("count_tool_cells"), "count.txt")) as handle:
        report = handle.read()
    assert "Second count (stock hold repair, tool cells, same-tree latches)" in report


def test_second_count_keeps_same_tree_latches(databases):
    code, text = count(databases, "same_tree_latch")
    assert code == 0
    assert "second count 1 (0 stock hold repair, 0 tool cells, 1 same tree latches)" in text


def test_count_refuses_a_stitched_database_of_another_design(databases):
    code, text = scanchecks("count", "--db", databases["good"], "--stitched", databases["other"],
                            "--chain-spec", case("chains.yaml"), "--out", out("count_other"))
    assert code == 2
    assert "the stitched database holds scan_other" in text


# checks that cannot run

def test_missing_database_fails_every_check(databases):
    missing = os.path.join(WORK, "missing.odb")
    code, _ = scanchecks("trace", "--db", missing, "--chain-spec", case("chains.yaml"), "--out", out("missing"))
    assert code == 2
    trace(databases, "good", folder="missing_flush")
    code, _ = scanchecks("flush", "--db", missing, "--trace", os.path.join(out("missing_flush"), "trace.json"),
                         "--out", out("missing"))
    assert code == 2
    code, _ = scanchecks("count", "--db", missing, "--stitched", databases["good_stitched"],
                         "--chain-spec", case("chains.yaml"), "--out", out("missing"))
    assert code == 2


def test_unreadable_database_fails_trace(databases):
    broken = os.path.join(WORK, "broken.odb")
    with open(broken, "w") as handle:
        handle.write("not a database\n")
    code, text = scanchecks("trace", "--db", broken, "--chain-spec", case("chains.yaml"), "--out", out("broken"))
    assert code == 2
    assert "openroad exited with" in text


def test_trace_of_another_database_fails_flush(databases):
    trace(databases, "good", folder="good_for_other")
    code, text = scanchecks("flush", "--db", databases["inverters"], "--trace",
                            os.path.join(out("good_for_other"), "trace.json"), "--out", out("good_for_other"))
    assert code == 2
    assert "traces" in text


def test_missing_simulator_fails_flush(databases):
    trace(databases, "good", folder="no_simulator")
    tools = os.path.join(WORK, "tools_without_simulator")
    os.makedirs(tools, exist_ok=True)
    link = os.path.join(tools, "openroad")
    if not os.path.exists(link):
        os.symlink(shutil.which("openroad"), link)
    environment = dict(os.environ, PATH=tools)
    code, text = scanchecks("flush", "--db", databases["good"], "--trace",
                            os.path.join(out("no_simulator"), "trace.json"), "--out", out("no_simulator"),
                            environment=environment)
    assert code == 2
    assert "iverilog or vvp is not on PATH" in text


def test_chain_spec_with_unknown_key_cannot_run(databases):
    code, text = trace(databases, "good", spec="chains_unknown_key.yaml", folder="good_unknown_key")
    assert code == 2
    assert "unknown keys ['scan_clock']" in text
