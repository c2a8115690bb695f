# Electrical limits of new and changed scan branches

import copy
import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "src"))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases", "reorder"))

import synthetic  # noqa: E402
from synthetic import Block, ChainSpecEntry, Flop, HoldCell, PieceSpec  # noqa: E402

from miskolc_scan import electrical, predict, reorder, snapshot  # noqa: E402
from miskolc_scan.edits import check_preconditions  # noqa: E402
from miskolc_scan.errors import ScanError  # noqa: E402
from miskolc_scan.settings import Settings  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases", "electrical")
PARTITION = "u_mux_Y_rise"
BUFFER = "BUFx2_ASAP7_75t_R"


def say(message):
    print("reorder: %s" % message)


class Unchecked(electrical.Checker):
    """The checker with its limits switched off, to show what the tests catch without it."""

    def fix(self, driver, load, cells):
        return list(cells)

    def hop_cells(self, costs, driver, load, count, fixable):
        return count, fixable


def chain_block(flops, order, cells=None):
    chain = ChainSpecEntry("chain0", "scan_in[0]", "scan_out[0]", len(order),
                           [PieceSpec(PARTITION, [("floating", order)])])
    return Block(flops, [chain], cells or {})


def decide(block, monkeypatch, checked=True):
    if not checked:
        monkeypatch.setattr(electrical, "Checker", Unchecked)
    settings = Settings()
    view = snapshot.ScanView(block.netlist, block.chains, synthetic.chain_spec_for(block), settings)
    data = block.snapshot(view)
    outcome = reorder.decide(view, block.chains, synthetic.chain_spec_for(block), settings, data, None, 1, say)
    monkeypatch.undo()
    return view, data, outcome


def sequence(plan):
    return plan.sequence if plan.sequence is not None else plan.cells + plan.added


def checker_of(data):
    return electrical.Checker(predict.Predictor(data), Settings())


# Liberty and timer reports

def test_liberty_tables_and_limits_are_read_in_ps_and_ff():
    path = os.path.join(CASES, "two_cells.lib")
    cells = electrical.read_liberty([path], ["BUFTEST", "FLOPTEST", "ABSENT"])
    print("read", sorted(cells))
    assert sorted(cells) == ["BUFTEST", "FLOPTEST"]
    buffer = cells["BUFTEST"]
    assert buffer["default_max_transition"] == pytest.approx(320.0)
    assert buffer["pins"]["Y"]["max_capacitance"] == pytest.approx(46.08)
    assert buffer["pins"]["A"]["max_transition"] == pytest.approx(300.0)
    tables = buffer["pins"]["Y"]["transition"]
    assert len(tables) == 2 and tables[0]["related"] == "A"
    # grid point, then halfway between two loads, then past the last load
    assert electrical.lookup(tables[0], 10.0, 10.0) == pytest.approx(60.0)
    assert electrical.lookup(tables[0], 10.0, 15.0) == pytest.approx(85.0)
    assert electrical.lookup(tables[0], 10.0, 30.0) == pytest.approx(160.0)
    flop = cells["FLOPTEST"]
    # the template puts the load on the first axis, so the table is turned
    table = flop["pins"]["QN"]["transition"][0]
    assert table["loads"] == [pytest.approx(1.0), pytest.approx(20.0)]
    assert electrical.lookup(table, 40.0, 20.0) == pytest.approx(130.0)


def test_limit_report_rows_are_read_and_an_unread_line_fails():
    text = open(os.path.join(CASES, "limits.rpt")).read()
    rows = electrical.parse_checks(text)
    print(rows)
    assert rows["slew"]["u_a/SI"] == (320.0, 29.6, False)
    assert rows["slew"]["port_buffer_36/A"] == (320.0, 418.3, True)
    assert rows["capacitance"]["u_a/QN"] == (46.08, 3.2, False)
    assert rows["fanout"]["big/Y"] == (3.0, 78.0, True)
    with pytest.raises(ScanError) as error:
        electrical.parse_checks(text + "u_b/SI 320.0 twelve 3.0 (MET)\n")
    print(error.value)
    assert "cannot read" in str(error.value)


# reorder

def long_hop():
    """f0 drives f1 over 400 um, and f1 comes back to f2, each through a long-wire buffer that hold does not need."""
    flops = [Flop("f0", 0.0, 10.0), Flop("f1", 0.0, 410.0), Flop("f2", 100.0, 10.0)]
    cells = {"f1": [HoldCell("lw0", 0.0, 210.0, BUFFER)], "f2": [HoldCell("lw1", 50.0, 210.0, BUFFER)]}
    return chain_block(flops, ["f0", "f1", "f2"], cells)


