# Reorder decisions on synthetic blocks

import copy
import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "src"))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases", "reorder"))

import synthetic  # noqa: E402
from synthetic import Block, ChainSpecEntry, Flop, HoldCell, PieceSpec  # noqa: E402

from miskolc_scan import predict, reorder, snapshot  # noqa: E402
from miskolc_scan.errors import ScanError  # noqa: E402
from miskolc_scan.guard import Guard  # noqa: E402
from miskolc_scan.netlist import Netlist  # noqa: E402
from miskolc_scan.settings import Settings  # noqa: E402

PARTITION = "u_mux_Y_rise"


def say(message):
    print("reorder: %s" % message)


def decide(block, settings=None, reference=None):
    settings = settings or Settings()
    view = snapshot.ScanView(block.netlist, block.chains, synthetic.chain_spec_for(block), settings)
    data = block.snapshot(view)
    outcome = reorder.decide(view, block.chains, synthetic.chain_spec_for(block), settings, data, reference, 1, say)
    return view, data, outcome


def final_order(outcome, piece_name):
    piece = next(p for p in outcome.pieces if p.name == piece_name)
    return piece.elements()


def line_block(order, cells=None, **flop_options):
    """Six rising flops on one branch, placed on a line, stitched in the given order."""
    flops = [Flop("f%d" % i, 10.0 * i, 0.0, **flop_options.get("f%d" % i, {})) for i in range(6)]
    chain = ChainSpecEntry("chain0", "scan_in[0]", "scan_out[0]", 6,
                           [PieceSpec(PARTITION, [("floating", order)])])
    return Block(flops, [chain], cells or {})


# prediction

def test_routed_hops_are_reproduced():
    block = line_block(["f0", "f3", "f1", "f4", "f2", "f5"], {"f3": [HoldCell("h0", 25.0, 0.0)]})
    view = snapshot.ScanView(block.netlist, block.chains, synthetic.chain_spec_for(block), Settings())
    data = block.snapshot(view)
    predictor = predict.Predictor(data)
    print("checking %d routed hops" % len(data["hops"]))
    for hop in data["hops"]:
        cells = [predictor.existing_cell(cell) for cell in hop["cells"]]
        predicted = predictor.slacks(hop["driver"], hop["load"], cells)
        for corner in data["corners"]:
            assert predicted[corner][0] == pytest.approx(hop["timing"][corner]["hold_slack"][0], abs=1e-6)
            assert predicted[corner][1] == pytest.approx(hop["timing"][corner]["setup_slack"][0], abs=1e-6)


def test_pair_credit_comes_from_the_last_shared_node():
    flops = [Flop("a", 0, 0, branch="b0"), Flop("b", 5, 0, branch="b0"), Flop("c", 10, 0, branch="b1"),
             Flop("d", 15, 0, tree="u_mux2")]
    chain = ChainSpecEntry("chain0", "scan_in[0]", "scan_out[0]", 4,
                           [PieceSpec(PARTITION, [("floating", ["a", "b", "c"])]),
                            PieceSpec("u_mux2_Y_fall", [("floating", ["d"])])],
                           [("junction", "d")])
    block = Block(flops, [ChainSpecEntry("chain0", "scan_in[0]", "scan_out[0]", 3,
                                         [PieceSpec(PARTITION, [("floating", ["a", "b", "c"])])])],
                  trees=("u_mux", "u_mux2"))
    block.flops["d"] = flops[3]
    view = snapshot.ScanView(block.netlist, block.chains, synthetic.chain_spec_for(block), Settings())
    data = block.snapshot(view)
    data["elements"]["d"] = block.entity("d")
    predictor = predict.Predictor(data)
    print("credit a-b %.2f, a-c %.2f, a-d %.2f" % (predictor.credit("a", "b", "fast"),
                                                   predictor.credit("a", "c", "fast"),
                                                   predictor.credit("a", "d", "fast")))
    same_branch = block.clock_path("a", 1.0)[2]
    root = block.clock_path("a", 1.0)[1]
    assert predictor.credit("a", "b", "fast") == pytest.approx(same_branch[4] - same_branch[2])
    assert predictor.credit("a", "c", "fast") == pytest.approx(root[4] - root[2])
    assert predictor.credit("a", "d", "fast") == 0.0
    assert chain.name == "chain0"


