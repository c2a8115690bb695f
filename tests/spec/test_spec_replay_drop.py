"""Replay refusals on a netlist drop"""

import os

import pytest

# Each entry must appear in the first error line; a tuple needs any one of its words.
REFUSALS = {
    "wrong_design": ["SCANDEF is for design two_trees, the database holds sync"],
    "no_test_clock": ["defines no clock on test clock port test_clk"],
    "latch_master": ["lockup latch master DLLx9_ASAP7_75t_R is unknown to the database"],
    "repartition": ["synchronizer segment of sync_1", "no longer lies in one partition"],
    "dont_touch_cleared": ["dont-touch segment of", "keep_reg", "holds no dont-touch element in the new drop"],
    "kindless_synchronizer": ["fixed segment of sync_1", ("records no kind", "no kind in the SCANDEF")],
    "kindless_dont_touch": ["fixed segment of", "keep_reg", ("records no kind", "no kind in the SCANDEF")],
    "spec_before_segment": ["the chain spec has changed", "chain0", "had a target of 11 and now has 12"],
    "segment_before_balance": ["synchronizer segment of sync_1", "sync_2"],
}

# a later case that the first one must hide
HIDDEN = {
    "spec_before_segment": "segment",
    "segment_before_balance": "no legal balance",
}

pytestmark = pytest.mark.runs(*["drop:" + label for label in REFUSALS])

# A miss listed in the README's known issues: replay takes the lone first
# stage left of a kindless synchronizer segment for a stage, so it names the
# lost member rather than the missing kind.
KINDLESS_MISS = pytest.mark.xfail(strict=True, reason="replay names a lost member of a kindless segment "
                                  "whose lone first stage it takes for a synchronizer stage")


def labels(names):
    return [pytest.param(name, marks=KINDLESS_MISS) if name == "kindless_synchronizer" else name for name in names]


def names_case(line, names):
    return all(any(word in line for word in name) if isinstance(name, tuple) else name in line for name in names)


@pytest.mark.parametrize("label", labels(sorted(REFUSALS)))
def test_replay_refuses_the_drop_naming_the_first_case(label, jobs, report):
    run = jobs.get("drop:" + label)
    errors = run.error_lines()
    report("replay %s: exit %s, messages %s" % (label, run.code, errors))
    assert run.code not in (0, "timeout"), run.describe()
    assert errors, run.describe()
    assert names_case(errors[0], REFUSALS[label]), "the message does not name %s" % (REFUSALS[label],)
    if label in HIDDEN:
        assert HIDDEN[label] not in errors[0], "a later case is named before the first"


@pytest.mark.parametrize("label", sorted(REFUSALS))
def test_refused_replay_leaves_the_design_untouched(label, jobs, report):
    run = jobs.get("drop:" + label)
    report("replay %s: inputs changed %s, databases written %s" % (label, run.changed_inputs(), run.databases()))
    assert run.changed_inputs() == []
    assert run.databases() == []
    for name in ("scan.def", "stitch_edits.json"):
        assert not os.path.exists(run.path(name)), "a refused replay wrote %s" % name


@pytest.mark.parametrize("label", labels(["repartition", "dont_touch_cleared", "kindless_synchronizer",
                                          "kindless_dont_touch", "segment_before_balance"]))
def test_refused_replay_reports_what_it_found(label, jobs, report):
    run = jobs.get("drop:" + label)
    with open(run.path("replay_report.txt")) as handle:
        text = handle.read()
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    report("replay_report.txt of %s: %s" % (label, " / ".join(lines[-4:])))
    assert any(names_case(line, REFUSALS[label]) for line in lines), "the report does not hold the refusal"
