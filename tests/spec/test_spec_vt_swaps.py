"""Vt swap record of reorder"""

import json

import pytest

import scanview
from scanview import base

VT_RUNS = ["one_kept", "routed_kept", "cell_saved"]
REASONS = {"no_slower_flavor", "master_uninstanced", "no_cell_saved", "functional_guard", "electrical_limit",
           "shift_setup", "dont_touch"}
LATCH_REASONS = {"no_slower_flavor", "lockup_latch"}
SLOWER = {"SL": 0, "L": 1, "R": 2}

pytestmark = pytest.mark.runs(*["reorder_vt:" + label for label in VT_RUNS], "routed_netlist:vt_swap",
                              "reorder:main", "routed_netlist:prestitched")


def flavour(master):
    return master.rsplit("_", 1)[1]


def closes(entry):
    for key in ("closes", "closed"):
        if key in entry:
            return entry[key]
    raise AssertionError("swap record %s does not say whether it closes" % entry)


class VtResult:
    def __init__(self, run, routed_json):
        self.run = run
        with open(run.path("reorder_report.json")) as handle:
            self.report = json.load(handle)
        with open(run.path("reorder_edits.json")) as handle:
            self.edits = json.load(handle)["edits"]
        with open(routed_json) as handle:
            routed = json.load(handle)
        self.routed = scanview.Netlist(routed)
        self.netlist = scanview.Netlist(scanview.apply_edits(routed, self.edits))
        self.record = self.report.get("vt_swaps")

    def swap_edits(self):
        return [edit for edit in self.edits if edit["op"] == "swap_master"]

    def hop_cells(self, load):
        _, hops = self.netlist.trace_chain("scan_in[0]", "scan_out[0]")
        for hop in hops:
            if hop["load"] == ("element", load):
                return hop["cells"]
        raise AssertionError("no hop into %s" % load)


@pytest.fixture(scope="module")
def results(jobs):
    found = {}

    def get(label):
        if label not in found:
            if label == "main":
                run, routed = jobs.get("reorder:main"), jobs.get("routed_netlist:prestitched")
            else:
                run, routed = jobs.get("reorder_vt:" + label), jobs.get("routed_netlist:vt_swap")
            assert run.code == 0, run.describe()
            found[label] = VtResult(run, routed)
        return found[label]
    return get


def check_record(result, report):
    """Rules that every Vt swap record keeps"""
    assert result.report.get("format") == "miskolc-scan-reorder-report"
    assert result.report.get("version") == 1
    record = result.record
    assert record is not None, "reorder_report.json has no vt_swaps field"
    for key in ("hops", "tried", "taken", "swaps", "cells_saved", "not_taken", "lockup_latches", "made"):
        assert key in record, "vt_swaps has no %s" % key
    report("hops %s, tried %s, taken %s, swaps %s, cells saved %s, not taken %s, latches %s"
           % (record["hops"], record["tried"], record["taken"], record["swaps"], record["cells_saved"],
              {key: value for key, value in record["not_taken"].items() if value}, record["lockup_latches"]))

    # one reason for every counted hop without a swap
    assert set(record["not_taken"]) <= REASONS
    assert sum(record["not_taken"].values()) == record["hops"] - record["taken"]
    assert record["hops"] >= record["tried"] >= record["taken"]
    assert record["taken"] == len(record["made"])

    # every swap made is an edit, to a slower flavour of the same cell
    made_swaps = [swap for entry in record["made"] for swap in entry["swaps"]]
    assert record["swaps"] == len(made_swaps) == len(result.swap_edits())
    for swap, edit in zip(sorted(made_swaps, key=lambda item: item["inst"]),
                          sorted(result.swap_edits(), key=lambda item: item["inst"])):
        assert (swap["inst"], swap["from_master"], swap["to_master"]) == \
            (edit["inst"], edit["from_master"], edit["to_master"])
        assert base(swap["from_master"]) == base(swap["to_master"])
        assert SLOWER[flavour(swap["to_master"])] > SLOWER[flavour(swap["from_master"])]
        assert not scanview.is_latch(swap["from_master"]), "lockup latch %s was swapped" % swap["inst"]

    # cells saved over the hops whose swap closes them
    saved = 0
    for entry in record["made"]:
        for key in ("chain", "piece", "driver", "load", "swaps", "cells", "new_cells", "without_swap"):
            assert key in entry, "made entry has no %s: %s" % (key, entry)
        if closes(entry) and entry["without_swap"] is not None:
            saved += entry["without_swap"]["cells"] - entry["cells"]
    assert record["cells_saved"] == saved

    # latches keep their Vt, each with a reason
    latches = record["lockup_latches"]
    assert set(latches["not_swapped"]) <= LATCH_REASONS
    assert sum(latches["not_swapped"].values()) == latches["count"]


