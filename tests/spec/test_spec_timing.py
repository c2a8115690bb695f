"""Pair credit, prediction and functional guard"""

import copy
import json
import os

import pytest

pytestmark = pytest.mark.runs("reorder:main")

CORNERS = ("slow", "fast")
MARGIN_PS = 5.0
SLOPE_PS_PER_FF = 2.0


def make_predictor(snapshot):
    from miskolc_scan.predict import Predictor
    return Predictor(snapshot)


def make_guard(snapshot, reference, margin_ps):
    from miskolc_scan.guard import Guard
    return Guard(snapshot, reference, margin_ps)


@pytest.fixture(scope="module")
def template(jobs):
    # take the layout of a real snapshot and overwrite only the figures under test
    run = jobs.get("reorder:main")
    path = run.path("snapshot.json")
    assert os.path.exists(path), run.describe()
    with open(path) as handle:
        return json.load(handle)


def node(pin, early, late):
    """Clock path node with the same figures for the rising edge and, one half period later, the falling edge"""
    return [pin, 0, early, 1000.0 + early, late, 1000.0 + late]


ROOT = node("test_clk", 0.0, 0.0)
PIX_MUX = node("u_pix_mux/Y", 20.0, 25.0)
PIX_BUF = node("u_pix_buf/Y", 60.0, 70.0)

# Hand figures: pr_1 and pr_2 share the path up to u_pix_buf/Y (credit 70 - 60 = 10 ps), pr_3 leaves it
# after u_pix_mux/Y (credit 25 - 20 = 5 ps), and br_1 shares only the test clock port (credit 0).
PATHS = {
    "pr_1": [ROOT, PIX_MUX, PIX_BUF, node("pr_1/CLK", 62.0, 73.0)],
    "pr_2": [ROOT, PIX_MUX, PIX_BUF, node("pr_2/CLK", 63.0, 75.0)],
    "pr_3": [ROOT, PIX_MUX, node("u_pix_side/Y", 55.0, 66.0), node("pr_3/CLK", 57.0, 69.0)],
    "br_1": [ROOT, node("u_bus_mux/Y", 22.0, 28.0), node("u_bus_buf/Y", 58.0, 69.0), node("br_1/CLK", 61.0, 72.0)],
}

def with_paths(template, paths):
    snapshot = copy.deepcopy(template)
    for name, path in paths.items():
        for corner in CORNERS:
            snapshot["elements"][name]["corners"][corner]["clock_path"] = copy.deepcopy(path)
    return snapshot


def shifted(path, early=0.0, late=0.0):
    """The same path with the arrival at the clock pin moved"""
    leaf = path[-1]
    return path[:-1] + [node(leaf[0], leaf[2] + early, leaf[4] + late)]


@pytest.mark.parametrize("corner", CORNERS)
def test_pair_credit_is_late_minus_early_at_the_last_shared_node(template, corner, report):
    predictor = make_predictor(with_paths(template, PATHS))
    for driver, load, expected in (("pr_1", "pr_2", 10.0), ("pr_2", "pr_1", 10.0), ("pr_1", "pr_3", 5.0)):
        credit = predictor.credit(driver, load, corner)
        report("%s credit %s -> %s: %.3f ps, by hand %.1f ps" % (corner, driver, load, credit, expected))
        assert credit == pytest.approx(expected, abs=1e-3)


@pytest.mark.parametrize("corner", CORNERS)
def test_pair_split_at_the_root_gets_no_credit(template, corner, report):
    predictor = make_predictor(with_paths(template, PATHS))
    for driver, load in (("pr_1", "br_1"), ("br_1", "pr_2")):
        credit = predictor.credit(driver, load, corner)
        report("%s credit %s -> %s: %.3f ps, by hand 0" % (corner, driver, load, credit))
        assert credit == pytest.approx(0.0, abs=1e-3)


# pr_1 drives pr_4 in the prediction; the routed hops are pr_1 -> pr_2 and pr_3 -> pr_4.
PAIR = ("pr_1", "pr_4")
PR_4 = [ROOT, PIX_MUX, PIX_BUF, node("pr_4/CLK", 64.0, 76.0)]
PR_4_APART = [ROOT, node("u_far_mux/Y", 21.0, 27.0), node("u_far_buf/Y", 59.0, 71.0), node("pr_4/CLK", 64.0, 76.0)]


def predicted(snapshot, corner):
    return make_predictor(snapshot).hop(*PAIR, corner=corner)


def timer_moves(snapshot, driver, load, hold_ps=0.0, setup_ps=0.0):
    """Move the timer's slack of a routed hop as a change of clock arrivals would move it"""
    found = [hop for hop in snapshot["hops"] if hop["driver"] == driver and hop["load"] == load]
    assert len(found) == 1, "no routed hop %s -> %s in the snapshot" % (driver, load)
    for corner in CORNERS:
        timing = found[0]["timing"][corner]
        timing["hold_slack"] = [value + hold_ps for value in timing["hold_slack"]]
        timing["setup_slack"] = [value + setup_ps for value in timing["setup_slack"]]
    return snapshot


@pytest.mark.parametrize("corner", CORNERS)
def test_prediction_gains_exactly_the_pair_credit(template, corner, report):
    shared = with_paths(template, dict(PATHS, pr_4=PR_4))
    # apart from the root, the routed hop pr_3 -> pr_4 loses its own credit of 5 ps at the timer too
    apart = timer_moves(with_paths(template, dict(PATHS, pr_4=PR_4_APART)), "pr_3", "pr_4", -5.0, -5.0)
    shared_hold, shared_setup = predicted(shared, corner)
    apart_hold, apart_setup = predicted(apart, corner)
    report("%s pr_1 -> pr_4: hold %.3f sharing u_pix_buf, %.3f apart from the root; setup %.3f and %.3f"
           % (corner, shared_hold, apart_hold, shared_setup, apart_setup))
    assert shared_hold - apart_hold == pytest.approx(10.0, abs=1e-3)
    assert shared_setup - apart_setup == pytest.approx(10.0, abs=1e-3)