def test_new_pair_prediction_uses_load_change():
    block = line_block(["f0", "f1", "f2", "f3", "f4", "f5"])
    view = snapshot.ScanView(block.netlist, block.chains, synthetic.chain_spec_for(block), Settings())
    data = block.snapshot(view)
    predictor = predict.Predictor(data)
    # f0 -> f2 replaces the 10 um branch to f1 with a 20 um one: 2 fF more at 8 ps/fF
    routed = predictor.slacks("f1", "f2")["fast"][0]
    moved = predictor.slacks("f0", "f2")["fast"][0]
    wire = synthetic.WIRE_EARLY * 10.0
    assert moved - routed == pytest.approx(synthetic.SLOPE * synthetic.CAP_PER_UM * 10.0 + wire, abs=1e-6)


# search and hold cells

def test_reorder_removes_needless_hold_cells_and_wire():
    cells = {"f3": [HoldCell("h0", 20.0, 0.0)], "f4": [HoldCell("h1", 30.0, 0.0), HoldCell("h2", 32.0, 0.0)]}
    block = line_block(["f0", "f3", "f1", "f4", "f2", "f5"], cells)
    view, data, outcome = decide(block)
    order = final_order(outcome, "chain0_p0")
    print("final order", order)
    assert order == ["f0", "f1", "f2", "f3", "f4", "f5"] or order == ["f5", "f4", "f3", "f2", "f1", "f0"]
    edits, counts = reorder.build_edits(view, outcome, "synthetic")
    assert counts["removed"] == 3 and counts["added"] == 0


def test_hold_cell_stays_where_the_hop_needs_it():
    # f1 is clocked 120 ps after f0, so f0 -> f1 misses hold without its cell
    flops = {"f1": {"latency": 120.0, "branch": "b1"}}
    block = line_block(["f0", "f1", "f2", "f3", "f4", "f5"], {"f1": [HoldCell("h0", 5.0, 0.0)]}, **flops)
    view, data, outcome = decide(block)
    plans = {(p.driver, p.load): p for p in outcome.plans}
    hop = plans.get(("f0", "f1"))
    if hop is not None:
        print("f0 -> f1 keeps", [cell.inst for cell in hop.cells], "adds", len(hop.added))
        assert len(hop.cells) + len(hop.added) >= 1
    for plan in outcome.plans:
        holds = [plan.slacks[corner][0] for corner in plan.slacks]
        assert min(holds) >= outcome.margin - 1e-6, (plan.driver, plan.load, holds)


def test_fixed_segment_keeps_its_order():
    block = Block([Flop("f%d" % i, 10.0 * i, 0.0) for i in range(6)],
                  [ChainSpecEntry("chain0", "scan_in[0]", "scan_out[0]", 6,
                                  [PieceSpec(PARTITION, [("floating", ["f0", "f4"]), ("ordered", ["f3", "f1"]),
                                                         ("floating", ["f2", "f5"])])])])
    view, data, outcome = decide(block)
    order = final_order(outcome, "chain0_p0")
    print("final order", order)
    assert order.index("f1") == order.index("f3") + 1
    scandef, _ = reorder.final_scandef(_scandef(block), block.chains, outcome)
    ordered = [g.members for p in scandef.pieces for g in p.groups if g.kind == "ordered"]
    assert ordered == [["f3", "f1"]]


def test_dont_touch_element_keeps_its_hops():
    block = line_block(["f0", "f3", "f1", "f4", "f2", "f5"], f1={"dont_touch": True})
    view, data, outcome = decide(block)
    order = final_order(outcome, "chain0_p0")
    print("final order", order)
    index = order.index("f1")
    assert order[index - 1:index + 2] == ["f3", "f1", "f4"]


def test_latch_stays_the_boundary_between_trees():
    flops = [Flop("p%d" % i, 10.0 * i, 0.0) for i in range(3)]
    flops += [Flop("q%d" % i, 10.0 * i, 20.0, tree="u_bus") for i in range(3)]
    chain = ChainSpecEntry("chain0", "scan_in[0]", "scan_out[0]", 6,
                           [PieceSpec(PARTITION, [("floating", ["p2", "p0", "p1"])]),
                            PieceSpec("u_bus_Y_rise", [("floating", ["q1", "q2", "q0"])])],
                           [("latch", "lock0")])
    block = Block(flops, [chain], latches={"lock0": (25.0, 10.0, "u_mux")}, trees=("u_mux", "u_bus"))
    view, data, outcome = decide(block)
    first, second = final_order(outcome, "chain0_p0"), final_order(outcome, "chain0_p1")
    print("pieces", first, second)
    assert sorted(first) == ["p0", "p1", "p2"] and sorted(second) == ["q0", "q1", "q2"]
    scandef, _ = reorder.final_scandef(_scandef(block), block.chains, outcome)
    assert scandef.pieces[0].stop.inst == "lock0" and scandef.pieces[0].stop.pin == "D"
    assert scandef.pieces[1].start.inst == "lock0" and scandef.pieces[1].start.pin == "Q"


