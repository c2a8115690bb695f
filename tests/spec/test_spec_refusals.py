"""Refusals of every command"""

import os

import pytest

ERROR_PREFIX = "miskolc-scan: error:"
ELEMENTS = ("pf_", "pr_", "br_", "bs_")

STITCH_REFUSALS = {
    "refuse_count": ["19"],
    "refuse_non_scan": ["plain_reg"],
    "refuse_port": ["scan_in[2]"],
    "refuse_no_clock": ["lost_reg"],
    "refuse_stitched": [("SI", "stitched")],
}

REORDER_REFUSALS = {
    "same_spef": [("fast", "slow")],
    "one_spef": ["fast"],
    "no_parasitics": ["pr2"],
    "no_arrival": [ELEMENTS + ("test_clk",)],
    "no_hold_check": ["pr_3"],
    "mismatch": [("pr_2", "pr_3")],
}

# The failing edit may be named by its subject or by its place in the list.
ECO_REFUSALS = {
    "bad_version": ["version"],
    "bad_format": ["format"],
    "pre_create_net": [("pr2", "edit 0")],
    "pre_connect": [("pr_3", "edit 0")],
    "pre_connect_port": [("scan_out[0]", "edit 0")],
    "pre_add_cell": [("pr_4", "edit 0")],
    "pre_add_cell_master": [("BUFx99_ASAP7_75t_R", "edit 0")],
    "pre_remove_cell": [("hold_0", "edit 0")],
    "pre_swap_master": [("pr_2", "edit 0")],
    "pre_swap_master_from": [("pr_2", "edit 0")],
    "pre_remove_net": [("pr2", "edit 0")],
    "whole_list": [("pr2", "edit 5")],
}

REPLAY_REFUSALS = {
    "changed_spec": ["chain0"],
    "changed_port": ["port scan_out[0] of the chain spec is missing"],
    "lost_member": ["sync_1"],
    "gained_member": ["synchronizer segment of sync_1 and sync_2 has gained member sync_3"],
    "dont_touch_removed": ["dont-touch segment", "lost member keep_reg"],
    "dont_touch_gained": ["dont-touch segment", "keep_reg", "has gained member"],
    "count": ["no legal balance exists: 13 scan elements for chain targets that hold 10 to 12"],
}

pytestmark = pytest.mark.runs(
    *["stitch:" + label for label in STITCH_REFUSALS],
    *["reorder:" + label for label in REORDER_REFUSALS],
    *["eco:" + label for label in ECO_REFUSALS],
    *["replay:" + label for label in REPLAY_REFUSALS],
    "replay:same", "replay:macro", "eco:valid")


def names_case(line, names):
    """Every entry must appear in the line; a tuple entry needs any one of its words"""
    return all(any(word in line for word in name) if isinstance(name, tuple) else name in line for name in names)


def check_refused(run, names, report):
    report("%s: exit %s, messages %s" % (run.name, run.code, run.error_lines()))
    assert run.code not in (0, "timeout"), run.describe()
    errors = run.error_lines()
    assert errors, "no line starts with %r\n%s" % (ERROR_PREFIX, run.describe())
    assert any(names_case(line, names) for line in errors), \
        "no error names %s\n%s" % (names, run.describe())
    assert run.changed_inputs() == [], "inputs written: %s" % run.changed_inputs()
    assert run.databases() == [], "output databases written: %s" % run.databases()


@pytest.mark.parametrize("label", sorted(STITCH_REFUSALS))
def test_stitch_refuses_bad_input_and_writes_no_database(label, jobs, report):
    report("stitch %s must be refused naming %s" % (label, STITCH_REFUSALS[label]))
    check_refused(jobs.get("stitch:" + label), STITCH_REFUSALS[label], report)


@pytest.mark.parametrize("label", sorted(REORDER_REFUSALS))
def test_reorder_refuses_bad_input_before_any_decision(label, jobs, report):
    report("reorder %s must be refused naming %s" % (label, REORDER_REFUSALS[label]))
    run = jobs.get("reorder:" + label)
    check_refused(run, REORDER_REFUSALS[label], report)
    for name in ("reorder_edits.json", "scan.def", "unfixed.json"):
        assert not os.path.exists(run.path(name)), "a refused reorder wrote %s" % name


