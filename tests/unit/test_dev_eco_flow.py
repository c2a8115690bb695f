"""ECO, extraction and hold repair through OpenROAD"""

import copy
import glob
import json
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "src"))

from miskolc_scan import rounds  # noqa: E402
from miskolc_scan.errors import ScanError  # noqa: E402
from miskolc_scan.settings import Settings  # noqa: E402

CORE = os.path.join(ROOT, "tests", "cases", "core")
SPEC = os.path.join(ROOT, "tests", "cases", "spec")
CASES = os.path.join(ROOT, "tests", "cases", "eco")
WORK = os.path.join(ROOT, "build", "eco", "test_dev_eco_flow")
TOOL = os.path.join(ROOT, "bin", "miskolc-scan")
LIBRARY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
THREADS = os.environ.get("MISKOLC_TEST_THREADS", "3")


def run(command, expect=0, cwd=WORK):
    print("running:", " ".join(command), flush=True)
    environment = dict(os.environ, TMPDIR="/tmp")
    process = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=cwd,
                             env=environment)
    print(process.stdout[-4000:])
    assert process.returncode == expect, "exit code %d" % process.returncode
    return process.stdout


def openroad(script, *args):
    return run(["openroad", "-python", "-no_splash", "-threads", THREADS, "-exit", script] + list(args))


def libraries(corner, tag):
    result = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(os.path.join(LIBRARY, "asap7sc7p5t_%s_%s_%s_nldm_*.lib*" % (group, vt, tag))))
            assert found, "no %s %s %s Liberty in the kit" % (group, vt, tag)
            result.append("%s=%s" % (corner, found[0]))
    return result


def spef_nets(path):
    with open(path) as stream:
        return sum(1 for line in stream if line.startswith("*D_NET "))


@pytest.fixture(scope="module")
def work():
    assert shutil.which("openroad"), "openroad must be on PATH"
    if os.path.isdir(WORK):
        shutil.rmtree(WORK)
    os.makedirs(WORK)
    return WORK


# the small netlist, routed, with all three flavors read

@pytest.fixture(scope="module")
def core(work):
    folder = os.path.join(work, "core")
    os.makedirs(folder)
    run(["openroad", "-python", "-no_splash", "-threads", THREADS, "-exit", os.path.join(CORE, "place_tiny.py"),
         folder])
    stitch = [TOOL, "stitch", "--db", os.path.join(folder, "placed.odb"),
              "--chain-spec", os.path.join(CORE, "tiny_chains.yaml"), "--sdc", os.path.join(CORE, "tiny_shift.sdc"),
              "--out", os.path.join(folder, "stitch"), "--threads", THREADS]
    for name in ("asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"):
        stitch += ["--lib", os.path.join(LIBRARY, name)]
    run(stitch)
    openroad(os.path.join(CORE, "route_tiny.py"), os.path.join(folder, "stitch", "stitched.odb"),
             os.path.join(folder, "routed.odb"))
    openroad(os.path.join(CASES, "add_flavors.py"), os.path.join(folder, "routed.odb"),
             os.path.join(folder, "mixed.odb"))
    return folder


def test_eco_fills_around_every_flavor(core):
    out = os.path.join(core, "eco_mixed")
    run([TOOL, "eco", "--db", os.path.join(core, "mixed.odb"), "--edits", os.path.join(CASES, "tiny_mixed_vt.json"),
         "--out", out, "--threads", THREADS])
    summary = json.load(open(os.path.join(out, "work", "eco_summary.json")))
    print("fill masters:", summary["fill_masters"])
    for tag in ("R", "L", "SL"):
        assert "FILLERxp5_ASAP7_75t_%s" % tag in summary["fill_masters"]
    assert summary["drc_violations"] == 0
    output = openroad(os.path.join(CASES, "check_layout.py"), os.path.join(out, "eco.odb"))
    assert "check_layout: placement legal" in output


def test_eco_writes_one_spef_per_corner(core):
    out = os.path.join(core, "eco_mixed")
    report = open(os.path.join(out, "eco_report.txt")).read()
    print(report)
    assert "Extraction" in report
    counts = {corner: spef_nets(os.path.join(out, "%s.spef" % corner)) for corner in ("slow", "fast")}
    print("SPEF nets:", counts)
    assert counts["slow"] == counts["fast"] > 40


def test_eco_refuses_an_extracted_database(core):
    extracted = os.path.join(core, "extracted.odb")
    openroad(os.path.join(CASES, "extract_in_place.py"), os.path.join(core, "routed.odb"), extracted)
    out = os.path.join(core, "eco_extracted")
    output = run([TOOL, "eco", "--db", extracted, "--edits", os.path.join(CORE, "tiny_empty_edits.json"),
                  "--reroute-nets", os.path.join(CORE, "tiny_reroute_nets.txt"), "--out", out,
                  "--threads", THREADS], expect=1)
    assert "miskolc-scan: error:" in output and "has been through extract_parasitics" in output
    assert not os.path.exists(os.path.join(out, "eco.odb"))


