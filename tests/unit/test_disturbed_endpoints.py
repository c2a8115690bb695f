"""Endpoints behind rerouted nets and their repair"""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "src"))

from miskolc_scan import disturbed  # noqa: E402
from miskolc_scan.edits import EditList, check_preconditions  # noqa: E402
from miskolc_scan.netlist import Instance, Master, Netlist, Port  # noqa: E402

FLOP = "SDFHx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"
NAND = "NAND2xp5_ASAP7_75t_R"
GATE = "ICGx1_ASAP7_75t_R"
HOLD = "HB1xp67_ASAP7_75t_R"


def masters():
    return {
        FLOP: Master(FLOP, {"CLK": "INPUT", "D": "INPUT", "SE": "INPUT", "SI": "INPUT", "QN": "OUTPUT"}),
        BUFFER: Master(BUFFER, {"A": "INPUT", "Y": "OUTPUT"}),
        HOLD: Master(HOLD, {"A": "INPUT", "Y": "OUTPUT"}),
        NAND: Master(NAND, {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
        GATE: Master(GATE, {"CLK": "INPUT", "ENA": "INPUT", "SE": "INPUT", "GCLK": "OUTPUT"}),
    }


def flop(name, clock, data, out, scan_in="si_n", enable="se_n"):
    return Instance(name, FLOP, {"CLK": clock, "D": data, "SE": enable, "SI": scan_in, "QN": out}, 10.0, 5.0)


def block():
    """A buffered leaf clocks launch and capture flops, a gated leaf clocks a third.

    launch.QN -> nand -> capture.D, a port -> capture.SI, and launch.QN ->
    scan_out. A clock gate on the root feeds the gated flop.
    """
    instances = {
        "leaf_buf": Instance("leaf_buf", BUFFER, {"A": "clk_root", "Y": "clk_leaf"}),
        "gate": Instance("gate", GATE, {"CLK": "clk_root", "ENA": "enable_n", "SE": "test_n", "GCLK": "gclk"}),
        "launch": flop("launch", "clk_leaf", "d0", "q_launch"),
        "capture": flop("capture", "clk_leaf", "nand_y", "q_capture", scan_in="scan_in_n"),
        "gated": flop("gated", "gclk", "d1", "q_gated"),
        "nand": Instance("nand", NAND, {"A": "q_launch", "B": "other_n", "Y": "nand_y"}),
    }
    ports = {"scan_in": Port("scan_in", "INPUT", "scan_in_n", 0.0, 0.0),
             "scan_out": Port("scan_out", "OUTPUT", "q_launch", 20.0, 0.0)}
    return Netlist("x", instances, ports, masters())


CLOCKS = {"clk_root", "clk_leaf", "gclk"}


# endpoints behind changed nets

def test_a_data_net_reaches_the_capture_pin_and_the_port():
    behind = disturbed.endpoints_behind(block(), {"q_launch"}, CLOCKS)
    print(sorted(behind))
    assert set(behind) == {"capture/D", "scan_out"}
    assert behind["capture/D"] == {"q_launch"}


def test_a_clock_leaf_reaches_capture_pins_and_the_launched_paths():
    behind = disturbed.endpoints_behind(block(), {"clk_leaf"}, CLOCKS)
    print(sorted(behind))
    assert {"launch/D", "launch/SI", "launch/SE", "capture/D", "capture/SI", "capture/SE", "scan_out"} \
        <= set(behind)
    assert "gated/D" not in behind


def test_a_clock_root_passes_the_gate_and_makes_its_enable_an_endpoint():
    behind = disturbed.endpoints_behind(block(), {"clk_root"}, CLOCKS)
    print(sorted(behind))
    assert {"gate/ENA", "gate/SE", "gated/D", "capture/D"} <= set(behind)


def test_a_net_with_no_loads_has_no_endpoint():
    assert disturbed.endpoints_behind(block(), {"gone_net"}, CLOCKS) == {}


# losses against the first timing

def slacks(setup, hold):
    return {"setup": setup, "hold": hold}


def test_a_loss_is_a_slack_below_the_smaller_of_its_first_value_and_the_margin():
    behind = {"capture/D": {"clk_leaf"}, "launch/D": {"clk_leaf"}, "capture/SI": {"clk_leaf"}}
    first = {("shift", "fast"): {"capture/D": slacks(50.0, 0.10), "launch/D": slacks(50.0, 12.0),
                                 "capture/SI": slacks(40.0, 3.0)}}
    after = {("shift", "fast"): {"capture/D": slacks(50.0, -0.16), "launch/D": slacks(50.0, 6.0),
                                 "capture/SI": slacks(40.0, 2.995), "new/D": slacks(1.0, 1.0)}}
    found, unmatched = disturbed.losses(first, after, behind, 5.0)
    for item in found:
        print(item.text())
    # capture/D went from +0.10 to -0.16 ps; launch/D stays above the 5 ps margin; capture/SI moved
    # by less than the tolerance
    assert [(item.endpoint, item.check) for item in found] == [("capture/D", "hold")]
    assert found[0].floor_ps == 0.10 and found[0].mode == "shift"
    assert unmatched == []


def test_an_endpoint_without_a_first_slack_is_counted_apart():
    behind = {"new/D": {"n"}}
    found, unmatched = disturbed.losses({}, {("functional", "slow"): {"new/D": slacks(-3.0, 1.0)}}, behind, 5.0)
    assert found == [] and unmatched == ["new/D"]


# order-keeping fixes

def delays(master, corner):
    return {HOLD: (8.0, 10.0), BUFFER: (4.0, 5.0)}[master]


def names():
    counter = [0]

    def name_for():
        counter[0] += 1
        return "fix_%d" % counter[0], "fix_%d_y" % counter[0]
    return name_for


def loss(endpoint, check, after, first, mode="shift", corner="fast"):
    return disturbed.Loss(endpoint, mode, corner, check, first, after, min(first, 5.0), ["clk_leaf"])


FLOORS = {"functional": 5.0, "shift": 20.0}


def test_a_hold_loss_gets_the_first_cell_that_restores_its_floor():
    found = [loss("capture/D", "hold", -0.16, 0.10)]
    after = {("functional", "slow"): {"capture/D": slacks(60.0, 3.0)}, ("shift", "slow"): {"capture/D": slacks(80.0, 9.0)}}
    repairs, left = disturbed.plan(found, block(), after, delays, [HOLD, BUFFER], FLOORS, set(), names())
    print(repairs, left)
    assert left == []
    assert [(item.endpoint, item.master) for item in repairs] == [("capture/D", HOLD)]


def test_a_cell_that_would_cut_setup_below_its_floor_is_refused():
    found = [loss("capture/D", "hold", -0.16, 0.10)]
    # functional setup of 12 ps: the HB1 (10 ps) would leave 2 ps, the buffer (5 ps) 7 ps
    after = {("functional", "slow"): {"capture/D": slacks(12.0, 3.0)}}
    repairs, left = disturbed.plan(found, block(), after, delays, [HOLD, BUFFER], FLOORS, set(), names())
    assert [item.master for item in repairs] == [BUFFER]
    after = {("functional", "slow"): {"capture/D": slacks(4.0, 3.0)}}
    repairs, left = disturbed.plan(found, block(), after, delays, [HOLD, BUFFER], FLOORS, set(), names())
    print(left)
    assert repairs == [] and len(left) == 1 and "setup" in left[0][1]


def test_setup_losses_and_busy_or_gated_endpoints_are_reported_with_a_reason():
    found = [loss("capture/D", "setup", -2.0, 1.0, mode="functional", corner="slow"),
             loss("capture/SI", "hold", -1.0, 2.0),
             loss("gate/ENA", "hold", -1.0, 2.0)]
    repairs, left = disturbed.plan(found, block(), {}, delays, [HOLD], FLOORS, {"capture/SI"}, names())
    reasons = {item.endpoint: reason for item, reason in left}
    print(reasons)
    assert repairs == []
    assert "no order-keeping fix" in reasons["capture/D"]
    assert "another fix" in reasons["capture/SI"]
    assert "clock gate" in reasons["gate/ENA"]


def test_the_repair_edits_put_the_cell_between_the_net_and_the_endpoint_alone():
    netlist = block()
    found = [loss("capture/D", "hold", -0.16, 0.10), loss("scan_out", "hold", -1.0, 1.0)]
    repairs, _ = disturbed.plan(found, netlist, {}, delays, [HOLD], FLOORS, set(), names())
    edits = EditList("x", "repair", None)
    disturbed.add_repair_edits(edits, repairs, netlist)
    for edit in edits.edits:
        print(edit)
    assert check_preconditions(edits, netlist) is None
    moves = [(edit.get("inst") or edit.get("port"), edit["from_net"], edit["to_net"])
             for edit in edits.edits if edit["op"] in ("connect", "connect_port") and edit["from_net"]]
    assert ("capture", "nand_y", "fix_1_y") in moves or ("capture", "nand_y", "fix_2_y") in moves
    assert any(item[0] == "scan_out" and item[1] == "q_launch" for item in moves)


def test_the_loads_of_hops_that_the_close_made_are_left_out():
    def hop(driver, load, cells=()):
        return {"driver": driver, "load": load, "load_pin": load + "/SI", "cells": [{"inst": name} for name in cells]}

    first = {"hops": [hop("a", "b"), hop("b", "c", ["hold_1"]), hop("c", "d")]}
    after = {"hops": [hop("a", "c"), hop("c", "b"), hop("b", "d", ["hold_1"]), hop("a", "b")]}
    assert disturbed.new_hop_loads(first, after) == {"c/SI", "b/SI", "d/SI"}
    after = {"hops": [hop("a", "b"), hop("b", "c"), hop("c", "d")]}
    # the hold cell between b and c was removed, so that hop is the close's own too
    assert disturbed.new_hop_loads(first, after) == {"c/SI"}