def test_rising_to_falling_and_unlatched_tree_hops_are_refused():
    block = line_block(["f0", "f1", "f2", "f3", "f4", "f5"])
    view = snapshot.ScanView(block.netlist, block.chains, synthetic.chain_spec_for(block), Settings())
    data = block.snapshot(view)
    data["elements"]["f4"]["edge"] = "fall"
    data["elements"]["f5"]["tree"] = "u_other/Y"
    predictor = predict.Predictor(data)
    costs = reorder.Costs(predictor, Settings(), 5.0, {hop.key for hop in view.hops()})
    print("f3->f4 %s, f4->f3 %s, f3->f5 %s" % (costs.allowed("f3", "f4"), costs.allowed("f4", "f3"),
                                               costs.allowed("f3", "f5")))
    assert not costs.allowed("f3", "f4")
    assert costs.allowed("f4", "f3")
    assert not costs.allowed("f3", "f5")
    assert costs("f3", "f4") >= reorder.BIG


def test_mixed_edge_piece_is_refused():
    flops = [Flop("f0", 0, 0), Flop("f1", 10, 0, master=synthetic.SCAN_FALL)]
    block = Block(flops, [ChainSpecEntry("chain0", "scan_in[0]", "scan_out[0]", 2,
                                         [PieceSpec(PARTITION, [("floating", ["f0", "f1"])])])])
    with pytest.raises(snapshot.Refusal) as error:
        snapshot.ScanView(block.netlist, block.chains, synthetic.chain_spec_for(block), Settings())
    print(error.value)
    assert "f1" in str(error.value) and "fall" in str(error.value)


def test_moves_between_pieces_keep_chain_lengths():
    # chain0 holds the right-hand flops and chain1 the left-hand ones, crossed over
    flops = [Flop("a%d" % i, 10.0 * i, 0.0) for i in range(4)] + [Flop("b%d" % i, 10.0 * i, 50.0) for i in range(4)]
    chains = [ChainSpecEntry("chain0", "scan_in[0]", "scan_out[0]", 4,
                             [PieceSpec(PARTITION, [("floating", ["a0", "b1", "a2", "b3"])])]),
              ChainSpecEntry("chain1", "scan_in[1]", "scan_out[1]", 4,
                             [PieceSpec(PARTITION, [("floating", ["b0", "a1", "b2", "a3"])])])]
    block = Block(flops, chains)
    block.ports["scan_in[1]"].y_um = 50.0
    block.ports["scan_out[1]"].y_um = 50.0
    view, data, outcome = decide(block)
    lengths = {p.chain: 0 for p in outcome.pieces}
    for piece in outcome.pieces:
        lengths[piece.chain] += piece.count
        assert piece.count <= piece.maxbits
    print("pieces", [(p.name, p.elements()) for p in outcome.pieces])
    assert all(abs(length - 4) <= 1 for length in lengths.values())
    assert outcome.moves["or-opt"] + outcome.moves["exchange"] > 0


# guard

def guard_data(setup, hold, slope_late=7.3, slope_early=7.3):
    functional = {"a": {"setup_slow_ps": setup, "hold_fast_ps": hold}}
    data = {"functional": functional, "guard": synthetic.guard_section(functional, slope_late)}
    for figures in data["guard"]["drivers"]["a"]["corners"].values():
        figures["hold_up"] = figures["hold_down"] = slope_early
    return data


def test_guard_refuses_removal_that_breaks_a_tight_path():
    # a removed BUFx2 puts 3.2 fF on the QN net: +12 ps goes to about -11 ps
    guard = Guard(guard_data(12.0, 40.0), None, 5.0)
    verdict = guard.check("a", 3.2)
    print(verdict.text())
    assert not verdict.ok and verdict.kind == "setup"
    assert guard.check("a", 0.5).ok


def test_guard_refuses_shorter_wire_that_breaks_hold():
    # a shorter SI wire takes 1.5 fF off and speeds the flop by 18 ps at the fast corner
    guard = Guard(guard_data(100.0, 8.0, slope_early=12.0), None, 5.0)
    verdict = guard.check("a", -1.5)
    print(verdict.text())
    assert not verdict.ok and verdict.kind == "hold"


def test_guard_lets_a_missing_path_improve_but_not_worsen():
    guard = Guard(guard_data(-3.0, 40.0), None, 5.0)
    assert not guard.check("a", 0.2).ok
    assert guard.check("a", -0.2).ok


def test_guard_compares_with_the_first_snapshot():
    first = guard_data(30.0, 40.0)
    now = guard_data(8.0, 40.0)
    guard = Guard(now, first, 5.0)
    # 8 ps now against a floor of min(30, 5): 0.3 fF costs 2.2 ps and stays above 5 ps
    assert guard.check("a", 0.3).ok
    assert not guard.check("a", 0.5).ok


