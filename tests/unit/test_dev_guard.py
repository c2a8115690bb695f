# Functional guard: pricing per corner, its error after round 1, and round 2's constraints

import copy
import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "src"))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases", "reorder"))

import synthetic  # noqa: E402
from synthetic import Block, ChainSpecEntry, Flop, PieceSpec  # noqa: E402

from miskolc_scan import guard as guards, reorder, snapshot  # noqa: E402
from miskolc_scan.edits import Overlay  # noqa: E402
from miskolc_scan.errors import ScanError  # noqa: E402
from miskolc_scan.settings import Settings  # noqa: E402

PARTITION = "u_mux_Y_rise"
MARGIN_PS = 5.0


def say(message):
    print("reorder: %s" % message)


# pricing from given figures

def figures(setup, hold, setup_up, setup_down, hold_up, hold_down):
    return {"setup_ps": setup, "hold_ps": hold, "setup_up": setup_up, "setup_down": setup_down,
            "hold_up": hold_up, "hold_down": hold_down}


def guard_snapshot(slow, fast):
    return {"guard": {"step_ff": 2.0, "drivers": {"a": {"pin": "a/QN", "corners": {"slow": slow, "fast": fast}}}}}


# driver a: setup is tight at slow, hold is tight at fast, and each corner has figures of its own
SLOW = figures(20.0, 40.0, -8.0, -6.0, 3.0, 4.0)
FAST = figures(12.0, 9.0, -3.0, -2.5, 2.0, 5.0)

# load change per corner, the figure that decides, and whether it is accepted
PRICE_CASES = [
    ({"slow": 1.5, "fast": 1.2}, "slow setup 20 - 8 x 1.5 = 8 ps", True),
    ({"slow": 2.5, "fast": 2.0}, "slow setup 20 - 8 x 2.5 = 0 ps, below 5", False),
    ({"slow": -0.5, "fast": -0.7}, "fast hold 9 - 5 x 0.7 = 5.5 ps", True),
    ({"slow": -0.5, "fast": -1.0}, "fast hold 9 - 5 x 1.0 = 4 ps, below 5", False),
    ({"slow": 0.2, "fast": 3.0}, "fast setup 12 - 3 x 3.0 = 3 ps, below 5, at the fast corner's own load change",
     False),
    ({"slow": 0.0, "fast": 0.0}, "an unchanged branch", True),
]


@pytest.mark.parametrize("deltas,what,accepted", PRICE_CASES, ids=[case[1] for case in PRICE_CASES])
def test_each_corner_is_priced_with_its_own_figures_and_load_change(deltas, what, accepted):
    guard = guards.Guard(guard_snapshot(SLOW, FAST), None, MARGIN_PS)
    verdict = guard.check("a", deltas)
    print("%s: %s" % (what, verdict.text()))
    assert verdict.ok == accepted
    after = guard.slacks("a", deltas)
    for corner, own in (("slow", SLOW), ("fast", FAST)):
        delta = deltas[corner]
        for check in ("setup", "hold"):
            per_ff = own[check + ("_up" if delta > 0 else "_down")]
            assert after[corner][check] == pytest.approx(own[check + "_ps"] + min(per_ff * delta, 0.0))


def test_refusal_names_the_corner_and_check():
    guard = guards.Guard(guard_snapshot(SLOW, FAST), None, MARGIN_PS)
    verdict = guard.check("a", {"slow": 0.2, "fast": 3.0})
    print(verdict.text())
    assert (verdict.corner, verdict.kind) == ("fast", "setup")
    assert verdict.after_ps == pytest.approx(3.0)


def test_the_tail_is_charged_only_on_a_changed_branch():
    tail = {"slow": {"setup": 4.0, "hold": 0.0}, "fast": {"setup": 0.0, "hold": 0.0}}
    guard = guards.Guard(guard_snapshot(SLOW, FAST), None, MARGIN_PS, tail)
    # 20 - 8 x 1.5 - 4 = 4 ps, below 5, where the bare price gives 8 ps
    verdict = guard.check("a", {"slow": 1.5, "fast": 1.2})
    print(verdict.text())
    assert not verdict.ok and verdict.after_ps == pytest.approx(4.0)
    assert guard.check("a", {"slow": 0.0, "fast": 0.0}).ok