@pytest.mark.parametrize("label", VT_RUNS + ["main"])
def test_vt_swap_record_keeps_its_rules(label, results, report):
    report("reorder %s: Vt swap record" % label)
    check_record(results(label), report)


def test_swap_that_saves_a_cell(results, report):
    result = results("cell_saved")
    record = result.record
    assert record["hops"] == 1 and record["tried"] == 1 and record["taken"] == 1
    assert record["cells_saved"] >= 1
    entry = record["made"][0]
    report("made: %s" % entry)
    assert (entry["driver"], entry["load"]) == ("sync_1", "sync_2")
    assert closes(entry)
    assert entry["without_swap"]["cells"] > entry["cells"]

    # the hop carries the swapped routed cells and no new one
    cells = result.hop_cells("sync_2")
    masters = {cell: result.netlist.master(cell) for cell in cells}
    report("sync_1 -> sync_2 now holds %s" % masters)
    assert len(cells) == entry["cells"]
    assert set(cells) <= {"hold_0", "hold_1"}
    for swap in entry["swaps"]:
        assert masters[swap["inst"]] == swap["to_master"]
    reason = result.swap_edits()[0]["reason"]
    report("swap_master reason: %s" % reason)
    assert str(entry["cells"]) in reason and str(entry["without_swap"]["cells"]) in reason


def test_swap_that_keeps_a_routed_cell_saves_none(results, report):
    result = results("routed_kept")
    record = result.record
    assert record["taken"] == 1 and record["cells_saved"] == 0
    entry = record["made"][0]
    report("made: %s; reason %s" % (entry, result.swap_edits()[0]["reason"]))
    assert closes(entry)
    assert entry["without_swap"]["cells"] == entry["cells"]
    assert entry["without_swap"]["new_cells"] > entry["new_cells"]
    assert "routed" in result.swap_edits()[0]["reason"]


def test_hop_that_one_cell_closes_takes_no_swap(results, report):
    result = results("one_kept")
    record = result.record
    cells = result.hop_cells("sync_2")
    report("sync_1 -> sync_2 keeps %s" % {cell: result.netlist.master(cell) for cell in cells})
    assert record["hops"] == 1 and record["tried"] == 1
    assert record["taken"] == 0 and record["swaps"] == 0 and record["cells_saved"] == 0
    assert record["not_taken"].get("no_cell_saved") == 1
    assert result.swap_edits() == []
    assert len(cells) == 1 and flavour(result.netlist.master(cells[0])) == "SL"


def test_slowest_flavour_and_lockup_latch_are_not_swapped(results, report):
    result = results("main")
    record = result.record
    assert record["taken"] == 0 and result.swap_edits() == []
    assert record["not_taken"].get("no_slower_flavor") == record["hops"] >= 1
    assert record["lockup_latches"]["count"] == 1
    latch = [name for name in result.netlist.instances if scanview.is_latch(result.netlist.master(name))]
    report("prestitched latches %s" % latch)
    assert result.netlist.master(latch[0]) == result.routed.master(latch[0])