# edits, SCANDEF and unfixed hops

def _scandef(block):
    from miskolc_scan.scandef import scandef_of_chains

    return scandef_of_chains("synthetic", block.chains)


def apply_edits(netlist, edit_list):
    """The netlist after an edit list, for tracing the new chains."""
    instances = copy.deepcopy(netlist.instances)
    ports = copy.deepcopy(netlist.ports)
    from miskolc_scan.netlist import Instance

    for edit in edit_list.edits:
        op = edit["op"]
        if op == "add_cell":
            pins = {pin: None for pin in netlist.masters[edit["master"]].pins}
            instances[edit["inst"]] = Instance(edit["inst"], edit["master"], pins, edit["x_um"], edit["y_um"])
        elif op == "connect":
            instances[edit["inst"]].pins[edit["pin"]] = edit["to_net"]
        elif op == "connect_port":
            ports[edit["port"]].net = edit["to_net"]
        elif op == "remove_cell":
            del instances[edit["inst"]]
        elif op == "swap_master":
            instances[edit["inst"]].master = edit["to_master"]
    return Netlist(netlist.design, instances, ports, netlist.masters)


def test_edits_replay_to_the_new_scandef():
    cells = {"f3": [HoldCell("h0", 20.0, 0.0)], "f1": [HoldCell("h1", 8.0, 0.0)]}
    flops = {"f2": {"latency": 110.0, "branch": "b1"}}
    block = line_block(["f0", "f3", "f1", "f4", "f2", "f5"], cells, **flops)
    view, data, outcome = decide(block)
    edits, counts = reorder.build_edits(view, outcome, "synthetic")
    print("%d edits, %s" % (len(edits.edits), counts))
    scandef, _ = reorder.final_scandef(_scandef(block), block.chains, outcome)
    chains = scandef.chains(synthetic.chain_spec_for(block))
    after = apply_edits(block.netlist, edits)
    traced = snapshot.ScanView(after, chains, synthetic.chain_spec_for(block), Settings())
    assert [hop.load.name for hop in traced.hops()][:-1] == final_order(outcome, "chain0_p0")
    for edit in edits.edits:
        assert edit["reason"]


def test_database_that_differs_from_the_scandef_is_refused():
    block = line_block(["f0", "f1", "f2", "f3", "f4", "f5"])
    block.netlist.instances["f2"].pins["SI"] = "f0_qn"
    bad = Netlist("synthetic", block.netlist.instances, block.netlist.ports, block.netlist.masters)
    with pytest.raises(snapshot.Refusal) as error:
        snapshot.ScanView(bad, block.chains, synthetic.chain_spec_for(block), Settings())
    print(error.value)
    assert "f2/SI" in str(error.value) and "f0/QN" in str(error.value)


def test_unfixed_hops_carry_their_reason():
    # the load is clocked far later than the driver and the setup margin leaves no room for cells
    flops = {"f1": {"latency": 200.0, "branch": "b1"}}
    block = line_block(["f0", "f1", "f2", "f3", "f4", "f5"], **flops)
    settings = Settings(setup_margin_ps=760.0)
    view, data, outcome = decide(block, settings)
    records = reorder.unfixed_records(view, outcome)
    print(records)
    assert records, "a hop beyond the setup margin must be listed"
    assert {record["reason"] for record in records} <= {"skew_beyond_setup", "port_boundary"}
    assert any(record["reason"] == "skew_beyond_setup" and record["load"] == "f1" for record in records)


# input checks

class Args:
    spef = {"slow": "slow.spef", "fast": "fast.spef"}
    shift_sdc = "shift.sdc"


def good_timing(view):
    shift = {
        "annotation": {"counts": {"unannotated drivers.": 0}, "drivers": []},
        "clocks": {"test_clk": {"period": 800.0, "sources": ["test_clk"]}},
        "pin_clocks": {}, "clock_paths": {}, "clock_nodes": {}, "pins": {},
    }
    for entity in view.entities.values():
        shift["pin_clocks"][entity.clock_pin] = ["test_clk"]
        shift["clock_paths"][entity.clock_pin] = ["test_clk", entity.clock_pin]
        shift["clock_nodes"][entity.clock_pin] = {"arrival_early": [50.0, 450.0], "arrival_late": [55.0, 455.0]}
    for hop in view.hops():
        shift["pins"][hop.load_pin] = {"hold_slack": [10.0, 11.0], "setup_slack": [300.0, 301.0]}
    return {("shift", corner): copy.deepcopy(shift) for corner in ("slow", "fast")}