def test_a_missing_down_figure_prices_a_decrease_with_the_up_figure():
    slow = dict(SLOW, setup_down=None, hold_down=None)
    guard = guards.Guard(guard_snapshot(slow, FAST), None, MARGIN_PS)
    after = guard.slacks("a", {"slow": -1.0, "fast": 0.0}, gains=True)
    assert after["slow"]["setup"] == pytest.approx(28.0)
    assert after["slow"]["hold"] == pytest.approx(37.0)


def test_a_predicted_gain_is_not_credited():
    # 1 fF less gains 6 ps of setup at slow by the figures, but the check counts only the 3 ps of hold it costs
    guard = guards.Guard(guard_snapshot(SLOW, FAST), None, MARGIN_PS)
    after = guard.slacks("a", {"slow": -1.0, "fast": 0.0})
    print(after)
    assert after["slow"]["setup"] == pytest.approx(20.0)
    assert after["slow"]["hold"] == pytest.approx(36.0)
    assert guard.slacks("a", {"slow": -1.0, "fast": 0.0}, gains=True)["slow"]["setup"] == pytest.approx(26.0)
    # a driver below its floor is not lifted above it by a predicted gain, and
    # a gain larger than the tail leaves it where it is, so the change passes
    low = guards.Guard(guard_snapshot(figures(2.0, 40.0, -8.0, -6.0, 3.0, 4.0), FAST), None, MARGIN_PS,
                       {"slow": {"setup": 1.0, "hold": 0.0}, "fast": {"setup": 0.0, "hold": 0.0}})
    assert low.slacks("a", {"slow": -1.0, "fast": 0.0})["slow"]["setup"] == pytest.approx(2.0)
    assert low.check("a", {"slow": -1.0, "fast": 0.0}).ok
    # a gain smaller than the tail costs the difference
    noisy = guards.Guard(guard_snapshot(figures(2.0, 40.0, -8.0, -6.0, 3.0, 4.0), FAST), None, MARGIN_PS,
                         {"slow": {"setup": 7.0, "hold": 0.0}, "fast": {"setup": 0.0, "hold": 0.0}})
    verdict = noisy.check("a", {"slow": -1.0, "fast": 0.0})
    print(verdict.text())
    assert not verdict.ok and verdict.after_ps == pytest.approx(1.0)


def test_a_slack_without_a_measured_change_refuses_the_change():
    slow = dict(SLOW, setup_up=None)
    guard = guards.Guard(guard_snapshot(slow, FAST), None, MARGIN_PS)
    verdict = guard.check("a", {"slow": 0.1, "fast": 0.0})
    print(verdict.text())
    assert not verdict.ok and "no measured setup change" in verdict.text()


def test_floor_is_the_first_snapshot_or_the_margin():
    first = guard_snapshot(figures(30.0, 40.0, -8.0, -6.0, 3.0, 4.0), FAST)
    now = guard_snapshot(figures(8.0, 40.0, -8.0, -6.0, 3.0, 4.0), FAST)
    guard = guards.Guard(now, first, MARGIN_PS)
    # 8 - 8 x 0.3 = 5.6 ps stays above min(30, 5); 8 - 8 x 0.5 = 4 ps does not
    assert guard.check("a", {"slow": 0.3, "fast": 0.0}).ok
    assert not guard.check("a", {"slow": 0.5, "fast": 0.0}).ok
    # a path that already misses may improve but not get worse
    missing = guard_snapshot(figures(-3.0, 40.0, -8.0, -6.0, 3.0, 4.0), FAST)
    guard = guards.Guard(missing, missing, MARGIN_PS)
    assert guard.check("a", {"slow": -0.2, "fast": 0.0}).ok
    assert not guard.check("a", {"slow": 0.1, "fast": 0.0}).ok


