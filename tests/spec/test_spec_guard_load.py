"""Load change under the functional guard"""

import copy

import pytest

from test_spec_timing import CORNERS, MARGIN_PS, make_guard, make_predictor, template  # noqa: F401

pytestmark = pytest.mark.runs("reorder:main")

SLOPE_PS_PER_FF = 6.4
FAR_UM = 120.0
MASTER = "HB1xp67_ASAP7_75t_R"
SCAN_MASTER = "SDFHx1_ASAP7_75t_R"

# br_0 drives br_1 through hold_0, and br_1 drives br_2 directly
DRIVER, LOAD = "br_0", "br_1"
DIRECT_DRIVER, DIRECT_ROUTED, DIRECT_LOAD = "br_1", "br_2", "bs_1"

# hand figures per corner in fF
WIRE_FF_PER_UM = {"slow": 0.07, "fast": 0.06}
BUFFER_PIN_FF = {"slow": 0.30, "fast": 0.31}
SI_PIN_FF = {"slow": 0.54, "fast": 0.52}
ROUTED_FF = {"slow": 0.45, "fast": 0.43}


def routed_hop(snapshot, driver, load):
    found = [hop for hop in snapshot["hops"] if hop["driver"] == driver and hop["load"] == load]
    assert len(found) == 1, "the snapshot has no routed hop %s -> %s" % (driver, load)
    return found[0]


def load_snapshot(template, functional, direct_routed_ff=None):
    """hold_0 moved to 1 um from br_0, with capacitances, slacks and slopes by hand"""
    snapshot = copy.deepcopy(template)
    for corner in CORNERS:
        snapshot["wire_model"][corner]["cap_per_um_ff"] = WIRE_FF_PER_UM[corner]
        snapshot["pin_caps"][corner]["%s/A" % MASTER] = BUFFER_PIN_FF[corner]
        snapshot["pin_caps"][corner]["%s/SI" % SCAN_MASTER] = SI_PIN_FF[corner]

    # place the routed buffer next to its driver
    hop = routed_hop(snapshot, DRIVER, LOAD)
    assert [cell["master"] for cell in hop["cells"]] == [MASTER], "%s -> %s is not buffered by one %s" % (
        DRIVER, LOAD, MASTER)
    driver, load = snapshot["elements"][DRIVER], snapshot["elements"][LOAD]
    hop["cells"][0].update(x_um=driver["x_um"] + 1.0, y_um=driver["y_um"])
    hop["segments"][0][2] = 1.0
    hop["segments"][1][2] = abs(load["x_um"] - driver["x_um"] - 1.0) + abs(load["y_um"] - driver["y_um"])
    hop["branch_cap_ff"] = dict(ROUTED_FF)
    if direct_routed_ff:
        routed_hop(snapshot, DIRECT_DRIVER, DIRECT_ROUTED)["branch_cap_ff"] = dict(direct_routed_ff)

    # set functional slacks and one slope on every arc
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


@pytest.mark.parametrize("distance", [1.0, 1.8], ids=["same distance", "0.8 um further"])
def test_same_buffer_at_the_same_distance_is_no_load_change(template, distance, report):
    snapshot = load_snapshot(template, {DRIVER: (-12.0, 300.0)})
    predictor = make_predictor(snapshot)
    deltas = {corner: predictor.load_delta(DRIVER, LOAD, MASTER, distance, corner) for corner in CORNERS}
    report("%s -> %s through a %s at %.1f um: load change %s, by hand 0"
           % (DRIVER, LOAD, MASTER, distance, deltas))
    assert deltas == pytest.approx({corner: 0.0 for corner in CORNERS}, abs=1e-9)

    verdict = make_guard(snapshot, None, MARGIN_PS).check(DRIVER, deltas["slow"])
    report("setup at -12 ps with an unchanged branch must be accepted, guard says %s" % verdict.text())
    assert verdict.ok


@pytest.mark.parametrize("corner", CORNERS)
@pytest.mark.parametrize("distance", [FAR_UM, 2.2], ids=["120 um away", "1.2 um further"])
def test_same_master_placed_elsewhere_is_a_new_branch(template, corner, distance, report):
    predictor = make_predictor(load_snapshot(template, {}))
    delta = predictor.load_delta(DRIVER, LOAD, MASTER, distance, corner)
    expected = WIRE_FF_PER_UM[corner] * distance + BUFFER_PIN_FF[corner] - ROUTED_FF[corner]
    report("%s: a %s at %.1f um adds %.3f fF, by hand %.2f x %.1f + %.2f - %.2f = %.3f fF"
           % (corner, MASTER, distance, delta, WIRE_FF_PER_UM[corner], distance, BUFFER_PIN_FF[corner],
              ROUTED_FF[corner], expected))
    assert delta == pytest.approx(expected, abs=1e-6)


def test_far_branch_is_refused_on_a_19ps_setup_path(template, report):
    snapshot = load_snapshot(template, {DRIVER: (19.0, 300.0)})
    delta = make_predictor(snapshot).load_delta(DRIVER, LOAD, MASTER, FAR_UM, "slow")
    guard = make_guard(snapshot, None, MARGIN_PS)
    verdict = guard.check(DRIVER, delta)
    report("+19 ps setup with %.3f fF more at %.1f ps/fF gives %.1f ps against a %.0f ps margin"
           " and must be refused, guard says %s"
           % (delta, SLOPE_PS_PER_FF, 19.0 - SLOPE_PS_PER_FF * delta, MARGIN_PS, verdict.text()))
    assert not verdict.ok

    # a load change of 1 fF leaves +12.6 ps, so the refusal comes from the amount
    report("+1 fF on the same driver leaves +12.6 ps and must be accepted")
    assert guard.check(DRIVER, 1.0).ok


# routed branch of br_1 less the new one to bs_1, the new branch adding load, and the verdict
DIRECT_CASES = [(-0.01, "adds 0.01 fF", False), (0.0, "adds nothing", True), (0.3, "is 0.3 fF lighter", True)]


@pytest.mark.parametrize("lighter,what,accepted", DIRECT_CASES, ids=[case[1] for case in DIRECT_CASES])
def test_direct_si_connection_on_a_missing_path(template, lighter, what, accepted, report):
    new = {corner: WIRE_FF_PER_UM[corner] * 1.0 + SI_PIN_FF[corner] for corner in CORNERS}
    routed = {corner: new[corner] + lighter for corner in CORNERS}
    snapshot = load_snapshot(template, {DIRECT_DRIVER: (-10.0, 300.0)}, routed)
    predictor = make_predictor(snapshot)
    deltas = {corner: predictor.load_delta(DIRECT_DRIVER, DIRECT_LOAD, None, 1.0, corner) for corner in CORNERS}
    report("%s -> %s/SI at 1 um %s: load change %s" % (DIRECT_DRIVER, DIRECT_LOAD, what, deltas))
    assert deltas == pytest.approx({corner: -lighter for corner in CORNERS}, abs=1e-6)

    verdict = make_guard(snapshot, None, MARGIN_PS).check(DIRECT_DRIVER, deltas["slow"])
    report("setup at -10 ps, a branch that %s must be %s, guard says %s"
           % (what, "accepted" if accepted else "refused", verdict.text()))
    assert verdict.ok == accepted
