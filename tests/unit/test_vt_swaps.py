# Vt swaps of scan-only hold cells in reorder

import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "src"))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases", "reorder"))

import synthetic  # noqa: E402
from synthetic import Block, ChainSpecEntry, Flop, HoldCell, PieceSpec  # noqa: E402

from miskolc_scan import predict, snapshot  # noqa: E402
from miskolc_scan.settings import Settings  # noqa: E402

PARTITION = "u_mux_Y_rise"
FAST = "HB1xp67_ASAP7_75t_SL"
MIDDLE = "HB1xp67_ASAP7_75t_L"
SLOW = "HB1xp67_ASAP7_75t_R"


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


def narrow_routed_branch(data):
    """Give f0's routed branch an extracted cap 0.2 fF below the wire model, as routed nets can have."""
    hop = next(hop for hop in data["hops"] if hop["driver"] == "f0")
    model = synthetic.CAP_PER_UM * hop["segments"][0][2] + synthetic.PIN_CAPS["A"]
    hop["branch_cap_ff"] = {corner: model - 0.2 for corner in data["corners"]}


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
