"""Reorder against the specification"""

import json
import os

import pytest

from scanview import FALL, RISE, base, piece_members

RESULTS = ["main", "guard_30"]

pytestmark = pytest.mark.runs(*["reorder:" + label for label in RESULTS], "routed_netlist:prestitched")


def scandef_order(view, chain):
    """Elements of a chain in SCANDEF order, junctions included"""
    pieces = view.pieces_of(chain)
    listed = piece_members(pieces[0])
    for before, after in zip(pieces, pieces[1:]):
        if after["start"][0] == "pin" and after["start"][2] == "QN":
            listed.append(after["start"][1])
        listed.extend(piece_members(after))
    return listed


def test_reorder_writes_its_files_and_no_database(jobs, report):
    run = jobs.get("reorder:main")
    report("reorder exit %s after %.1f s" % (run.code, run.seconds))
    assert run.code == 0, run.describe()
    for name in ("snapshot.json", "reorder_edits.json", "scan.def", "unfixed.json", "unfixed.txt", "prediction.txt",
                 "reorder_report.json"):
        report("reorder must write %s" % name)
        assert os.path.exists(run.path(name)), "reorder wrote no %s" % name
    assert run.changed_inputs() == []
    assert run.databases() == [], "reorder wrote a database"


def test_reorder_edit_list_has_the_specified_format(reordered, report):
    edits = reordered("main").edits
    report("reorder edit list header: %s" % {key: value for key, value in edits.items() if key != "edits"})
    assert edits["format"] == "miskolc-scan-edits"
    assert edits["version"] == 1
    assert edits["design"] == "prestitched"
    assert edits["step"] == "reorder"
    assert os.path.basename(edits["scandef"]) == "scan.def"
    for edit in edits["edits"]:
        assert isinstance(edit.get("reason"), str) and edit["reason"].strip()


@pytest.mark.parametrize("label", RESULTS)
def test_edit_list_gives_one_complete_order_matching_the_scandef(label, reordered, report):
    view = reordered(label)
    count = len(view.edits["edits"])
    report("%s: %d edits applied to the routed netlist with every precondition checked" % (label, count))
    for chain in view.chains:
        report("%s %s traced: %s" % (label, chain.name, " ".join(name for _, name in chain.stages)))
        assert chain.elements == scandef_order(view, chain)
        assert sorted(chain.elements) == sorted(view.routed_chains[0].elements), "elements lost or added"
        assert abs(len(chain.elements) - chain.target) <= 1
    on_hops = set()
    for chain in view.chains:
        on_hops.update(chain.latches)
        on_hops.update(cell for hop in chain.hops for cell in hop["cells"])
    routed_cells = set()
    for chain in view.routed_chains:
        routed_cells.update(chain.latches)
        routed_cells.update(cell for hop in chain.hops for cell in hop["cells"])
    added = set(view.netlist.instances) - set(view.routed.instances)
    for name in sorted((routed_cells | added) & set(view.netlist.instances)):
        report("%s: scan cell %s (%s) must sit on a hop of the new order"
               % (label, name, view.netlist.master(name)))
        assert name in on_hops, "%s is left off every hop" % name


@pytest.mark.parametrize("label", RESULTS)
def test_edits_are_a_difference_never_a_log_of_moves(label, reordered, report):
    view = reordered(label)
    touched = {}
    for edit in view.edits["edits"]:
        if edit["op"] == "connect":
            key = (edit["inst"], edit["pin"])
            touched[key] = touched.get(key, 0) + 1
    report("%s: pins reconnected %s" % (label, sorted(touched)))
    assert [key for key, count in touched.items() if count > 1] == []


@pytest.mark.parametrize("label", RESULTS)
def test_reorder_keeps_falling_elements_first_and_no_rising_to_falling_hop(label, reordered, report):
    view = reordered(label)
    chain = view.chains[0]
    edges = [view.netlist.edge(name) for name in chain.elements]
    report("%s edges in shift order: %s" % (label, " ".join(edge[0] for edge in edges)))
    first_rise = edges.index(RISE)
    assert all(edge == FALL for edge in edges[:first_rise])
    assert all(edge == RISE for edge in edges[first_rise:])
    assert chain.elements[first_rise] == "pr_0", "the junction pr_0 must keep its place"
    pieces = view.pieces_of(chain)
    assert pieces[0]["stop"] == ("pin", "pr_0", "SI") and pieces[1]["start"] == ("pin", "pr_0", "QN")


