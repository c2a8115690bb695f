# Vt swaps of scan-only hold cells in reorder

import json
import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "src"))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases", "reorder"))

import synthetic  # noqa: E402
from synthetic import Block, ChainSpecEntry, Flop, HoldCell, PieceSpec  # noqa: E402

from miskolc_scan import predict, reorder, rounds, snapshot  # noqa: E402
from miskolc_scan.errors import ScanError  # noqa: E402
from miskolc_scan.settings import Settings  # noqa: E402

PARTITION = "u_mux_Y_rise"
FAST = "HB1xp67_ASAP7_75t_SL"
MIDDLE = "HB1xp67_ASAP7_75t_L"
SLOW = "HB1xp67_ASAP7_75t_R"


def say(message):
    print("reorder: %s" % message)


def hop_block(latency, masters=(FAST, FAST), setup_ps=200.0):
    """Six flops on a line; f1 is clocked late, so the fixed hop f0 -> f1 needs delay from h0 and h1."""
    flops = [Flop("f%d" % i, 10.0 * i, 0.0) for i in range(6)]
    flops[0] = Flop("f0", 0.0, 0.0, setup_ps=setup_ps)
    flops[1] = Flop("f1", 10.0, 0.0, latency=latency, branch="b1")
    chain = ChainSpecEntry("chain0", "scan_in[0]", "scan_out[0]", 6,
                           [PieceSpec(PARTITION, [("ordered", ["f0", "f1"]),
                                                  ("floating", ["f2", "f3", "f4", "f5"])])])
    cells = [HoldCell("h%d" % index, 4.0 + 3.0 * index, 0.0, master) for index, master in enumerate(masters)]
    return Block(flops, [chain], {"f1": cells})


def run(block, settings=None, change=None):
    settings = settings or Settings()
    spec = synthetic.chain_spec_for(block)
    view = snapshot.ScanView(block.netlist, block.chains, spec, settings)
    data = block.snapshot(view)
    if change:
        change(data)
    outcome = reorder.decide(view, block.chains, spec, settings, data, None, 1, say)
    edits, counts = reorder.build_edits(view, outcome, "synthetic")
    print("edits:", [(edit["op"], edit.get("inst"), edit.get("to_master")) for edit in edits.edits])
    return view, data, outcome, edits, counts


def plan_of(outcome, driver, load):
    return next(plan for plan in outcome.plans if (plan.driver, plan.load) == (driver, load))


def holds(predictor, cells):
    slacks = predictor.slacks("f0", "f1", cells)
    return {corner: slacks[corner][0] for corner in slacks}


def ops(edits, op):
    return [edit for edit in edits.edits if edit["op"] == op]


def narrow_routed_branch(data):
    """Give f0's routed branch an extracted cap 0.2 fF below the wire model, as routed nets can have."""
    hop = next(hop for hop in data["hops"] if hop["driver"] == "f0")
    model = synthetic.CAP_PER_UM * hop["segments"][0][2] + synthetic.PIN_CAPS["A"]
    hop["branch_cap_ff"] = {corner: model - 0.2 for corner in data["corners"]}


def drop_trials(*masters):
    def change(data):
        data["trials"] = [trial for trial in data["trials"] if trial.get("cell") not in masters]
    return change


# a swap that saves a cell

def test_slower_first_cell_saves_the_second_on_a_tight_driver():
    # f0 has 0.5 ps of functional setup, so its scan branch may not grow: the
    # hop must keep h0 where it is, and no new cell can replace it
    block = hop_block(72.0, setup_ps=0.5)
    view, data, outcome, edits, counts = run(block, change=narrow_routed_branch)
    predictor = outcome.predictor
    routed = [predictor.existing_cell(cell) for hop in data["hops"] for cell in hop["cells"]]
    one = holds(predictor, routed[:1])
    swapped = holds(predictor, [reorder.swapped(predictor, routed[0], SLOW)])
    print("hold with h0 alone %s, with h0 as %s %s, margin %.1f" % (one, SLOW, swapped, outcome.margin))
    assert min(one.values()) < outcome.margin <= min(swapped.values())

    # the swapped first cell keeps its wire, so only its pin counts as load
    delta = predictor.load_deltas("f0", "f1", SLOW, 4.0)
    print("load change of f0 with h0 swapped: %s" % delta)
    assert all(value == pytest.approx(0.0) for value in delta.values())

    plan = plan_of(outcome, "f0", "f1")
    print("f0 -> f1 keeps %s with swaps %s and %d new cells" % ([c.inst for c in plan.cells], plan.swaps,
                                                                 len(plan.added)))
    assert [edit["inst"] for edit in ops(edits, "swap_master")] == ["h0"]
    assert ops(edits, "swap_master")[0]["to_master"] == SLOW
    assert [edit["inst"] for edit in ops(edits, "remove_cell")] == ["h1"]
    assert not ops(edits, "add_cell")
    assert min(plan.slacks[corner][0] for corner in plan.slacks) >= outcome.margin
    assert "it closes with 1 where the best choice without a swap needs 2" in ops(edits, "swap_master")[0]["reason"]

    record = reorder.vt_record(outcome)
    print("Vt record:", json.dumps({key: value for key, value in record.items() if key != "made"}))
    assert (record["hops"], record["tried"], record["taken"], record["swaps"], record["cells_saved"]) == (1, 1, 1, 1, 1)
    assert record["made"][0]["without_swap"] == {"cells": 2, "new_cells": 0}


