"""A net retried after DRT-1231, through the ECO step on the routed reduced block"""

import json
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "src"))

from miskolc_scan.edits import EditList, write_edit_list  # noqa: E402
from miskolc_scan.launch import run_odb  # noqa: E402

BLOCK = "image_pipeline_lite"
ROUTED = os.path.join(ROOT, "build", BLOCK, "tool", "results", "asap7", BLOCK, "base", "6_final.odb")
WORK = os.path.join(ROOT, "build", "eco_retry_test")
HELPER = os.path.join(ROOT, "tests", "eco", "retried_net.py")
THREADS = 4


def say(message):
    print("[retried net] %s" % message, flush=True)


def openroad(step, job, tag):
    path = os.path.join(WORK, "%s.json" % tag)
    with open(path, "w") as stream:
        json.dump(job, stream)
    command = ["openroad", "-python", "-no_splash", "-exit", HELPER, step, path]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    for line in result.stdout.splitlines():
        if line.startswith("retried-net:"):
            say(line[len("retried-net:"):].strip())
    assert result.returncode == 0 and os.path.isfile(job["out"]), (
        "%s failed:\n%s%s" % (step, result.stdout[-2000:], result.stderr[-2000:]))
    with open(job["out"]) as stream:
        return json.load(stream)


@pytest.fixture(scope="module")
def outcome():
    # The routed block comes from make e2e-flow, which CI runs before this test.
    if not os.path.isfile(ROUTED):
        pytest.fail("routed database %s is missing; build it with make e2e-flow" % ROUTED)
    out = os.path.join(WORK, "eco")
    work = os.path.join(out, "work")
    os.makedirs(work, exist_ok=True)
    for name in ("eco.odb", "eco_report.txt", "eco_record.json", os.path.join("work", "eco_summary.json"),
                 os.path.join("work", "eco_no_access.json")):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))

    # choose a routed signal net that no edit touches
    chosen = openroad("pick", {"db": ROUTED, "out": os.path.join(WORK, "pick.json")}, "pick")
    net = chosen["net"]

    # Run the database step as the second attempt of an ECO runs it, with
    # the net in the job's retried_nets and an edit list without edits, so
    # that its wire is the only one destroyed.
    edits = os.path.join(WORK, "edits.json")
    write_edit_list(EditList(chosen["design"], "repair", None), edits)
    job = {
        "db": ROUTED,
        "edits": edits,
        "reroute_nets": [],
        "retried_nets": [net],
        "no_access": os.path.join(work, "eco_no_access.json"),
        "out": os.path.join(out, "eco.odb"),
        "report": os.path.join(out, "eco_report.txt"),
        "summary": os.path.join(work, "eco_summary.json"),
        "record": os.path.join(out, "eco_record.json"),
        "threads": THREADS,
    }
    say("running the eco step on %s with %s retried, %d threads" % (ROUTED, net, THREADS))
    run_odb("eco.py", job, work, THREADS, say)

    with open(job["summary"]) as stream:
        summary = json.load(stream)
    with open(job["report"]) as stream:
        report = stream.read()

    # look at the result apart from the step's own record
    check = openroad("check", {"before": ROUTED, "after": job["out"], "net": net,
                               "out": os.path.join(WORK, "check.json")}, "check")
    return {"net": net, "chosen": chosen, "summary": summary, "report": report, "check": check,
            "no_access": job["no_access"]}


def test_the_retried_net_alone_is_destroyed(outcome):
    summary, net = outcome["summary"], outcome["net"]
    say("summary: %d touched, %d rerouted, %d wires destroyed, retried %s"
        % (summary["nets_touched"], summary["nets_rerouted"], summary["wires_destroyed"], summary["nets_retried"]))
    assert summary["nets_retried"] == [net]
    assert summary["nets_touched"] == 0
    assert summary["nets_rerouted"] == 1
    assert summary["wires_destroyed"] == 1
    assert not os.path.exists(outcome["no_access"])


def test_the_report_counts_the_retried_net(outcome):
    lines = [line for line in outcome["report"].splitlines() if "nets retried (DRT-1231)" in line]
    say("report: %s" % lines)
    assert len(lines) == 1
    assert re.fullmatch(r"\s*nets retried \(DRT-1231\)\s+1", lines[0])


def test_the_retried_net_is_routed_again_to_every_pin(outcome):
    check, chosen = outcome["check"], outcome["chosen"]
    say("%s: %d shapes before, %d after, %s" % (outcome["net"], chosen["shapes"], check["shapes"],
                                                "same shapes" if check["same_shapes"] else "new shapes"))
    assert check["routed"]
    assert check["unreached_pins"] == []


def test_no_other_wire_is_written_again(outcome):
    check, summary, net = outcome["check"], outcome["summary"], outcome["net"]
    others = [name for name in check["rewritten"] if name != net and name not in summary["nets_retried_drc"]]
    say("wires written again: %s (DRC retries %s)" % (check["rewritten"], summary["nets_retried_drc"]))
    assert net in check["rewritten"], "the stored wire of %s is unchanged, so it was not routed again" % net
    assert others == []


def test_the_block_stays_routed_with_the_clock_nets_held(outcome):
    check, summary, chosen = outcome["check"], outcome["summary"], outcome["chosen"]
    say("%d clock nets, %d held by the step, changed %s; %d router violations; unrouted before %d, after %d"
        % (check["clock_nets"], summary["clock"]["held"], check["clock_changed"], summary["drc_violations"],
           len(chosen["unrouted"]), len(check["unrouted"])))
    assert check["unrouted"] == chosen["unrouted"]
    assert check["clock_changed"] == []
    assert summary["clock"]["changed_count"] == 0
    assert summary["clock"]["held"] == check["clock_nets"]
    assert isinstance(summary["drc_violations"], int)
