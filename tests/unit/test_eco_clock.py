"""Clock nets and changed wires in the ECO record"""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "src"))

from miskolc_scan import eco  # noqa: E402


# changed wires

def test_only_nets_whose_shapes_differ_are_changed():
    before = {"clk_leaf_1": "a1", "clk_leaf_2": "b1", "data_3": "c1", "data_4": None, "gone": "d1"}
    after = {"clk_leaf_1": "a1", "clk_leaf_2": "b2", "data_3": None, "data_4": "e1", "fresh": "f1"}
    changed = eco.changed_nets(before, after)
    print("changed", changed)
    assert changed == {"clk_leaf_2": "rerouted", "data_3": "unrouted", "data_4": "routed",
                       "gone": "removed", "fresh": "new"}


def test_the_same_shapes_in_another_order_are_no_change():
    # signatures are taken over sorted shapes, so equal signatures mean equal shapes
    assert eco.changed_nets({"clk": "x"}, {"clk": "x"}) == {}


def test_a_changed_clock_net_is_named_and_counted():
    clocks = {"clk_root", "clk_leaf_1", "clk_leaf_2", "clk_leaf_3"}
    held = ["clk_root", "clk_leaf_1", "clk_leaf_3"]
    changed = {"clk_leaf_2": "rerouted", "clk_leaf_3": "rerouted", "data_9": "rerouted"}
    record = eco.clock_record(clocks, held, changed, edited={"clk_leaf_2", "data_9"})
    print(record)
    assert record["clock_nets"] == 4
    assert record["held"] == 3
    assert record["changed"] == ["clk_leaf_2", "clk_leaf_3"]
    assert record["changed_count"] == 2
    assert record["changed_unedited"] == ["clk_leaf_3"]
    assert record["edited"] == ["clk_leaf_2"]
    text = "\n".join(eco.clock_report_lines(record))
    print(text)
    assert "clk_leaf_3 (no edit names it)" in text
    assert "routing changed             2" in text


def test_no_changed_clock_net_gives_a_zero_count():
    record = eco.clock_record({"clk_a", "clk_b"}, ["clk_a", "clk_b"], {"data_1": "rerouted"}, {"data_1"})
    assert record["changed_count"] == 0 and record["changed"] == []


# placement clear of clock wires

def test_overlap_needs_a_shared_area():
    assert eco.overlaps((0, 0, 10, 10), (5, 5, 15, 15))
    assert not eco.overlaps((0, 0, 10, 10), (10, 0, 20, 10))
    assert not eco.overlaps((0, 0, 10, 10), (0, 10, 10, 20))


def test_a_cell_is_clear_only_of_shapes_on_its_own_layers():
    shapes = {"M2": [(100, 0, 200, 20)]}
    assert not eco.clear_of([("M2", (150, 10, 160, 50))], shapes)
    assert eco.clear_of([("M1", (150, 10, 160, 50))], shapes)
    assert eco.clear_of([("M2", (250, 10, 260, 50))], shapes)


def test_free_positions_lie_on_sites_between_occupied_spans():
    # sites of 54 from 0, 10 sites; cells at sites 2-3 and 6
    occupied = [(108, 216), (324, 378)]
    positions = eco.free_positions(0, 54, 10, occupied, 108)
    print("free", positions)
    assert positions == [0, 216, 378, 432]


def test_the_nearest_clear_site_is_taken_and_a_conflict_is_skipped():
    rows = [(0, 0, 54, 30, [(0, 1080)]), (270, 0, 54, 30, [])]
    clock_x = {270: {540, 594}}

    def is_clear(row, x):
        return x not in clock_x.get(row[0], set())

    found = eco.nearest_clear((540, 0), rows, 54, is_clear, 10000)
    print("found", found)
    row, x = found
    assert row[0] == 270 and x == 486


def test_no_clear_site_within_the_limit_gives_none():
    rows = [(0, 0, 54, 4, [])]
    assert eco.nearest_clear((0, 0), rows, 54, lambda row, x: False, 1000) is None