def test_swap_is_taken_before_a_new_cell_replaces_a_routed_one():
    # at the default settings a new RVT cell closes the hop alone too, and
    # used to replace both routed cells because it needs no swap
    block = hop_block(72.0)
    view, data, outcome, edits, counts = run(block)
    plan = plan_of(outcome, "f0", "f1")
    print("f0 -> f1 keeps %s with swaps %s and %d new cells" % ([c.inst for c in plan.cells], plan.swaps,
                                                                 len(plan.added)))
    assert len(ops(edits, "swap_master")) == 1 and len(ops(edits, "remove_cell")) == 1
    assert not ops(edits, "add_cell")
    assert min(plan.slacks[corner][0] for corner in plan.slacks) >= outcome.margin
    record = reorder.vt_record(outcome)
    assert record["cells_saved"] == 0 and record["made"][0]["without_swap"] == {"cells": 1, "new_cells": 1}
    assert "keeps a routed cell" in ops(edits, "swap_master")[0]["reason"]


# swaps that save nothing

@pytest.mark.parametrize("latency, kept", [(66.0, 1), (76.0, 2)])
def test_master_stays_where_a_slower_vt_saves_no_cell(latency, kept):
    # at 66 ps one fast cell is enough; at 76 ps even a slow one is too little, so both stay
    block = hop_block(latency)
    view, data, outcome, edits, counts = run(block)
    predictor = outcome.predictor
    routed = [predictor.existing_cell(cell) for hop in data["hops"] for cell in hop["cells"]]
    one = min(holds(predictor, routed[:1]).values())
    slow_one = min(holds(predictor, [reorder.swapped(predictor, routed[0], SLOW)]).values())
    both = min(holds(predictor, routed).values())
    print("latency %.0f: hold with h0 %.1f, h0 as RVT %.1f, both %.1f, margin %.1f"
          % (latency, one, slow_one, both, outcome.margin))
    if kept == 1:
        assert one >= outcome.margin
    else:
        assert slow_one < outcome.margin <= both

    plan = plan_of(outcome, "f0", "f1")
    print("f0 -> f1 keeps %s with swaps %s" % ([c.inst for c in plan.cells], plan.swaps))
    assert not ops(edits, "swap_master") and not plan.swaps
    assert len(plan.cells) == kept and not plan.added
    assert all(cell.master == FAST for cell in plan.cells)
    record = reorder.vt_record(outcome)
    print("Vt record:", record["not_taken"])
    assert record["tried"] == 1 and record["taken"] == 0 and record["not_taken"]["no_cell_saved"] == 1


# reasons for no swap

def test_slowest_cells_have_no_slower_flavor():
    block = hop_block(72.0, masters=(SLOW, SLOW))
    _, _, outcome, edits, _ = run(block)
    record = reorder.vt_record(outcome)
    print("Vt record:", record["not_taken"])
    assert record["tried"] == 0 and record["not_taken"]["no_slower_flavor"] == 1


def test_slower_master_without_a_delay_is_uninstanced():
    block = hop_block(72.0)
    _, _, outcome, edits, _ = run(block, change=drop_trials(MIDDLE, SLOW))
    record = reorder.vt_record(outcome)
    print("Vt record:", record["not_taken"])
    assert not ops(edits, "swap_master")
    assert record["tried"] == 0 and record["not_taken"]["master_uninstanced"] == 1