# repair edits on the small netlist

def core_hops(core):
    from miskolc_scan.chainspec import load_chain_spec
    from miskolc_scan.launch import run_odb
    from miskolc_scan.netlist import load_netlist
    from miskolc_scan.scandef import read_scandef
    from miskolc_scan.snapshot import ScanView

    folder = os.path.join(core, "dump")
    os.makedirs(folder, exist_ok=True)
    run_odb("dump.py", {"db": os.path.join(core, "routed.odb"), "netlist": os.path.join(folder, "netlist.json")},
            folder, 1, print)
    netlist = load_netlist(os.path.join(folder, "netlist.json"))
    chain_spec = load_chain_spec(os.path.join(CORE, "tiny_chains.yaml"))
    chains = read_scandef(os.path.join(core, "stitch", "scan.def")).chains(chain_spec)
    view = ScanView(netlist, chains, chain_spec, Settings())
    hops = {}
    for hop in view.hops():
        hops[(hop.driver.name, hop.load.name)] = {
            "chain": hop.chain, "piece": hop.piece, "driver": hop.driver.name, "load": hop.load.name,
            "driver_kind": hop.driver.kind, "load_kind": hop.load.kind, "load_pin": hop.load_pin,
            "load_net": hop.load_net, "cells": [{"inst": cell.inst} for cell in hop.cells]}
    return netlist, hops


def repair(hop, index, master="HB1xp67_ASAP7_75t_R"):
    name = "miskolc_repair1_hold_%d" % index
    return rounds.Repair(hop, master, name, name + "_y", 20.0, 20.0, {"slow": 30.0, "fast": -4.0},
                         {"slow": 900.0, "fast": 950.0}, None)


def test_repair_edits_keep_every_chain_whole(core):
    netlist, hops = core_hops(core)
    inner = next(hop for hop in hops.values() if hop["load_kind"] != "port" and not hop["cells"]
                 and not netlist.instances[hop["load"]].dont_touch)
    last = next(hop for hop in hops.values() if hop["load_kind"] == "port")
    print("repairing", inner["driver"], "->", inner["load"], "and", last["driver"], "->", last["load"])
    edit_list = rounds.repair_edits(netlist.design, [repair(inner, 0), repair(last, 1)], netlist)
    ops = [edit["op"] for edit in edit_list.edits]
    assert ops == ["create_net", "add_cell", "connect", "connect", "connect"] + \
                  ["create_net", "add_cell", "connect", "connect", "connect_port"]
    assert edit_list.step == "repair"
    assert edit_list.edits[4] == dict(edit_list.edits[4], inst=inner["load"], from_net=inner["load_net"],
                                      to_net="miskolc_repair1_hold_0_y")

    # apply them and trace the chains through the new cells
    path = os.path.join(core, "repair_edits.json")
    from miskolc_scan.edits import write_edit_list
    write_edit_list(edit_list, path)
    out = os.path.join(core, "eco_repair")
    run([TOOL, "eco", "--db", os.path.join(core, "routed.odb"), "--edits", path, "--out", out,
         "--threads", THREADS])
    output = run([TOOL, "trace", "trace", "--db", os.path.join(out, "eco.odb"),
                  "--chain-spec", os.path.join(CORE, "tiny_chains.yaml"),
                  "--scandef", os.path.join(core, "stitch", "scan.def"), "--out", os.path.join(core, "trace_repair")])
    assert "PASS" in output


def test_repair_edits_on_a_stale_netlist_are_refused(core):
    netlist, hops = core_hops(core)
    inner = dict(next(hop for hop in hops.values() if hop["load_kind"] != "port"))
    inner["load_net"] = "no_such_net"
    with pytest.raises(ScanError) as error:
        rounds.repair_edits(netlist.design, [repair(inner, 0)], netlist)
    print(error.value)
    assert "precondition" in str(error.value)


# hold repair decisions on a timed block

@pytest.fixture(scope="module")
def timed(work):
    folder = os.path.join(work, "prestitched")
    os.makedirs(folder)
    openroad(os.path.join(SPEC, "place.py"), "prestitched", os.path.join(folder, "placed.odb"))
    openroad(os.path.join(SPEC, "route.py"), os.path.join(folder, "placed.odb"), folder)
    return folder


def close_arguments(folder, shift_sdc, out):
    argv = ["--db", os.path.join(folder, "routed.odb"), "--scandef", os.path.join(SPEC, "prestitched.def"),
            "--chain-spec", os.path.join(SPEC, "prestitched_chains.yaml"), "--func-sdc", os.path.join(SPEC, "func.sdc"),
            "--shift-sdc", shift_sdc, "--spef", "slow=%s" % os.path.join(folder, "slow.spef"),
            "--spef", "fast=%s" % os.path.join(folder, "fast.spef"), "--out", out, "--threads", THREADS]
    for item in libraries("slow", "SS") + libraries("fast", "FF"):
        argv += ["--lib", item]
    return argv