def long_plan(outcome):
    return next(plan for plan in outcome.plans if plan.load == "f1")


def test_removing_a_long_wire_buffer_leaves_a_slew_the_check_refuses(monkeypatch):
    view, data, outcome = decide(long_hop(), monkeypatch, checked=False)
    plan = long_plan(outcome)
    print("unchecked: %s -> %s through %s" % (plan.driver, plan.load, [c.inst for c in sequence(plan)]))
    assert not sequence(plan), "without the check the buffer goes, as hold does not need it"
    failures = checker_of(data).failures(plan.driver, plan.load, sequence(plan))
    print("\n".join(failure.text() for failure in failures))
    assert any(failure.kind == "slew" and failure.pin == "f1/SI" for failure in failures)


def test_reorder_keeps_or_adds_a_buffer_on_a_long_hop(monkeypatch):
    view, data, outcome = decide(long_hop(), monkeypatch)
    plan = long_plan(outcome)
    cells = sequence(plan)
    print("checked: %s -> %s through %s" % (plan.driver, plan.load,
                                           [(c.inst, c.master, c.purpose) for c in cells]))
    assert len(cells) == 1
    checker = checker_of(data)
    for other in outcome.plans:
        assert not checker.failures(other.driver, other.load, sequence(other)), (other.driver, other.load)
    edit_list, counts = reorder.build_edits(view, outcome, "synthetic")
    print("edits", counts)
    assert counts["added"] - counts["removed"] == 0
    assert check_preconditions(edit_list, view.netlist) is None


def row_24_block():
    """a -> b misses hold by 4 ps at the fast corner and 9 ps at the slow one, while far is 350 um from b."""
    flops = [Flop("a", 10.0, 0.0), Flop("b", 20.0, 0.0, latency=71.0, hold_ps=100.0), Flop("far", 20.0, 350.0)]
    return chain_block(flops, ["a", "b", "far"])


def test_row_24_hold_cell_and_far_driver_cost_one_cell_each():
    block = row_24_block()
    view = snapshot.ScanView(block.netlist, block.chains, synthetic.chain_spec_for(block), Settings())
    data = block.snapshot(view)
    predictor = predict.Predictor(data)
    routed = {hop.key for hop in view.hops()}
    holds = {corner: predictor.slacks("a", "b")[corner][0] for corner in predictor.corners}
    print("a -> b hold %s" % holds)
    assert -5.0 < holds["fast"] < -3.0 and -10.0 < holds["slow"] < -8.0

    checked = reorder.Costs(predictor, Settings(), 5.0, routed, None, checker_of(data))
    near, far = checked.details("a", "b"), checked.details("far", "b")
    print("checked: a -> b %d cells, cost %.0f; far -> b %d cells, cost %.0f" % (near[1], near[0], far[1], far[0]))
    assert near[1] == 1 and far[1] == 1
    assert near[0] < far[0]
    assert len(checked.electrical.buffers("far", "b")) == 1

    unchecked = reorder.Costs(predictor, Settings(), 5.0, routed, None, None)
    near, far = unchecked.details("a", "b"), unchecked.details("far", "b")
    print("unchecked: a -> b %d cells, cost %.0f; far -> b %d cells, cost %.0f" % (near[1], near[0], far[1], far[0]))
    assert far[1] == 0 and far[0] < near[0], "without the buffer count the far driver wins on the cell key"


def test_row_24_search_keeps_the_hold_cell_order(monkeypatch):
    _, data, outcome = decide(row_24_block(), monkeypatch, checked=False)
    drivers = {plan.load: plan.driver for plan in outcome.plans}
    print("unchecked order: b follows %s" % drivers["b"])
    assert drivers["b"] == "far"

    _, data, outcome = decide(row_24_block(), monkeypatch)
    drivers = {plan.load: plan.driver for plan in outcome.plans}
    plans = {plan.load: plan for plan in outcome.plans}
    cells = sum(len(sequence(plan)) for plan in outcome.plans)
    print("checked order: b follows %s, %d scan-only cells" % (drivers["b"], cells))
    assert drivers["b"] == "a"
    assert [use.purpose for use in sequence(plans["b"])] == ["hold"]
    assert cells == 1