@pytest.mark.parametrize("label", RESULTS)
def test_reorder_keeps_the_lockup_latch_between_the_trees(label, reordered, report):
    view = reordered(label)
    chain = view.chains[0]
    report("%s latches %s between %s" % (label, chain.latches, [stage for stage in chain.stages]))
    assert len(chain.latches) == 1
    latch = chain.latches[0]
    assert base(view.netlist.master(latch)) == "DLLx1"
    position = chain.stages.index(("latch", latch))
    driver, load = chain.stages[position - 1][1], chain.stages[position + 1][1]
    report("%s: %s -> %s -> %s" % (label, driver, latch, load))
    assert view.netlist.partition(driver) == "u_pix_mux_Y_rise"
    assert view.netlist.partition(load) == "u_bus_mux_Y_rise"
    assert view.netlist.net(latch, "CLK") == view.netlist.net(driver, "CLK")
    pieces = view.pieces_of(chain)
    assert pieces[1]["stop"] == ("pin", latch, "D") and pieces[2]["start"] == ("pin", latch, "Q")
    assert latch not in [member for piece in pieces for member in piece_members(piece)]


@pytest.mark.parametrize("label", RESULTS)
def test_reorder_keeps_ordered_groups_and_partitions(label, reordered, report):
    view = reordered(label)
    old = {piece["name"]: piece for piece in view.old_pieces}
    for piece in view.pieces:
        before = old[piece["name"]]
        report("%s %s: %s" % (label, piece["name"], piece["groups"]))
        assert piece["partition"] == before["partition"]
        ordered = [members for kind, members in before["groups"] if kind == "ORDERED"]
        assert ordered == [members for kind, members in piece["groups"] if kind == "ORDERED"]
        assert len(piece_members(piece)) <= piece["maxbits"]
        for member in piece_members(piece):
            assert view.netlist.partition(member) == piece["partition"]
    order = view.chains[0].elements
    assert order.index("bs_2") == order.index("bs_1") + 1


def test_unfixed_report_has_the_specified_fields(reordered, report):
    view = reordered("main")
    with open(view.run.path("unfixed.json")) as handle:
        records = json.load(handle)
    if isinstance(records, dict):
        records = records.get("hops", records.get("records", []))
    report("%d hops listed as unfixed" % len(records))
    reasons = {"fixed_segment", "dont_touch", "skew_beyond_setup", "port_boundary", "after_final_eco"}
    for record in records:
        assert {"chain", "piece", "driver", "load", "corner", "slack_ps", "reason", "detail"} <= set(record)
        assert record["reason"] in reasons
        assert record["corner"] in ("slow", "fast")
    assert os.path.getsize(view.run.path("unfixed.txt")) > 0


def test_prediction_report_has_a_table_per_corner(reordered, report):
    view = reordered("main")
    with open(view.run.path("prediction.txt")) as handle:
        text = handle.read()
    report("prediction.txt holds %d lines" % len(text.splitlines()))
    assert "slow" in text and "fast" in text


def keys_like(record, *words):
    return [key for key in record if all(word in key.lower() for word in words)]


def test_snapshot_has_the_specified_parts(jobs, report):
    run = jobs.get("reorder:main")
    with open(run.path("snapshot.json")) as handle:
        snapshot = json.load(handle)
    report("snapshot parts: %s" % sorted(snapshot))
    for part in ("corners", "clock", "elements", "functional", "hops", "wire_model"):
        assert part in snapshot, "no %s in the snapshot" % part
    assert sorted(snapshot["corners"]) == ["fast", "slow"]
    assert "test_clk" in json.dumps(snapshot["clock"]) and "2000" in json.dumps(snapshot["clock"])
    elements = ["pf_0", "pf_1", "pf_2", "pr_0", "pr_1", "pr_2", "pr_3", "pr_4", "pr_5",
                "br_0", "br_1", "br_2", "bs_1", "bs_2"]
    for name in elements:
        record = snapshot["elements"][name]
        for field in ("master", "edge", "tree", "dont_touch", "macro_adjacent"):
            assert field in record, "%s has no %s" % (name, field)
        for corner in ("slow", "fast"):
            timing = record["corners"][corner] if "corners" in record else record[corner]
            report("%s at %s: %s" % (name, corner, sorted(timing)))
            assert keys_like(timing, "clock"), "%s has no clock path" % name
            assert keys_like(timing, "ckq") or keys_like(timing, "clock_to_output")
            assert keys_like(timing, "slope")
            assert keys_like(timing, "load")
            assert keys_like(timing, "hold"), "%s has no SI hold requirement at %s" % (name, corner)
            assert keys_like(timing, "setup"), "%s has no SI setup requirement at %s" % (name, corner)
        functional = snapshot["functional"][name]
        assert keys_like(functional, "setup") and keys_like(functional, "hold")
    for hop in snapshot["hops"]:
        assert {"driver", "load", "cells"} <= set(hop)
        assert keys_like(hop, "length")
    assert sorted(snapshot["wire_model"]) == ["fast", "slow"]