def test_a_constrained_driver_may_not_gain_load_at_either_corner():
    guard = guards.Guard(guard_snapshot(SLOW, FAST), None, MARGIN_PS, None, ["a"])
    verdict = guard.check("a", {"slow": -0.1, "fast": 0.05})
    print(verdict.text())
    assert not verdict.ok and "may not rise" in verdict.text()
    assert guard.check("a", {"slow": -0.1, "fast": -0.05}).ok


# error after round 1

def test_error_table_and_tail_from_predicted_and_extracted_change():
    first = guard_snapshot(SLOW, FAST)
    after = copy.deepcopy(first)
    after["guard"]["drivers"]["a"]["corners"]["slow"]["setup_ps"] = 10.0
    after["guard"]["drivers"]["a"]["corners"]["fast"]["hold_ps"] = 11.0
    predicted = {"drivers": {"a": {"slow": {"load_ff": 1.0, "setup": -8.0, "hold": 3.0},
                                   "fast": {"load_ff": 1.0, "setup": -3.0, "hold": 2.0}}}}
    table, rows = guards.errors(predicted, first, after)
    print(rows)
    # slow setup fell by 10 ps where 8 were predicted: 2 ps optimistic
    assert table["slow"]["setup"] == [pytest.approx(2.0)]
    # the guard priced the predicted +3 ps of slow hold as no change, and it did not move
    assert table["slow"]["hold"] == [pytest.approx(0.0)]
    # fast hold rose by 2 where no change was priced, fast setup did not move where -3 was predicted
    assert table["fast"]["hold"] == [pytest.approx(-2.0)]
    assert table["fast"]["setup"] == [pytest.approx(-3.0)]
    margins = guards.tail(table)
    assert margins == {"slow": {"setup": pytest.approx(2.0), "hold": pytest.approx(0.0)},
                       "fast": {"setup": 0.0, "hold": 0.0}}
    summary = guards.error_summary(table)
    assert summary["slow"]["setup"][0] == 1
    print("\n".join(guards.error_text(summary, margins)))


def test_the_tail_is_the_99th_percentile():
    values = [float(index) for index in range(101)]
    margins = guards.tail({"slow": {"setup": values, "hold": [-1.0, -2.0]}, "fast": {"setup": [], "hold": []}})
    assert margins["slow"]["setup"] == pytest.approx(99.0)
    assert margins["slow"]["hold"] == 0.0 and margins["fast"]["setup"] == 0.0


# review row 20: a guard miss after round 1

def two_chain_block(order0, a_setup):
    """Two chains of five on one partition; chain0 runs along y = 0 and chain1 along y = 20."""
    flops = [Flop("f%d" % i, 10.0 * i, 0.0) for i in range(5)]
    flops[0].setup_ps = a_setup
    flops += [Flop("g%d" % i, 10.0 * i, 20.0) for i in range(5)]
    chains = [ChainSpecEntry("chain0", "scan_in[0]", "scan_out[0]", 5, [PieceSpec(PARTITION, [("floating", order0)])]),
              ChainSpecEntry("chain1", "scan_in[1]", "scan_out[1]", 5,
                             [PieceSpec(PARTITION, [("floating", ["g%d" % i for i in range(5)])])])]
    return Block(flops, chains)


def trace(netlist, edits, scan_in, scan_out):
    """Elements and cells from the scan-in port to the scan-out port after the edits, or where the chain breaks."""
    overlay = Overlay(netlist)
    for edit in edits:
        problem = overlay.check_and_apply(edit)
        assert problem is None, problem
    names = list(netlist.instances) + [edit["inst"] for edit in edits if edit["op"] == "add_cell"]
    loads = {}
    for name in names:
        for pin in ("SI", "A"):
            net = overlay.pin_net(name, pin)
            if net:
                loads.setdefault(net, []).append((name, pin))
    out_port_net = overlay.port_net(scan_out)
    order = []
    net = overlay.port_net(scan_in)
    while net != out_port_net:
        scan_loads = loads.get(net, [])
        if len(scan_loads) != 1:
            return order, "net %s drives %d scan pins" % (net, len(scan_loads))
        name, pin = scan_loads[0]
        if name in order:
            return order, "the chain loops at %s" % name
        order.append(name)
        net = overlay.pin_net(name, "QN" if pin == "SI" else "Y")
    return order, None


