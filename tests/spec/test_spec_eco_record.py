"""Clock nets and router violations in the ECO record"""

import json
import re

import pytest

CHANGE_KINDS = {"rerouted", "routed", "unrouted", "new", "removed"}

# the trees of prestitched.v from their sinks back to the clock muxes, and the nets into the muxes
CLOCK_NETS = {"pix_ck", "pix_root", "bus_ck", "bus_root", "pix_clk", "bus_clk", "test_clk", "tm_n", "test_mode"}

pytestmark = pytest.mark.runs("eco:valid", "eco:clock_tap")


def record_of(jobs, label):
    run = jobs.get("eco:" + label)
    assert run.code == 0, run.describe()
    with open(run.path("eco_record.json")) as handle:
        record = json.load(handle)
    with open(run.path("eco_report.txt")) as handle:
        text = handle.read()
    return run, record, text


@pytest.mark.parametrize("label", ["valid", "clock_tap"])
def test_eco_record_has_the_specified_fields(label, jobs, report):
    run, record, text = record_of(jobs, label)
    clock = record["clock"]
    report("%s: %d router violations, clock nets %s, held %s, edited %s, changed %s, changed without an edit %s"
           % (label, record["drc_violations"], clock["clock_nets"], clock["held"], clock["edited"],
              clock["changed"], clock["changed_unedited"]))
    for key in ("drc_violations", "clock", "changed_nets", "new_cells_moved", "new_cells_on_clock_wires"):
        assert key in record, "eco_record.json has no %s" % key
    for key in ("clock_nets", "held", "edited", "changed", "changed_count", "changed_unedited"):
        assert key in clock, "the clock part has no %s" % key
    assert isinstance(record["drc_violations"], int) and record["drc_violations"] >= 0
    assert clock["changed_count"] == len(clock["changed"])
    assert sorted(clock["changed_unedited"]) == sorted(set(clock["changed"]) - set(clock["edited"]))

    # the record may give the clock nets found and held as names or as counts
    if isinstance(clock["clock_nets"], int):
        assert clock["clock_nets"] == len(CLOCK_NETS)
        assert clock["held"] + len(clock["edited"]) == clock["clock_nets"]
    else:
        assert set(clock["clock_nets"]) == CLOCK_NETS
        assert set(clock["held"]) == CLOCK_NETS - set(clock["edited"])
    assert set(clock["edited"]) <= CLOCK_NETS and set(clock["changed"]) <= CLOCK_NETS

    # every changed net says how
    changed = record["changed_nets"]
    entries = changed.items() if isinstance(changed, dict) else [(item.get("net"), item) for item in changed]
    for net, entry in entries:
        kinds = {entry} if isinstance(entry, str) else {key for key in CHANGE_KINDS if entry.get(key) or
                                                        entry.get("change") == key or entry.get("kind") == key}
        assert len(kinds & CHANGE_KINDS) == 1, "net %s changed in no single way: %s" % (net, entry)

    # the report gives the same violation count and a clock section
    assert "Clock nets" in text
    numbers = [int(value) for value in re.findall(r"(?im)^.*(?:DRC|violation)\D*(\d+)\s*$", text)]
    report("%s: violation counts in eco_report.txt %s" % (label, numbers))
    assert record["drc_violations"] in numbers


def test_eco_without_clock_edits_keeps_every_clock_route(jobs, report):
    run, record, text = record_of(jobs, "valid")
    clock = record["clock"]
    assert clock["edited"] == []
    assert clock["changed_unedited"] == [], "clock nets rerouted though no edit names them"
    assert clock["changed"] == []


def test_eco_report_names_the_clock_nets_found_and_held(jobs, report):
    run, record, text = record_of(jobs, "valid")
    section = text.split("Clock nets", 1)[1].split("\n\n", 1)[0]
    named = {net for net in CLOCK_NETS if re.search(r"(?m)^\s*%s\s*$" % re.escape(net), section)}
    report("Clock nets section names %s of %s" % (sorted(named), sorted(CLOCK_NETS)))
    assert named == CLOCK_NETS


def test_edited_clock_net_is_reported_as_edited(jobs, report):
    run, record, text = record_of(jobs, "clock_tap")
    clock = record["clock"]
    assert clock["edited"] == ["pix_ck"]
    assert "pix_ck" in clock["changed"], "the clock net that gained a load was not rerouted"
    assert "pix_ck" not in clock["changed_unedited"]
    assert clock["changed_unedited"] == []
    section = text.split("Clock nets", 1)[1]
    report("Clock nets section: %s" % " / ".join(line.strip() for line in section.splitlines()[:12] if line.strip()))
    marked = [line for line in section.splitlines() if "pix_ck" in line]
    assert marked, "the changed clock net pix_ck is not named"
    assert not any(word in line for line in marked for word in ("not edited", "unedited", "no edit")), marked
    moved = record["new_cells_moved"] + record["new_cells_on_clock_wires"]
    names = [item if isinstance(item, str) else item.get("inst") for item in moved]
    assert set(names) <= {"clock_tap_0"}