def test_input_checks_pass_and_each_refusal_fires():
    block = line_block(["f0", "f1", "f2", "f3", "f4", "f5"])
    view = snapshot.ScanView(block.netlist, block.chains, synthetic.chain_spec_for(block), Settings())
    spec = synthetic.chain_spec_for(block)
    snapshot.check_inputs(view, good_timing(view), spec, Args())

    cases = []
    timed = good_timing(view)
    timed[("shift", "fast")]["annotation"]["drivers"] = ["f2/QN"]
    cases.append((timed, "no parasitics"))
    timed = good_timing(view)
    timed[("shift", "slow")]["clock_nodes"]["f3/CLK"]["arrival_late"] = [None, None]
    cases.append((timed, "no shift-mode arrival"))
    timed = good_timing(view)
    timed[("shift", "fast")]["pin_clocks"]["f3/CLK"] = []
    cases.append((timed, "no shift-mode arrival"))
    timed = good_timing(view)
    timed[("shift", "slow")]["pins"]["f4/SI"]["hold_slack"] = [None, None]
    cases.append((timed, "no hold check"))
    timed = good_timing(view)
    timed[("shift", "slow")]["pins"]["scan_out[0]"]["setup_slack"] = [None, None]
    cases.append((timed, "no setup check"))
    timed = good_timing(view)
    timed[("shift", "slow")]["clocks"] = {"other": {"period": 800.0, "sources": ["pix_clk"]}}
    cases.append((timed, "defines no clock"))
    for timed, words in cases:
        with pytest.raises(snapshot.Refusal) as error:
            snapshot.check_inputs(view, timed, spec, Args())
        print(error.value)
        assert words in str(error.value)


def test_spef_arguments_need_one_file_per_corner(tmp_path):
    for name in ("db.odb", "scan.def", "chains.yaml", "f.sdc", "s.sdc", "a.spef", "b.spef", "x.lib"):
        (tmp_path / name).write_text("")
    base = ["--db", str(tmp_path / "db.odb"), "--scandef", str(tmp_path / "scan.def"),
            "--chain-spec", str(tmp_path / "chains.yaml"), "--func-sdc", str(tmp_path / "f.sdc"),
            "--shift-sdc", str(tmp_path / "s.sdc"), "--lib", "slow=%s" % (tmp_path / "x.lib"),
            "--lib", "fast=%s" % (tmp_path / "x.lib"), "--out", str(tmp_path / "out")]
    args = reorder.parse_arguments(base + ["--spef", "slow=%s" % (tmp_path / "a.spef"),
                                           "--spef", "fast=%s" % (tmp_path / "b.spef")])
    assert args.spef["fast"].endswith("b.spef")
    for bad, words in ((["--spef", "slow=%s" % (tmp_path / "a.spef")], "corner fast has no SPEF"),
                       (["--spef", "slow=%s" % (tmp_path / "a.spef"), "--spef", "fast=%s" % (tmp_path / "a.spef")],
                        "the same SPEF"),
                       (["--spef", "typ=%s" % (tmp_path / "a.spef")], "CORNER=FILE")):
        with pytest.raises(ScanError) as error:
            reorder.parse_arguments(base + bad)
        print(error.value)
        assert words in str(error.value)
    assert not (tmp_path / "out").exists()


def test_close_words_a_missing_corner_as_reorder_does(tmp_path):
    from miskolc_scan import rounds

    for name in ("db.odb", "scan.def", "chains.yaml", "f.sdc", "s.sdc", "a.spef", "b.spef", "x.lib"):
        (tmp_path / name).write_text("")
    base = ["--db", str(tmp_path / "db.odb"), "--scandef", str(tmp_path / "scan.def"),
            "--chain-spec", str(tmp_path / "chains.yaml"), "--func-sdc", str(tmp_path / "f.sdc"),
            "--shift-sdc", str(tmp_path / "s.sdc"), "--out", str(tmp_path / "out")]
    libs = ["--lib", "slow=%s" % (tmp_path / "x.lib"), "--lib", "fast=%s" % (tmp_path / "x.lib")]
    spefs = ["--spef", "slow=%s" % (tmp_path / "a.spef"), "--spef", "fast=%s" % (tmp_path / "b.spef")]
    cases = (libs + ["--spef", "slow=%s" % (tmp_path / "a.spef")],
             spefs + ["--lib", "slow=%s" % (tmp_path / "x.lib")],
             libs + ["--spef", "slow=%s" % (tmp_path / "a.spef"), "--spef", "fast=%s" % (tmp_path / "a.spef")])
    for bad in cases:
        messages = []
        for command in (reorder, rounds):
            with pytest.raises(ScanError) as error:
                command.parse_arguments(base + bad)
            messages.append(str(error.value))
        print("reorder: %s\nclose:   %s" % tuple(messages))
        assert messages[0] == messages[1]
    assert not (tmp_path / "out").exists()


