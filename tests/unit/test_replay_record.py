"""Replay record: what a drop kept, changed and built"""

import copy

import pytest

from miskolc_scan.edits import check_preconditions
from miskolc_scan.errors import ScanError
from miskolc_scan.replay import replay, replay_record, report_text
from miskolc_scan.scandef import format_scandef, parse_scandef
from miskolc_scan.settings import Settings
from miskolc_scan.stitch import stitch

from test_branch_point import stock_block
from test_dev_replay import base_block, first_stitch, quiet
from test_dev_support import R, Builder

CLASSES = ("kept_in_place", "reordered", "moved", "added", "placed_anew")


def check_totals(result, record):
    """Every element of the new chains is in exactly one class, and every chain is counted."""
    elements = record["elements"]
    print("elements", elements)
    assert sum(elements[name] for name in CLASSES) == elements["total"] == len(result.elements)
    for entry, chain in zip(record["chains"], result.chains):
        print("  %(name)s target %(target)d, %(old_length)d -> %(length)d, kept %(kept_in_place)d, "
              "moved in %(moved_in)d out %(moved_out)d, added %(added)d, removed %(removed)d, "
              "latches %(latches_before)d -> %(latches_after)d" % entry)
        assert entry["name"] == chain.name
        assert entry["length"] == chain.length and entry["target"] == chain.target
        assert entry["off_target"] == chain.length - chain.target
        assert abs(entry["off_target"]) <= 1
        assert entry["latches_after"] == len(chain.latches)
    for name in CLASSES:
        if name != "moved":
            assert sum(entry[name] for entry in record["chains"]) == elements[name]
    assert sum(entry["moved_in"] for entry in record["chains"]) == len(record["moved"])
    assert sum(entry["moved_out"] for entry in record["chains"]) == len(record["moved"])


def test_unchanged_drop_keeps_every_element_and_latch():
    builder, spec = base_block()
    old, first = first_stitch(builder, spec)
    result, log = replay(builder.netlist(), old, spec, Settings(), progress=quiet)
    record = replay_record(result, log)
    check_totals(result, record)
    assert record["elements"]["kept_in_place"] == len(first.elements)
    assert record["elements"]["removed"] == 0
    assert record["latches"]["kept"] == len(first.latches) > 0
    assert record["latches"]["added"] == record["latches"]["removed"] == 0
    for entry in record["chains"]:
        assert entry["old_length"] == entry["length"]
        assert entry["latches_before"] == entry["latches_after"]


def test_drop_with_removed_and_added_registers():
    builder, spec = base_block(chains=6, length=40, seed=5)
    old, first = first_stitch(builder, spec)
    drop = copy.deepcopy(builder)

    # remove seven elements of one chain and add nine in a corner
    victim = first.chains[0]
    removed = [name for name in victim.elements if name.startswith("ar_")][:7]
    for name in removed:
        del drop.instances[name]
    for index in range(9):
        drop.flop("new_%d" % index, x=110.0, y=110.0 - index)
    result, log = replay(drop.netlist(), old, spec, Settings(), progress=quiet)
    record = replay_record(result, log)
    check_totals(result, record)

    assert sorted(record["removed"]) == sorted(removed)
    assert record["elements"]["removed"] == 7
    assert record["chains"][0]["removed"] == 7
    assert sorted(item["element"] for item in record["added"]) == ["new_%d" % index for index in range(9)]
    assert record["elements"]["added"] == 9
    assert record["elements"]["moved"] == len(log.moved) > 0, "the chain that lost seven must be refilled"
    survivors = len(first.elements) - 7
    assert record["elements"]["kept_in_place"] + record["elements"]["reordered"] \
        + record["elements"]["moved"] == survivors

    # the text report gives the counts and one row a chain
    text = report_text(result, log, drop.netlist(), record)
    counts = dict((line[:34].strip(), line[34:].strip()) for line in text.splitlines() if line.startswith("  "))
    print(text.split("Stock chains")[0].split("Removed")[0])
    assert counts["elements removed"] == "7" and counts["elements added"] == "9"
    assert counts["elements moved to balance"] == str(len(log.moved))
    for chain in result.chains:
        row = [line.split() for line in text.splitlines() if line.split()[:1] == [chain.name]]
        assert row and row[0][1:4] == [str(chain.target), str(first.chains[int(chain.name[5:])].length),
                                       str(chain.length)]