def test_slower_master_missing_from_the_liberty_has_no_flavor():
    def change(data):
        drop_trials(MIDDLE, SLOW)(data)
        for corner in data["corners"]:
            for master in (MIDDLE, SLOW):
                data["electrical"]["corners"][corner]["liberty"].pop(master, None)

    # the new RVT cell of the settings needs its Liberty, so a slower BUFx2 is the hold cell here
    block = hop_block(72.0)
    _, _, outcome, _, _ = run(block, Settings(hold_cells=["BUFx2_ASAP7_75t_R"]), change)
    record = reorder.vt_record(outcome)
    print("Vt record:", record["not_taken"])
    assert record["not_taken"]["no_slower_flavor"] == 1


def test_swap_refused_by_the_guard_is_counted():
    # a heavier input on the slower flavours adds load to f0, whose setup cannot take it
    def change(data):
        for corner in data["corners"]:
            for master in (MIDDLE, SLOW):
                data["pin_caps"][corner]["%s/A" % master] = 0.8

    block = hop_block(72.0, setup_ps=0.5)
    _, _, outcome, edits, _ = run(block, change=change)
    record = reorder.vt_record(outcome)
    print("Vt record:", record["not_taken"])
    assert not ops(edits, "swap_master")
    assert record["tried"] == 1 and record["not_taken"]["functional_guard"] == 1


def test_swap_refused_by_an_electrical_limit_is_counted():
    # a slower flavour whose output slew passes every limit
    def change(data):
        for corner in data["corners"]:
            for master in (MIDDLE, SLOW):
                pin = data["electrical"]["corners"][corner]["liberty"][master]["pins"]["Y"]
                pin["transition"] = [{"slews": [0.0, 100.0], "loads": [0.0, 100.0], "related": None,
                                      "values": [[900.0, 900.0], [900.0, 900.0]]}]

    block = hop_block(72.0, setup_ps=0.5)
    _, _, outcome, edits, _ = run(block, change=change)
    record = reorder.vt_record(outcome)
    print("Vt record:", record["not_taken"])
    assert not ops(edits, "swap_master")
    assert record["tried"] == 1 and record["not_taken"]["electrical_limit"] == 1


def test_swap_refused_by_the_shift_setup_margin_is_counted():
    # one fast cell h0 misses hold, and the margin leaves no room for the slower delay
    block = hop_block(72.0, masters=(FAST,))
    spec = synthetic.chain_spec_for(block)
    view = snapshot.ScanView(block.netlist, block.chains, spec, Settings())
    routed = predict.Predictor(block.snapshot(view)).routed[("f0", "f1")]
    setup = min(routed["timing"]["slow"]["setup_slack"])
    settings = Settings(setup_margin_ps=setup - 1.0)
    print("routed shift setup of f0 -> f1 at slow %.1f ps, margin %.1f ps" % (setup, settings.setup_margin_ps))
    _, _, outcome, edits, _ = run(block, settings)
    plan = plan_of(outcome, "f0", "f1")
    record = reorder.vt_record(outcome)
    print("Vt record:", record["not_taken"], "hold", {c: round(plan.slacks[c][0], 2) for c in plan.slacks})
    assert not ops(edits, "swap_master") and not plan.swaps
    assert record["tried"] == 1 and record["not_taken"]["shift_setup"] == 1


def test_dont_touch_hop_keeps_its_masters():
    block = hop_block(72.0)
    block.netlist.instances["h0"].dont_touch = True
    _, _, outcome, edits, _ = run(block)
    record = reorder.vt_record(outcome)
    print("Vt record:", record["not_taken"])
    assert not ops(edits, "swap_master")
    assert record["tried"] == 0 and record["not_taken"]["dont_touch"] == 1