# wire model, margin and reports

def test_wire_model_fit_and_its_limits():
    from miskolc_scan import wiremodel

    offset, slope = wiremodel.fit_line([(0.0, 1.0), (10.0, 2.0), (20.0, 3.0)])
    assert offset == pytest.approx(1.0) and slope == pytest.approx(0.1)
    offset, slope = wiremodel.fit_line([(0.0, 3.0), (10.0, 2.0)])
    assert slope == 0.0 and offset == pytest.approx(2.5)
    assert wiremodel.fit_line([(5.0, 2.0), (5.0, 4.0)]) == (3.0, 0.0)
    samples = {"delays": [(d, 0.1 * d, 0.12 * d) for d in (1.0, 5.0, 9.0)], "caps": [(10.0, 1.0), (20.0, 2.0)],
               "lengths": [(10.0, 5.0)]}
    model = wiremodel.fit(samples)
    print(model)
    assert model.cap_per_um_ff == pytest.approx(0.1)
    assert model.delay(10.0, "late") == pytest.approx(1.2)
    assert model.detour == 1.0


def test_hold_margin_is_the_tail_of_optimistic_error():
    samples = {"fast": {"routed": {"hold": [0.0] * 98 + [3.0, 9.0], "setup": []},
                        "trial": {"hold": [], "setup": []}},
               "slow": {"routed": {"hold": [-1.0] * 100, "setup": []}, "trial": {"hold": [], "setup": []}}}
    assert predict.hold_margin(samples, 5.0) == 5.0
    samples["fast"]["trial"]["hold"] = [12.0] * 5
    assert predict.hold_margin(samples, 5.0) == 12.0


def test_unfixed_report_rejects_unknown_reasons(tmp_path):
    from miskolc_scan import unfixed

    record = unfixed.record("chain0", "chain0_p0", "a", "b", "fast", -3.21, "skew_beyond_setup", "text")
    unfixed.write_json([record], str(tmp_path / "unfixed.json"))
    unfixed.write_text([record], str(tmp_path / "unfixed.txt"), "block", 5.0)
    assert "skew_beyond_setup" in (tmp_path / "unfixed.txt").read_text()
    with pytest.raises(ValueError):
        unfixed.record("chain0", "chain0_p0", "a", "b", "fast", -3.0, "bad_luck", "text")


def test_balance_limits_moves_between_chains():
    # x1 and x2 sit among chain1's flops; moving both would save 90 um, but chain0 may only shrink by one
    flops = [Flop("a0", 0.0, 0.0), Flop("a1", 30.0, 0.0), Flop("x1", 10.0, 50.0), Flop("x2", 20.0, 50.0)]
    flops += [Flop("b%d" % i, 10.0 * i + 5.0, 50.0) for i in range(4)]
    chains = [ChainSpecEntry("chain0", "scan_in[0]", "scan_out[0]", 4,
                             [PieceSpec(PARTITION, [("floating", ["a0", "x1", "x2", "a1"])])]),
              ChainSpecEntry("chain1", "scan_in[1]", "scan_out[1]", 4,
                             [PieceSpec(PARTITION, [("floating", ["b0", "b1", "b2", "b3"])], maxbits=10)])]
    block = Block(flops, chains)
    for port in ("scan_in[1]", "scan_out[1]"):
        block.ports[port].y_um = 50.0
    view, data, outcome = decide(block)
    lengths = {}
    for piece in outcome.pieces:
        lengths[piece.chain] = lengths.get(piece.chain, 0) + piece.count
    print("pieces", [(p.name, p.elements()) for p in outcome.pieces])
    assert all(abs(length - 4) <= 1 for length in lengths.values())


def test_hop_with_a_dont_touch_cell_is_left_alone():
    cells = {"f1": [HoldCell("h0", 20.0, 0.0, dont_touch=True)]}
    block = line_block(["f0", "f3", "f1", "f4", "f2", "f5"], cells)
    view, data, outcome = decide(block)
    order = final_order(outcome, "chain0_p0")
    print("final order", order)
    assert order[order.index("f1") - 1] == "f3"
    plan = next(p for p in outcome.plans if p.load == "f1")
    assert [cell.inst for cell in plan.cells] == ["h0"]