@pytest.fixture(scope="module")
def tight(timed):
    out = os.path.join(timed, "tight")
    os.makedirs(out)
    args = rounds.parse_arguments(close_arguments(timed, os.path.join(CASES, "shift_tight_hold.sdc"), out))
    state = rounds.State("input", out, args.db, dict(args.spef), args.scandef)
    snapshot, netlist = rounds.time_state(args, state, Settings(), rounds.Record())
    return args, out, snapshot, netlist


def test_every_miss_gets_a_hold_cell_that_fits(tight):
    _, _, snapshot, netlist = tight
    missing = rounds.misses(snapshot)
    print("misses:", [(hop["driver"], hop["load"]) for hop in missing])
    assert len(missing) >= 2
    plan = rounds.plan_repairs(snapshot, netlist, snapshot, Settings(), 1)
    assert len(plan.repairs) == len(missing) and not plan.unfixable
    for item in plan.repairs:
        assert item.master == "HB1xp67_ASAP7_75t_R"
        assert item.candidate.setup_after["slow"] >= Settings().setup_margin_ps


def test_a_cell_that_breaks_shift_setup_is_not_added(tight):
    _, _, snapshot, netlist = tight
    settings = Settings(setup_margin_ps=5000.0)
    plan = rounds.plan_repairs(snapshot, netlist, snapshot, settings, 1)
    assert not plan.repairs and plan.unfixable
    for record in plan.unfixable:
        print(record["detail"])
        assert record["reason"] == "after_final_eco"
        assert "smallest hold cell" in record["detail"] and record["slack_ps"] < 0


def test_a_dont_touch_hop_is_listed(tight):
    _, _, snapshot, netlist = tight
    changed = copy.deepcopy(snapshot)
    first = rounds.misses(changed)[0]
    changed["elements"][first["load"]]["dont_touch"] = True
    plan = rounds.plan_repairs(changed, netlist, changed, Settings(), 1)
    reasons = {(record["driver"], record["load"]): record["reason"] for record in plan.unfixable}
    touching = {(hop["driver"], hop["load"]) for hop in rounds.misses(changed) if first["load"] in hop.values()}
    print("hops at the dont-touch element:", sorted(touching))
    assert reasons == {key: "dont_touch" for key in touching}
    assert len(plan.repairs) == len(rounds.misses(changed)) - len(touching)


def test_one_repair_eco_repairs_and_lists_what_is_left(tight):
    args, out, snapshot, _ = tight
    record = rounds.Record()
    state = rounds.State("input", out, args.db, dict(args.spef), args.scandef, snapshot)
    state, final, plan, before, measured = rounds.repair(args, state, Settings(), snapshot, out, record)
    print(rounds.report_text(final["design"], record, snapshot, final, [], Settings(), 0.0, measured, plan))
    assert state.label == "repair1" and len(record.ecos) == 1
    assert record.loops[0]["misses"] >= 2
    left = rounds.misses(final)
    print("misses after the repair ECO:", [(hop["driver"], hop["load"]) for hop in left])
    assert len(left) < record.loops[0]["misses"]
    records = rounds.leftover(plan, final, True)
    assert sorted((item["driver"], item["load"]) for item in records) == sorted(
        (hop["driver"], hop["load"]) for hop in left)
    assert all(item["reason"] == "after_final_eco" and "local repair ECO" in item["detail"] for item in records)


def test_misses_left_without_a_repair_eco_are_listed(tight):
    args, out, snapshot, netlist = tight
    plan = rounds.plan_repairs(snapshot, netlist, snapshot, Settings(), 1)
    records = rounds.leftover(plan, snapshot, False)
    assert len(records) == len(rounds.misses(snapshot))
    for record in records:
        print(record)
        assert record["reason"] == "after_final_eco" and "no local repair ECO ran" in record["detail"]
        assert record["setup_slow_ps"] > 0 and record["hold_fast_ps"] is not None


def test_close_end_to_end(timed):
    out = os.path.join(timed, "close")
    run([TOOL, "close"] + close_arguments(timed, os.path.join(SPEC, "shift.sdc"), out))
    for name in ("final.odb", "scan.def", "close_report.txt", "unfixed.json", "round1/snapshot.json",
                 "round1/reorder_report.json"):
        assert os.path.exists(os.path.join(out, name)), name
    report = open(os.path.join(out, "close_report.txt")).read()
    print(report)
    for heading in ("Steps", "Edits per round", "Vt swaps", "ECO time against nets touched", "Local repair ECO",
                    "Functional load trials", "Guard error after round 1",
                    "Timing against the first snapshot", "Time per step"):
        assert heading in report
    assert json.load(open(os.path.join(out, "unfixed.json"))) == []