@pytest.mark.parametrize("label", sorted(ECO_REFUSALS))
def test_eco_refuses_bad_edit_list_whole(label, jobs, report):
    report("eco %s must be refused naming %s, with the routed database untouched" % (label, ECO_REFUSALS[label]))
    check_refused(jobs.get("eco:" + label), ECO_REFUSALS[label], report)


def test_eco_accepts_a_list_whose_preconditions_hold(jobs, report):
    report("eco of valid.json, whose every precondition holds, writes eco.odb and leaves its input alone")
    run = jobs.get("eco:valid")
    assert run.code == 0, run.describe()
    assert os.path.exists(run.path("eco.odb"))
    assert run.changed_inputs() == []


@pytest.mark.parametrize("label", sorted(REPLAY_REFUSALS))
def test_replay_refuses_changed_spec_or_segment(label, jobs, report):
    report("replay %s must be refused naming %s" % (label, REPLAY_REFUSALS[label]))
    run = jobs.get("replay:" + label)
    check_refused(run, REPLAY_REFUSALS[label], report)

    # the report holds the refusal and says that no database was written
    with open(run.path("replay_report.txt")) as handle:
        text = handle.read()
    report("replay_report.txt: %s" % " / ".join(line.strip() for line in text.splitlines() if line.strip()))
    assert "Refusals" in text and "No database was written." in text
    assert any(names_case(line, REPLAY_REFUSALS[label]) for line in text.splitlines())


@pytest.mark.runs("stitch:dont_touch")
def test_stitch_scandef_records_the_dont_touch_segment(jobs, report):
    run = jobs.get("stitch:dont_touch")
    assert run.code == 0, run.describe()
    with open(run.path("scan.def")) as handle:
        lines = handle.read().splitlines()
    marked = [index for index, line in enumerate(lines) if line.strip() == "+ ORDERED # segment dont_touch"]
    report("ORDERED statements marked dont_touch at lines %s" % marked)
    assert len(marked) == 1, "\n".join(lines)
    members = []
    for line in lines[marked[0] + 1:]:
        if line.strip().startswith("+"):
            break
        members.append(line.split()[0])
    report("dont-touch segment %s" % " ".join(members))
    assert "keep_reg" in members and len(members) >= 2


def test_replay_of_an_unchanged_drop_succeeds(jobs, report):
    report("replay of the sync netlist on its own SCANDEF and chain spec writes a stitched database")
    run = jobs.get("replay:same")
    assert run.code == 0, run.describe()
    for name in ("stitched.odb", "scan.def", "stitch_edits.json", "replay_report.txt"):
        assert os.path.exists(run.path(name)), "replay wrote no %s" % name
    assert run.changed_inputs() == []



def macro_segments(path):
    """Members of every ORDERED statement marked macro in a SCANDEF"""
    with open(path) as handle:
        lines = handle.read().splitlines()
    segments, current = [], None
    for line in lines:
        words = line.split()
        if line.strip().startswith("+"):
            current = [] if line.strip() == "+ ORDERED # segment macro" else None
            if current is not None:
                segments.append(current)
        elif current is not None and words:
            current.append(words[0])
    return segments


def test_replay_rebuilds_the_macro_segment_around_a_flop_added_beside_the_sram(jobs, report):
    report("replay of the SRAM block onto a drop that adds wd_reg_0 beside the SRAM must succeed")
    run = jobs.get("replay:macro")
    assert run.code == 0, run.describe()
    assert run.changed_inputs() == []
    with open(run.path("replay_report.txt")) as handle:
        text = handle.read()
    counts = dict((line[:34].strip(), line[34:].strip()) for line in text.splitlines() if line.startswith("  "))
    report("kept %s, added %s, macro-adjacent segments rebuilt %s"
           % (counts.get("elements kept in their chain"), counts.get("elements added"),
              counts.get("macro-adjacent segments rebuilt")))
    assert "wd_reg_0 into chain0" in text
    assert int(counts["macro-adjacent segments rebuilt"]) >= 1

    # the stitch's segment of the six pin registers takes the added flop
    before = macro_segments(jobs.get("stitch:macro").path("scan.def"))
    after = macro_segments(run.path("scan.def"))
    report("macro-adjacent segments before %s, after %s" % (before, after))
    assert [len(members) for members in before] == [6] and "wd_reg_0" not in before[0]
    assert [len(members) for members in after] == [7] and "wd_reg_0" in after[0]
    assert [name for name in after[0] if name != "wd_reg_0"] == before[0]