def elements(order):
    return [name for name in order if not name.startswith("miskolc_")]


def test_a_guard_miss_after_round_1_yields_a_complete_balanced_order_that_traces():
    # round 1 turned A B C D E into A D C B E; A (f0) now drives D 30 um away and lost setup
    routed = ["f0", "f3", "f2", "f1", "f4"]
    block = two_chain_block(routed, a_setup=2.0)
    chain_spec = synthetic.chain_spec_for(block)
    view = snapshot.ScanView(block.netlist, block.chains, chain_spec, Settings())
    data = block.snapshot(view)
    reference = copy.deepcopy(data)
    synthetic.set_functional(reference, "f0", setup_slow_ps=20.0)
    reference["hops"] = [{"driver": "f%d" % i, "load": "f%d" % (i + 1)} for i in range(4)]

    # the one-by-one undo of review row 20 cuts the chain: D.SI back to C leaves A driving no SI pin
    undo = [{"op": "connect", "inst": "f3", "pin": "SI", "from_net": "f0_qn", "to_net": "f2_qn"}]
    order, broken = trace(block.netlist, undo, "scan_in[0]", "scan_out[0]")
    print("undo of D.SI alone: %s after %s" % (broken, order))
    assert broken is not None

    outcome = reorder.decide(view, block.chains, chain_spec, Settings(), data, reference, 2, say)
    assert "f0" in outcome.guard.constrained
    edits, counts = reorder.build_edits(view, outcome, "synthetic")
    print("round 2: %d edits, %s" % (len(edits.edits), counts))
    new_scandef, lengths = reorder.final_scandef(snapshot_scandef(block), block.chains, outcome)
    print("chain lengths", lengths)

    traced = set()
    for chain in block.chains:
        order, broken = trace(block.netlist, edits.edits, chain.scan_in, chain.scan_out)
        print("%s traces as %s" % (chain.name, order))
        assert broken is None
        order = elements(order)
        assert abs(len(order) - chain.target) <= 1 and lengths[chain.name] == len(order)
        pieces = [piece for piece in new_scandef.pieces if piece.name.startswith(chain.name + "_")]
        assert order == [member for piece in pieces for group in piece.groups for member in group.members]
        traced.update(order)
    assert traced == set(block.flops)

    # A's load did not rise
    final = next(plan for plan in outcome.plans if plan.driver == "f0")
    delta = outcome.predictor.load_deltas("f0", final.load, None, outcome.predictor.distances("f0", final.load, [])[0])
    print("A now drives %s, load change %s" % (final.load, delta))
    assert all(value <= 1e-9 for value in delta.values())


def snapshot_scandef(block):
    from miskolc_scan.scandef import ScanDef

    return ScanDef("synthetic", [piece for chain in block.chains for piece in chain.pieces])


# the local repair ECO