def test_cells_on_a_dont_touch_hop_stay():
    # h0 could go, since f0 -> f1 keeps its margin without it, but f1 is dont-touch
    cells = {"f1": [HoldCell("h0", 5.0, 0.0)]}
    block = line_block(["f0", "f1", "f2", "f3", "f4", "f5"], cells, f1={"dont_touch": True})
    view, data, outcome = decide(block)
    plan = next(p for p in outcome.plans if p.load == "f1")
    assert [cell.inst for cell in plan.cells] == ["h0"] and not plan.added
    edits, counts = reorder.build_edits(view, outcome, "synthetic")
    print(counts)
    assert counts["removed"] == 0
    assert not any(edit.get("inst") == "h0" for edit in edits.edits)


def test_capture_edges_for_each_pair_of_edges():
    flops = [Flop("r0", 0, 0), Flop("r1", 10, 0), Flop("f0", 20, 0, master=synthetic.SCAN_FALL),
             Flop("f1", 30, 0, master=synthetic.SCAN_FALL)]
    block = Block(flops[:2], [ChainSpecEntry("chain0", "scan_in[0]", "scan_out[0]", 2,
                                             [PieceSpec(PARTITION, [("floating", ["r0", "r1"])])])])
    view = snapshot.ScanView(block.netlist, block.chains, synthetic.chain_spec_for(block), Settings())
    data = block.snapshot(view)
    for flop in flops[2:]:
        block.flops[flop.name] = flop
        data["elements"][flop.name] = block.entity(flop.name)
    predictor = predict.Predictor(data)
    cases = {("r0", "r1"): (0, 1), ("f0", "f1"): (0, 1), ("f0", "r1"): (0, 1), ("r0", "f1"): (-1, 0)}
    for (driver, load), expected in cases.items():
        print(driver, load, predictor.cycles(driver, load, "fast"))
        assert predictor.cycles(driver, load, "fast") == expected


def test_second_round_never_raises_the_load_of_a_driver_below_the_rule_on_setup():
    # f2 lost setup after round 1; its old successor f5 lies 30 um away, which would add load, and a driver
    # below the guard's rule on setup may not get more load in round 2
    block = line_block(["f0", "f1", "f2", "f3", "f4", "f5"], f2={"setup_ps": 2.0})
    view = snapshot.ScanView(block.netlist, block.chains, synthetic.chain_spec_for(block), Settings())
    data = block.snapshot(view)
    reference = copy.deepcopy(data)
    synthetic.set_functional(reference, "f2", setup_slow_ps=20.0)
    reference["hops"] = [{"driver": "f2", "load": "f5"}]
    outcome = reorder.decide(view, block.chains, synthetic.chain_spec_for(block), Settings(), data, reference, 2, say)
    order = final_order(outcome, "chain0_p0")
    print("final order", order)
    assert order[order.index("f2") + 1] == "f3"
    assert outcome.costs("f2", "f5") >= reorder.BIG
    verdict = outcome.guard.check("f2", {"slow": 0.5, "fast": 0.0})
    print(verdict.text())
    assert not verdict.ok and "may not rise" in verdict.text()
    assert reorder.lost_drivers(Guard(data, reference, 5.0), reference) == ["f2"]
    assert reorder.lost_drivers(Guard(data, None, 5.0), None) == []


def test_second_round_gives_a_driver_below_the_rule_on_hold_its_load_back():
    # f2 lost hold after round 1, so more load helps it: round 2 may give back its old successor f5,
    # and may not take load off it
    block = line_block(["f0", "f1", "f2", "f3", "f4", "f5"], f2={"hold_ps": 2.0})
    view = snapshot.ScanView(block.netlist, block.chains, synthetic.chain_spec_for(block), Settings())
    data = block.snapshot(view)
    reference = copy.deepcopy(data)
    synthetic.set_functional(reference, "f2", hold_fast_ps=20.0)
    reference["hops"] = [{"driver": "f2", "load": "f5"}]
    outcome = reorder.decide(view, block.chains, synthetic.chain_spec_for(block), Settings(), data, reference, 2, say)
    print("constrained", outcome.guard.constrained)
    assert outcome.guard.constrained == {"f2": {"hold"}}
    assert outcome.guard.check("f2", {"slow": 0.5, "fast": 0.5}).ok
    verdict = outcome.guard.check("f2", {"slow": -0.5, "fast": -0.5})
    print(verdict.text())
    assert not verdict.ok and "may not fall" in verdict.text()
    order = final_order(outcome, "chain0_p0")
    print("final order", order)
    assert order[order.index("f2") + 1] == "f5"