def test_lockup_latches_are_counted_with_their_reason():
    flops = [Flop("a0", 0.0, 0.0), Flop("a1", 10.0, 0.0),
             Flop("b0", 30.0, 0.0, tree="u_mux2", clock_net="u_mux2_clk"),
             Flop("b1", 40.0, 0.0, tree="u_mux2", clock_net="u_mux2_clk")]
    chain = ChainSpecEntry("chain0", "scan_in[0]", "scan_out[0]", 4,
                           [PieceSpec(PARTITION, [("floating", ["a0", "a1"])]),
                            PieceSpec("u_mux2_Y_rise", [("floating", ["b0", "b1"])])],
                           [("latch", "lock0")])
    block = Block(flops, [chain], latches={"lock0": (20.0, 0.0, "u_mux")}, trees=("u_mux", "u_mux2"))
    _, _, outcome, _, _ = run(block)
    record = reorder.vt_record(outcome)
    print("latches:", record["lockup_latches"])
    assert record["lockup_latches"] == {"count": 1, "not_swapped": {"no_slower_flavor": 1}}

    def faster(data):
        data["latches"]["lock0"]["master"] = "DLLx1_ASAP7_75t_L"
        for corner in data["corners"]:
            liberty = data["electrical"]["corners"][corner]["liberty"]
            liberty["DLLx1_ASAP7_75t_L"] = liberty["DLLx1_ASAP7_75t_R"]

    _, _, outcome, _, _ = run(block, change=faster)
    record = reorder.vt_record(outcome)
    print("latches:", record["lockup_latches"])
    assert record["lockup_latches"] == {"count": 1, "not_swapped": {"lockup_latch": 1}}


# reports

def test_reorder_and_close_reports_give_the_swaps(tmp_path):
    from miskolc_scan.scandef import scandef_of_chains

    block = hop_block(72.0, setup_ps=0.5)
    settings = Settings()
    spec = synthetic.chain_spec_for(block)
    view = snapshot.ScanView(block.netlist, block.chains, spec, settings)
    data = block.snapshot(view)
    narrow_routed_branch(data)
    outcome = reorder.decide(view, block.chains, spec, settings, data, None, 1, say)
    out, work = tmp_path / "round1", tmp_path / "work"
    work.mkdir()
    reorder.write_outputs(str(out), str(work), view, scandef_of_chains("synthetic", block.chains), spec, settings,
                          data, outcome, say)
    report = reorder.read_report(str(out / "reorder_report.json"))
    print("reorder_report.json:", json.dumps(report["vt_swaps"]))
    assert report["vt_swaps"]["swaps"] == 1 and report["vt_swaps"]["cells_saved"] == 1
    assert report["hold_cells"]["swapped"] == 1 and report["hold_cells"]["removed"] == 1

    # the close report's section, from the record that close keeps of the round
    from miskolc_scan.edits import load_edit_list

    record = rounds.Record()
    entry = {"round": 1, "folder": "round1", "edits": load_edit_list(str(out / "reorder_edits.json")),
             "seconds": 1.0, "predicted_unfixed": 0, "vt_swaps": report["vt_swaps"]}
    record.reorders.append(entry)
    record.order.append(("reorder", entry))
    text = rounds.report_text("synthetic", record, data, data, [], settings, 1.0)
    section = text.split("Vt swaps\n\n", 1)[1].split("\n\nECO time", 1)[0]
    print(section)
    assert section.splitlines()[2].split() == ["1", "1", "1", "1", "1", "1", "0"]
    assert "Round 1, hops without a swap: none." in section
    assert "f0 -> f1: h0 %s -> %s; 1 cells (0 new) against 2 (0 new) without a swap" % (FAST, SLOW) in section


def test_a_report_without_the_vt_field_is_refused(tmp_path):
    path = tmp_path / "reorder_report.json"
    path.write_text(json.dumps({"format": "miskolc-scan-reorder-report", "version": 1, "design": "synthetic"}))
    with pytest.raises(ScanError) as error:
        reorder.read_report(str(path))
    print(error.value)
    assert "vt_swaps" in str(error.value)
    with pytest.raises(ScanError):
        reorder.read_report(str(tmp_path / "missing.json"))


def test_predictor_prices_a_swapped_first_cell_by_its_pin_alone():
    block = hop_block(72.0)
    spec = synthetic.chain_spec_for(block)
    view = snapshot.ScanView(block.netlist, block.chains, spec, Settings())
    data = block.snapshot(view)
    narrow_routed_branch(data)
    for corner in data["corners"]:
        data["pin_caps"][corner]["%s/A" % SLOW] = 0.5
    predictor = predict.Predictor(data)
    same = predictor.load_deltas("f0", "f1", FAST, 4.0)
    swapped = predictor.load_deltas("f0", "f1", SLOW, 4.0)
    moved = predictor.load_deltas("f0", "f1", SLOW, 7.0)
    print("load change: same cell %s, swapped %s, swapped and moved %s" % (same, swapped, moved))
    assert all(value == 0.0 for value in same.values())
    assert all(value == pytest.approx(0.2) for value in swapped.values())
    # a cell 3 um further away is a new branch, charged against the extracted cap
    assert all(value == pytest.approx(0.2 + 0.06 + 0.2) for value in moved.values())