def test_isolating_buffer_and_hold_cell_on_one_net_keep_the_chain_whole():
    from miskolc_scan import rounds
    from miskolc_scan.isolate import Isolation

    block = two_chain_block(["f0", "f1", "f2", "f3", "f4"], a_setup=2.0)
    view = snapshot.ScanView(block.netlist, block.chains, synthetic.chain_spec_for(block), Settings())
    data = block.snapshot(view)
    hop = next(item for item in data["hops"] if item["driver"] == "f0")
    isolation = Isolation("f0", hop, "BUFx2_ASAP7_75t_R", "miskolc_repair1_iso_0", "miskolc_repair1_iso_0_y",
                          0.0, 0.0, hop["load_pin"], hop["driver_net"], {}, {}, 100.0)
    hold = rounds.Repair(hop, "HB1xp67_ASAP7_75t_R", "miskolc_repair1_hold_0", "miskolc_repair1_hold_0_y",
                         9.0, 0.0, {"slow": 20.0, "fast": -3.0}, {"slow": 900.0, "fast": 950.0}, None)
    edit_list = rounds.repair_edits("synthetic", [hold], block.netlist, [isolation])
    for edit in edit_list.edits:
        print(edit["op"], edit.get("inst") or edit.get("net"), edit.get("pin", ""), edit.get("from_net"),
              "->", edit.get("to_net"))
    order, broken = trace(block.netlist, edit_list.edits, "scan_in[0]", "scan_out[0]")
    print("chain0 traces as", order)
    assert broken is None
    assert order[:4] == ["f0", "miskolc_repair1_iso_0", "miskolc_repair1_hold_0", "f1"]
    assert elements(order) == ["f0", "f1", "f2", "f3", "f4"]

    # a buffer that names a pin of another net is refused by its precondition, before any change
    stray = Isolation("f0", hop, "BUFx2_ASAP7_75t_R", "miskolc_repair1_iso_0", "miskolc_repair1_iso_0_y",
                      0.0, 0.0, "f2/SI", hop["driver_net"], {}, {}, 100.0)
    with pytest.raises(ScanError) as error:
        rounds.repair_edits("synthetic", [hold], block.netlist, [stray])
    print(error.value)
    assert "precondition" in str(error.value)


# a buffer with functional loads on a hop

def test_a_buffer_with_functional_loads_keeps_its_input_and_loses_its_scan_branch():
    block = line_block_with_shared_buffer()
    view = snapshot.ScanView(block.netlist, block.chains, synthetic.chain_spec_for(block), Settings())
    cell = view.hops()[1].cells[0]
    print("b0 scan-only:", cell.scan_only)
    assert not cell.scan_only
    data = block.snapshot(view)
    data["guard"]["drivers"]["b0"] = {"pin": "b0/Y", "corners": {corner: {
        "setup_ps": 10.0, "hold_ps": 6.0, "setup_up": -5.0, "setup_down": -4.0, "hold_up": 3.0, "hold_down": 2.0,
        "up_ff": 2.0, "down_ff": 0.8} for corner in ("slow", "fast")}}
    guard = guards.Guard(data, None, MARGIN_PS)

    # f0 keeps b0 on its net, so a new hop from f0 adds its whole branch
    from miskolc_scan.predict import Predictor

    predictor = Predictor(data)
    distance = predictor.distances("f0", "f2", [])[0]
    delta = predictor.load_deltas("f0", "f2", None, distance)
    whole = {corner: predictor.branch_cap(distance, None, "f2", corner) for corner in ("slow", "fast")}
    print("f0 -> f2 adds", delta, "whole branch", whole)
    assert delta == pytest.approx(whole)

    # once f1 leaves b0, b0 loses its trial's branch: hold 6 - 2 x 0.8 = 4.4 ps, below 5
    dropped = guards.dropped_branches(view, {("f0", "f2")}, guard)
    print("dropped", {name: item[1] for name, item in dropped.items()})
    assert dropped["b0"][1] == {"slow": -0.8, "fast": -0.8}
    verdict = guard.check("b0", dropped["b0"][1])
    print(verdict.text())
    assert not verdict.ok and verdict.kind == "hold"
    assert guards.dropped_branches(view, {("f0", "f1")}, guard) == {}


def line_block_with_shared_buffer():
    from miskolc_scan.netlist import Instance, Netlist

    flops = [Flop("f%d" % i, 10.0 * i, 0.0) for i in range(4)]
    chain = ChainSpecEntry("chain0", "scan_in[0]", "scan_out[0]", 4,
                           [PieceSpec(PARTITION, [("floating", ["f0", "f1", "f2", "f3"])])])
    block = Block(flops, [chain], {"f1": [synthetic.HoldCell("b0", 5.0, 0.0, "BUFx2_ASAP7_75t_R")]})
    # a functional gate on the buffer's output
    block.instances["u_and"] = Instance("u_and", "AO22x1_ASAP7_75t_R",
                                        {"A1": "b0_y", "A2": None, "B1": None, "B2": None, "Y": "u_and_y"}, 6.0, 2.0)
    block.netlist = Netlist("synthetic", block.instances, block.ports, synthetic.masters())
    return block