def test_later_rounds_need_a_reference_and_stop_at_max_rounds(tmp_path):
    for name in ("db.odb", "scan.def", "f.sdc", "s.sdc", "a.spef", "b.spef", "x.lib", "first.json"):
        (tmp_path / name).write_text("")
    (tmp_path / "chains.yaml").write_text(
        'scan_enable: scan_en\ntest_mode: test_mode\ntest_clock: test_clk\nchains:\n'
        '  - {name: chain0, scan_in: "scan_in[0]", scan_out: "scan_out[0]", length: 4}\n')
    base = ["--db", str(tmp_path / "db.odb"), "--scandef", str(tmp_path / "scan.def"),
            "--chain-spec", str(tmp_path / "chains.yaml"), "--func-sdc", str(tmp_path / "f.sdc"),
            "--shift-sdc", str(tmp_path / "s.sdc"), "--lib", "slow=%s" % (tmp_path / "x.lib"),
            "--lib", "fast=%s" % (tmp_path / "x.lib"), "--spef", "slow=%s" % (tmp_path / "a.spef"),
            "--spef", "fast=%s" % (tmp_path / "b.spef"), "--out", str(tmp_path / "out")]
    for extra, words in ((["--round", "2"], "needs --reference"),
                         (["--round", "3", "--reference", str(tmp_path / "first.json")], "past max_rounds")):
        with pytest.raises(snapshot.Refusal) as error:
            reorder.main(base + extra)
        print(error.value)
        assert words in str(error.value)
    assert not (tmp_path / "out").exists()


def test_latch_driver_stays_on_the_latch_clock_net():
    # p0 sits next to the latch but hangs on another leaf net, so it may not become the latch's driver
    flops = [Flop("p0", 24.0, 10.0, clock_net="u_mux_leaf1"), Flop("p1", 0.0, 0.0), Flop("p2", 10.0, 0.0)]
    flops += [Flop("q%d" % i, 10.0 * i + 30.0, 10.0, tree="u_bus") for i in range(2)]
    chain = ChainSpecEntry("chain0", "scan_in[0]", "scan_out[0]", 5,
                           [PieceSpec(PARTITION, [("floating", ["p0", "p1", "p2"])]),
                            PieceSpec("u_bus_Y_rise", [("floating", ["q0", "q1"])])],
                           [("latch", "lock0")])
    block = Block(flops, [chain], latches={"lock0": (25.0, 10.0, "u_mux")}, trees=("u_mux", "u_bus"))
    block.instances["p0"].pins["CLK"] = "u_mux_leaf1"
    block.instances["u_mux_leaf"] = synthetic.Instance("u_mux_leaf", "BUFx2_ASAP7_75t_R",
                                                       {"A": "u_mux_clk", "Y": "u_mux_leaf1"}, 20.0, 10.0)
    block.netlist = Netlist("synthetic", block.instances, block.ports, synthetic.masters())
    view, data, outcome = decide(block)
    order = final_order(outcome, "chain0_p0")
    print("first piece", order)
    assert order[-1] != "p0"
    costs = outcome.costs
    assert not costs.allowed("p0", "lock0") and costs.allowed("p1", "lock0")


def test_new_hops_below_the_setup_margin_are_refused():
    # a margin above every hop's shift setup leaves only the routed hops allowed
    block = line_block(["f0", "f3", "f1", "f4", "f2", "f5"])
    settings = Settings(setup_margin_ps=900.0)
    view, data, outcome = decide(block, settings)
    order = final_order(outcome, "chain0_p0")
    print("final order", order)
    assert order == ["f0", "f3", "f1", "f4", "f2", "f5"]
    assert outcome.costs("f0", "f1") >= reorder.BIG and outcome.costs("f0", "f3") < reorder.BIG


def test_second_round_keeps_a_lost_driver_whose_old_hop_is_refused_now():
    # f2 lost setup; its old successor f5 lies 30 um away, and the longer wire would cost it more setup
    block = line_block(["f0", "f1", "f2", "f3", "f4", "f5"], f2={"setup_ps": 2.0})
    view = snapshot.ScanView(block.netlist, block.chains, synthetic.chain_spec_for(block), Settings())
    data = block.snapshot(view)
    reference = copy.deepcopy(data)
    synthetic.set_functional(reference, "f2", setup_slow_ps=20.0)
    reference["hops"] = [{"driver": "f2", "load": "f5"}]
    outcome = reorder.decide(view, block.chains, synthetic.chain_spec_for(block), Settings(), data, reference, 2, say)
    order = final_order(outcome, "chain0_p0")
    print("final order", order)
    assert order[order.index("f2") + 1] != "f5"
    pieces = reorder.build_pieces(view)
    lengths = {chain.name: chain.length for chain in block.chains}
    targets = {chain.name: chain.target for chain in block.chains}
    assert reorder.restore_hops(pieces, reference, ["f2"], lengths, targets, outcome.costs, say) == 0