# margin

def test_margin_is_the_floor_or_the_measured_tail():
    block = row_24_block()
    view = snapshot.ScanView(block.netlist, block.chains, synthetic.chain_spec_for(block), Settings())
    data = block.snapshot(view)
    checker = checker_of(data)
    print("tails %s" % checker.tail)
    assert checker.bound("slow", "slew", 320.0) == pytest.approx(320.0 - 16.0)
    assert checker.bound("slow", "capacitance", 60.0) == pytest.approx(57.0)

    # one routed net measured 40 ps slower than the model predicts
    slews = data["electrical"]["corners"]["slow"]["slews"]
    slews["b/SI"] += 40.0
    checker = checker_of(data)
    print("tails after %s" % checker.tail)
    assert checker.tail["slow"]["slew"] == pytest.approx(40.0, abs=0.5)
    assert checker.bound("slow", "slew", 320.0) == pytest.approx(280.0, abs=0.5)


# close

def test_close_gives_every_unfixed_record_the_timed_slacks():
    from miskolc_scan import rounds, unfixed

    block = long_hop()
    view = snapshot.ScanView(block.netlist, block.chains, synthetic.chain_spec_for(block), Settings())
    data = block.snapshot(view)
    data["electrical"]["violators"]["shift"]["slow"] = [["slew", "scan_out[0]", 320.0, 339.0]]
    hop = next(item for item in data["hops"] if item["load"] == "f1")
    for corner in ("slow", "fast"):
        hop["timing"][corner]["hold_slack"] = [-3.0, -2.0]
    plan = rounds.Plan([], [rounds._unfixed(hop, {"slow": -3.0, "fast": -3.0}, "after_final_eco", "planted miss")])
    records = rounds.leftover(plan, data, True)
    records += rounds.with_slacks(electrical.unfixed_records(data), data)
    print("\n".join("%s %s %s" % (item["reason"], item["load"], sorted(item)) for item in records))
    assert [item["reason"] for item in records] == ["after_final_eco", "electrical"]
    keys = set(unfixed.FIELDS) | {"hold_slow_ps", "hold_fast_ps", "setup_slow_ps", "setup_fast_ps"}
    assert all(set(item) == keys for item in records)
    assert records[0]["hold_slow_ps"] == -3.0
    assert records[1]["setup_slow_ps"] is not None


def test_violations_are_counted_repaired_and_reported():
    block = long_hop()
    view = snapshot.ScanView(block.netlist, block.chains, synthetic.chain_spec_for(block), Settings())
    data = block.snapshot(view)
    data["electrical"]["violators"]["functional"]["slow"] = [
        ["slew", "scan_out[0]", 320.0, 341.0], ["slew", "u_other/A", 320.0, 400.0]]
    data["electrical"]["violators"]["shift"]["slow"] = [["slew", "scan_out[0]", 320.0, 339.0]]
    data["electrical"]["violators"]["shift"]["fast"] = [["capacitance", "lw1/Y", 60.0, 61.0]]
    counts = electrical.counts(data)
    print(counts)
    assert counts[("slew", "functional", "slow")] == 2 and counts[("slew", "shift", "slow")] == 1
    assert sum(counts.values()) == 4

    repairs, others = electrical.plan_repairs(data, block.netlist, Settings(), 1)
    print([(r.inst, r.net, r.far_pin, r.x_um, r.y_um) for r in repairs], others)
    assert [repair.far_pin for repair in repairs] == ["f2/SI", "scan_out[0]"]
    assert (repairs[0].x_um, repairs[0].y_um) == pytest.approx((75.0, 110.0))
    assert (repairs[1].x_um, repairs[1].y_um) == pytest.approx((100.0, 5.0))
    assert [item[3] for item in others] == ["u_other/A"]

    from miskolc_scan.edits import EditList
    edit_list = electrical.add_repair_edits(EditList("synthetic", "repair", None), repairs, BUFFER, block.netlist)
    assert [edit["op"] for edit in edit_list.edits[5:]] == [
        "create_net", "add_cell", "connect", "connect", "connect_port"]

    busy, others = electrical.plan_repairs(data, block.netlist, Settings(), 1, {"scan_out[0]"})
    assert len(busy) == 1 and len(others) == 3

    # a violation that the first snapshot had already is left alone
    repeated, others = electrical.plan_repairs(data, block.netlist, Settings(), 1, first=data)
    print([item[6] for item in others])
    assert not repeated and sum(item[6].endswith("first snapshot already, and no worse") for item in others) == 3

    # one that grew since the first snapshot is repaired
    first = copy.deepcopy(data)
    first["electrical"]["violators"]["shift"]["slow"] = [["slew", "scan_out[0]", 320.0, 330.0]]
    first["electrical"]["violators"]["functional"]["slow"] = [["slew", "scan_out[0]", 320.0, 330.0]]
    grown, others = electrical.plan_repairs(data, block.netlist, Settings(), 1, first=first)
    print([repair.far_pin for repair in grown])
    assert "scan_out[0]" in [repair.far_pin for repair in grown]

    records = electrical.unfixed_records(data)
    print(records)
    assert [record["reason"] for record in records] == ["electrical"] * 2
    assert {record["load"] for record in records} == {"f2", "scan_out[0]"}
    assert [record["slack_ps"] for record in records if record["load"] == "scan_out[0]"] == [-21.0]
    lines = electrical.report_lines([("eco1", counts)])
    print("\n".join(lines))
    rows = [line.split() for line in lines if line.startswith("eco1")]
    assert len(rows) == 4 and sum(int(value) for row in rows for value in row[3:]) == 4

    # a driver too slow for its own limit gains nothing from a buffer on its branch
    for corner in ("slow", "fast"):
        rows = data["electrical"]["corners"][corner]["nets"]["f0_qn"]["slew"]
        for pin in rows:
            rows[pin][0] = 20.0
    data["electrical"]["violators"]["shift"]["fast"].append(["slew", "lw0/A", 20.0, 40.0])
    repairs, others = electrical.plan_repairs(data, block.netlist, Settings(), 1)
    reasons = [item[6] for item in others if item[3] == "lw0/A"]
    print(reasons)
    assert "lw0/A" not in [repair.far_pin for repair in repairs]
    assert reasons and reasons[0].startswith("a buffer on the scan branch is predicted to leave slew")


