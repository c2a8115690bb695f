"""A new cell on a clock wire, through the ECO on the routed reduced block"""

import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "src"))

from miskolc_scan.edits import EditList, write_edit_list  # noqa: E402

BLOCK = "image_pipeline_lite"
ROUTED = os.path.join(ROOT, "build", BLOCK, "tool", "results", "asap7", BLOCK, "base", "6_final.odb")
WORK = os.path.join(ROOT, "build", "eco_clock_test")
MASTER = "HB1xp67_ASAP7_75t_R"
INST = "clock_test_hold_0"
NET = "clock_test_hold_0_y"
HELPER = os.path.join(ROOT, "tests", "eco", "clock_site.py")


def say(message):
    print("[clock hold] %s" % message, flush=True)


def openroad(step, job, tag):
    path = os.path.join(WORK, "%s.json" % tag)
    with open(path, "w") as stream:
        json.dump(job, stream)
    command = ["openroad", "-python", "-no_splash", "-exit", HELPER, step, path]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    for line in result.stdout.splitlines():
        if line.startswith("clock-site:"):
            say(line[len("clock-site:"):].strip())
    assert result.returncode == 0 and os.path.isfile(job["out"]), (
        "%s failed:\n%s%s" % (step, result.stdout[-2000:], result.stderr[-2000:]))
    with open(job["out"]) as stream:
        return json.load(stream)


@pytest.fixture(scope="module")
def outcome():
    # The routed block comes from make e2e-flow, which CI runs before this test.
    if not os.path.isfile(ROUTED):
        pytest.fail("routed database %s is missing; build it with make e2e-flow" % ROUTED)
    os.makedirs(WORK, exist_ok=True)

    # choose a free site under a clock wire
    site = openroad("pick", {"db": ROUTED, "master": MASTER, "out": os.path.join(WORK, "site.json")}, "pick")
    say("target (%.3f, %.3f) um lies on %s" % (site["x_um"], site["y_um"], ", ".join(site["clock_nets"])))

    # a hold cell at that site on the nearest SI net
    edits = EditList(site["design"], "repair", None)
    reason = "directed test: a hold cell placed on a clock wire"
    edits.add("create_net", reason, net=NET)
    edits.add("add_cell", reason, inst=INST, master=MASTER, x_um=site["x_um"], y_um=site["y_um"])
    edits.add("connect", reason, inst=INST, pin="A", from_net=None, to_net=site["si_net"])
    edits.add("connect", reason, inst=INST, pin="Y", from_net=None, to_net=NET)
    edits.add("connect", reason, inst=site["si_inst"], pin="SI", from_net=site["si_net"], to_net=NET)
    edits_path = os.path.join(WORK, "edits.json")
    write_edit_list(edits, edits_path)

    # run the ECO
    out = os.path.join(WORK, "eco")
    environment = dict(os.environ)
    environment["PYTHONPATH"] = os.path.join(ROOT, "src") + os.pathsep + ROOT
    command = [os.path.join(ROOT, "bin", "miskolc-scan"), "eco", "--db", ROUTED, "--edits", edits_path,
               "--out", out, "--threads", "4"]
    say("running %s" % " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True, env=environment, timeout=1800)
    for line in result.stdout.splitlines():
        say("  " + line)
    assert result.returncode == 0, "eco failed:\n%s" % result.stderr[-3000:]
    with open(os.path.join(out, "eco_record.json")) as stream:
        record = json.load(stream)

    # compare the clock nets independently of the ECO's own record
    check = openroad("check", {"before": ROUTED, "after": os.path.join(out, "eco.odb"), "inst": INST,
                               "out": os.path.join(WORK, "check.json")}, "check")
    with open(os.path.join(out, "eco_report.txt")) as stream:
        report = stream.read()
    return {"site": site, "record": record, "check": check, "report": report}


def test_the_new_cell_goes_to_a_site_clear_of_clock_wires(outcome):
    site, check, record = outcome["site"], outcome["check"], outcome["record"]
    moved = {item["inst"]: item for item in record["new_cells_moved"]}
    say("cell at %s, target site (%d, %d)" % (check["location"], site["x"], site["y"]))
    assert INST in moved, "the ECO did not move the cell off the clock wire: %s" % record["new_cells_moved"]
    assert check["location"] != [site["x"], site["y"]]
    assert check["clear"], "the cell's pins still lie on a clock wire"
    assert INST not in record["new_cells_on_clock_wires"]


def test_every_clock_net_keeps_its_routing(outcome):
    check, record = outcome["check"], outcome["record"]
    say("%d clock nets, changed by the database comparison: %s, by the ECO record: %s"
        % (check["clock_nets"], check["changed"], record["clock"]["changed"]))
    assert check["changed"] == []
    assert record["clock"]["changed_count"] == 0
    assert record["clock"]["held"] == check["clock_nets"]


def test_the_record_counts_router_violations_and_clock_nets(outcome):
    report, record = outcome["report"], outcome["record"]
    assert isinstance(record["drc_violations"], int)
    assert "Clock nets" in report and "routing changed" in report
    say("router violations after the ECO: %d" % record["drc_violations"])