# changed path, routed hop whose timer slack moves with it, its hold and setup change, and the expected
# change of the predicted hold and setup of pr_1 -> pr_4
ARRIVAL_CASES = [
    ("pr_1", dict(early=7.0), ("pr_1", "pr_2"), (7.0, 0.0), (7.0, 0.0)),
    ("pr_1", dict(late=3.0), ("pr_1", "pr_2"), (0.0, -3.0), (0.0, -3.0)),
    ("pr_4", dict(late=4.0), ("pr_3", "pr_4"), (-4.0, 0.0), (-4.0, 0.0)),
    ("pr_4", dict(early=2.0), ("pr_3", "pr_4"), (0.0, 2.0), (0.0, 2.0)),
]


@pytest.mark.parametrize("corner", CORNERS)
@pytest.mark.parametrize("name,move,routed,timer,expected", ARRIVAL_CASES,
                         ids=["driver early +7", "driver late +3", "load late +4", "load early +2"])
def test_prediction_follows_each_arrival_of_the_formula(template, corner, name, move, routed, timer, expected,
                                                        report):
    paths = dict(PATHS, pr_4=PR_4)
    hold, setup = predicted(with_paths(template, paths), corner)
    changed = with_paths(template, dict(paths, **{name: shifted(paths[name], **move)}))
    new_hold, new_setup = predicted(timer_moves(changed, *routed, *timer), corner)
    report("%s %s %s: hold %+.3f (by hand %+.1f), setup %+.3f (by hand %+.1f)"
           % (corner, name, move, new_hold - hold, expected[0], new_setup - setup, expected[1]))
    assert new_hold - hold == pytest.approx(expected[0], abs=1e-3)
    assert new_setup - setup == pytest.approx(expected[1], abs=1e-3)


def guard_snapshot(template, functional):
    """Functional slacks by hand, and a clock-to-output slope of 2 ps/fF on every arc"""
    snapshot = copy.deepcopy(template)
    for name, (setup, hold) in functional.items():
        snapshot["functional"][name] = {"setup_slow_ps": setup, "hold_fast_ps": hold}
        for corner in CORNERS:
            timing = snapshot["elements"][name]["corners"][corner]
            timing["slope"] = {"early": [SLOPE_PS_PER_FF] * 2, "late": [SLOPE_PS_PER_FF] * 2}
            # the load trials' figures: setup falls and hold rises by the slope per fF
            snapshot["guard"]["drivers"][name]["corners"][corner] = {
                "setup_ps": setup if corner == "slow" else None, "hold_ps": hold if corner == "fast" else None,
                "setup_up": -SLOPE_PS_PER_FF, "setup_down": -SLOPE_PS_PER_FF,
                "hold_up": SLOPE_PS_PER_FF, "hold_down": SLOPE_PS_PER_FF}
    return snapshot


FUNCTIONAL = {
    "pr_1": (200.0, 300.0),
    "pr_2": (300.0, 20.0),
    "pr_3": (3.0, 300.0),
    "pr_4": (8.0, 300.0),
    "pf_0": (-10.0, 300.0),
    "pf_1": (300.0, -3.0),
    "pf_2": (300.0, 8.0),
}

# driver, load change in fF, the slack that it gives, accepted
GUARD_CASES = [
    ("pr_1", 0.5, "setup +200 to +199 ps", True),
    ("pr_2", -0.25, "hold +20 to +19.5 ps", True),
    ("pr_3", 1.0, "tight setup +3 to +1 ps", False),
    ("pr_4", 2.0, "setup +8 to +4 ps, under the 5 ps margin", False),
    ("pr_4", 1.0, "setup +8 to +6 ps", True),
    ("pf_0", 0.5, "missing setup -10 to -11 ps", False),
    ("pf_0", -0.5, "missing setup -10 to -9 ps, hold +300 to +299 ps", True),
    ("pf_1", -0.5, "missing hold -3 to -4 ps", False),
    ("pf_2", -2.0, "hold +8 to +4 ps after a shorter wire", False),
]


@pytest.mark.parametrize("driver,delta,what,accepted", GUARD_CASES, ids=[case[2] for case in GUARD_CASES])
def test_functional_guard(template, driver, delta, what, accepted, report):
    guard = make_guard(guard_snapshot(template, FUNCTIONAL), None, MARGIN_PS)
    verdict = guard.check(driver, delta)
    report("%s: %+.2f fF on %s must be %s, guard says %s"
           % (what, delta, driver, "accepted" if accepted else "refused", verdict.text()))
    assert verdict.ok == accepted


def test_functional_guard_compares_with_the_first_snapshot(template, report):
    first = guard_snapshot(template, {"pr_1": (200.0, 300.0), "pr_3": (3.0, 300.0)})
    current = guard_snapshot(template, {"pr_1": (6.0, 300.0), "pr_3": (6.0, 300.0)})
    guard = make_guard(current, first, MARGIN_PS)
    report("pr_1 was +200 ps and is +6 ps: +1 fF gives +4 ps, under min(200, 5)")
    assert not guard.check("pr_1", 1.0).ok
    report("pr_3 was +3 ps and is +6 ps: +1 fF gives +4 ps, above min(3, 5)")
    assert guard.check("pr_3", 1.0).ok