# checks that cannot run

def test_missing_electrical_inputs_stop_reorder():
    block = row_24_block()
    view = snapshot.ScanView(block.netlist, block.chains, synthetic.chain_spec_for(block), Settings())
    data = block.snapshot(view)
    part = data.pop("electrical")
    with pytest.raises(ScanError) as error:
        checker_of(data)
    print(error.value)
    assert "no electrical part" in str(error.value)

    data["electrical"] = part
    table = part["corners"]["fast"]["liberty"].pop(synthetic.SCAN)
    with pytest.raises(ScanError) as error:
        checker_of(data)
    print(error.value)
    assert "no output slew" in str(error.value)
    part["corners"]["fast"]["liberty"][synthetic.SCAN] = table

    del part["corners"]["slow"]["liberty"][BUFFER]
    with pytest.raises(ScanError) as error:
        checker_of(data)
    print(error.value)
    assert BUFFER in str(error.value)


def test_a_slew_buffer_that_the_guard_refuses_is_left_out():
    from miskolc_scan import guard as guards

    block = long_hop()
    view = snapshot.ScanView(block.netlist, block.chains, synthetic.chain_spec_for(block), Settings())
    data = block.snapshot(view)
    data["electrical"]["violators"]["shift"]["slow"] = [["slew", "lw0/A", 320.0, 341.0]]
    repairs, _ = electrical.plan_repairs(data, block.netlist, Settings(), 1)
    print("unguarded:", [(repair.hop["driver"], repair.far_pin) for repair in repairs])
    assert [repair.far_pin for repair in repairs] == ["lw0/A"]
    driver = repairs[0].hop["driver"]

    # the driver sits at 6 ps of fast hold and loses 5 ps per fF it sheds
    figures = {"setup_ps": 50.0, "hold_ps": 6.0, "setup_up": -5.0, "setup_down": -4.0, "hold_up": 3.0,
               "hold_down": 5.0, "up_ff": 2.0, "down_ff": 1.0}
    data["guard"]["drivers"][driver] = {"pin": driver + "/QN", "corners": {corner: dict(figures)
                                                                          for corner in ("slow", "fast")}}
    guard = guards.Guard(data, None, 5.0)
    repairs, others = electrical.plan_repairs(data, block.netlist, Settings(), 1, guard=guard)
    reasons = [item[6] for item in others if item[3] == "lw0/A"]
    print(reasons)
    assert not repairs and reasons and "functional hold" in reasons[0]