def test_a_hop_whose_shared_buffer_the_guard_refuses_to_unload_is_kept_from_the_start():
    block = line_block_with_shared_buffer()
    view = snapshot.ScanView(block.netlist, block.chains, synthetic.chain_spec_for(block), Settings())
    data = block.snapshot(view)
    figures = {"setup_ps": 10.0, "hold_ps": 6.0, "setup_up": -5.0, "setup_down": -4.0, "hold_up": 3.0,
               "hold_down": 2.0, "up_ff": 2.0, "down_ff": 0.8}
    data["guard"]["drivers"]["b0"] = {"pin": "b0/Y", "corners": {corner: dict(figures) for corner in ("slow", "fast")}}

    # b0 would fall to 4.4 ps of hold without its branch, so f0 -> f1 stays
    kept = reorder.kept_branches(view, guards.Guard(data, None, MARGIN_PS))
    print("kept", kept)
    assert kept == {("f0", "f1")}
    piece = reorder.build_pieces(view, kept)[0]
    print("nodes", piece.nodes, "prefix", piece.prefix)
    assert any(tuple(node[:2]) == ("f0", "f1") for node in piece.nodes) or piece.prefix[:2] == ["f0", "f1"]

    # with 1 ps of hold lost per fF, b0 keeps 5.2 ps, and nothing is kept
    for corner in ("slow", "fast"):
        data["guard"]["drivers"]["b0"]["corners"][corner]["hold_down"] = 1.0
    assert reorder.kept_branches(view, guards.Guard(data, None, MARGIN_PS)) == set()
    assert all(len(node) == 1 for node in reorder.build_pieces(view, set())[0].nodes)


def test_a_constrained_driver_keeps_the_direction_that_helps_its_missed_check():
    base = guard_snapshot(SLOW, FAST)
    tail = {"slow": {"setup": 2.0, "hold": 2.0}, "fast": {"setup": 2.0, "hold": 2.0}}
    held = guards.Guard(base, None, MARGIN_PS, tail, {"a": {"hold"}})
    # a hold miss bars less load and lets the driver take more, priced as usual
    falling = held.check("a", {"slow": -0.5, "fast": -0.5})
    print(falling.text())
    assert not falling.ok and "may not fall" in falling.text()
    assert held.check("a", {"slow": 0.2, "fast": 0.2}).ok
    # a setup miss bars more load and lets the driver shed load
    slowed = guards.Guard(base, None, MARGIN_PS, tail, {"a": {"setup"}})
    assert not slowed.check("a", {"slow": 0.2, "fast": 0.2}).ok
    assert "may not rise" in slowed.check("a", {"slow": 0.2, "fast": 0.2}).text()


def test_a_restore_for_a_driver_below_the_rule_passes_with_a_tail():
    # at 2 ps of slow setup against a 20 ps first figure, shedding 0.4 fF gains 2.4 ps by the
    # figures, more than the 1 ps tail, so giving back the routed successor is allowed
    first = guard_snapshot(figures(20.0, 40.0, -8.0, -6.0, 3.0, 4.0), FAST)
    now = guard_snapshot(figures(2.0, 40.0, -8.0, -6.0, 3.0, 4.0), FAST)
    tail = {"slow": {"setup": 1.0, "hold": 0.0}, "fast": {"setup": 0.0, "hold": 0.0}}
    guard = guards.Guard(now, first, MARGIN_PS, tail, {"a": {"setup"}})
    verdict = guard.check("a", {"slow": -0.4, "fast": -0.4})
    print(verdict.text())
    assert verdict.ok