def test_new_tree_adds_a_latch_at_its_piece():
    builder, spec = base_block()
    old, first = first_stitch(builder, spec)
    drop = copy.deepcopy(builder)
    drop.cell("AO22x1" + R, "u_c_clk_mux", A1="clk_a", A2="tm_n", B1="test_clk", B2="test_mode", Y="c_root")
    for index in range(3):
        drop.flop("c_%d" % index, clock="c_root")
    for name in [n for n in first.chains[1].elements if n.startswith("ar_")][:3]:
        del drop.instances[name]
    result, log = replay(drop.netlist(), old, spec, Settings(), progress=quiet)
    record = replay_record(result, log)
    check_totals(result, record)
    print("latches", record["latches"])
    assert record["latches"]["kept"] == len(first.latches)
    assert record["latches"]["added"] >= 1 and record["latches"]["removed"] == 0
    assert any("u_c_clk_mux_Y_rise" in (item["from"], item["to"]) for item in record["latches"]["added_at"])
    assert record["new_pieces"][0]["partition"] == "u_c_clk_mux_Y_rise"


def test_tree_that_leaves_the_drop_removes_its_latch():
    builder = Builder(size_um=80.0, seed=9)
    builder.flops("ar", 40)
    builder.flops("br", 8, clock="b_clk")
    spec = builder.scan_ports(2, 24)
    old, first = first_stitch(builder, spec)
    assert first.latches, "the two trees must share a chain"

    # every b_clk flop goes, and as many a_clk flops come
    drop = copy.deepcopy(builder)
    for name in [name for name in drop.instances if name.startswith("br_")]:
        del drop.instances[name]
    drop.flops("extra", 8)
    result, log = replay(drop.netlist(), old, spec, Settings(), progress=quiet)
    record = replay_record(result, log)
    check_totals(result, record)
    print("latches", record["latches"])
    assert record["latches"]["removed"] == len(first.latches)
    assert record["latches"]["kept"] == record["latches"]["added"] == record["latches"]["new"] == 0
    assert sum(entry["latches_before"] for entry in record["chains"]) == len(first.latches)


def test_replay_at_the_branch_point_repeats_the_stitch():
    builder, spec = stock_block()
    spec = builder.scan_ports(1, 12)
    builder.ports["scan_out[0]"].net = "so_0"
    netlist = builder.netlist()
    first = stitch(netlist, spec, Settings(), progress=quiet, remove_stock_chains=True, defer_latch_clocks=True)
    old = parse_scandef(format_scandef(first.scandef()))

    # replay of the stitch's own SCANDEF onto the same stock-stitched database
    result, log = replay(netlist, old, spec, Settings(), progress=quiet, remove_stock_chains=True,
                         defer_latch_clocks=True)
    record = replay_record(result, log)
    check_totals(result, record)
    print("stock chains", record["stock_chains"])
    assert check_preconditions(result.edits, netlist) is None
    assert result.edits.edits == first.edits.edits
    assert record["stock_chains"]["buffers_removed"] == 3
    assert record["removed_cells"] == 3 and record["new_cells"] == result.edits.count("add_cell") > 0
    assert record["latches"]["kept"] == 1
    assert any(edit["op"] == "defer_clock" for edit in result.edits.edits)


def test_replay_onto_stock_chains_needs_the_option():
    builder, spec = stock_block()
    netlist = builder.netlist()
    first = stitch(netlist, spec, Settings(), progress=quiet, remove_stock_chains=True)
    old = parse_scandef(format_scandef(first.scandef()))
    before = copy.deepcopy(netlist.to_dict())
    with pytest.raises(ScanError, match="--remove-stock-chains"):
        replay(netlist, old, spec, Settings(), progress=quiet)
    assert netlist.to_dict() == before
