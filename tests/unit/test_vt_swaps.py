# Vt swaps of scan-only hold cells in reorder

import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "src"))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases", "reorder"))

import synthetic  # noqa: E402
from synthetic import Block, ChainSpecEntry, Flop, HoldCell, PieceSpec  # noqa: E402

from miskolc_scan import predict, reorder, snapshot  # noqa: E402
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
