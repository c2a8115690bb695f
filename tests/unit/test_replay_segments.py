"""Replay refusals of drops that change a fixed segment"""

import copy
import re

import pytest

from miskolc_scan.errors import ScanError
from miskolc_scan.replay import _listed, replay
from miskolc_scan.scandef import format_scandef, parse_scandef
from miskolc_scan.settings import Settings
from miskolc_scan.stitch import stitch

from test_dev_replay import base_block, quiet


def dont_touch_block():
    builder, spec = base_block()
    builder.flop("keep_reg", data="d_ar_0", x=60.0, y=60.0, dont_touch=True)
    return builder, spec


def stitched(builder, spec):
    result = stitch(builder.netlist(), spec, Settings(), progress=quiet)
    text = format_scandef(result.scandef())
    return parse_scandef(text), result, text


def segment_of(result, name, kind):
    found = [segment for segment in result.segments if name in segment.members]
    assert found, "%s is in no fixed segment" % name
    print("%s segment: %s" % (found[0].kind, " ".join(found[0].members)))
    assert found[0].kind == kind
    return found[0].members


def piece_order(result, name):
    for chain in result.chains:
        for piece in chain.pieces:
            if name in piece.order:
                return piece.order
    raise AssertionError("%s is in no piece" % name)


def listed(members):
    return "%s and %s" % (", ".join(members[:-1]), members[-1])


def refused(drop, old, spec, pattern):
    with pytest.raises(ScanError) as caught:
        replay(drop.netlist(), old, spec, Settings(), progress=quiet)
    print("refused: %s" % caught.value)
    assert re.search(pattern, str(caught.value)), str(caught.value)


def macro_block():
    """Block with four elements in a column beside an SRAM."""
    builder, spec = base_block()
    builder.macro("u_ram", (50.0, 50.0, 58.0, 92.0))
    near = [name for name in builder.instances if name.startswith("ar_")][:4]
    for index, name in enumerate(near):
        builder.instances[name].x_um = 48.5
        builder.instances[name].y_um = 55.0 + index
    return builder, spec, near


def interior_block():
    """Block whose dont-touch element has a neighbour on each side, each with a further neighbour."""
    builder, spec = dont_touch_block()
    old, first, text = stitched(builder, spec)
    members = segment_of(first, "keep_reg", "dont_touch")
    order = piece_order(first, "keep_reg")
    assert len(members) == 3 and members[1] == "keep_reg"
    assert order.index(members[0]) > 0 and order.index(members[-1]) < len(order) - 1
    return builder, spec, old, first, text, members, order


# records of the kind

def test_scandef_records_each_segment_kind():
    builder, spec, old, first, text, members, order = interior_block()
    print("\n".join(line for line in text.splitlines() if "ORDERED" in line))
    assert "+ ORDERED # segment dont_touch" in text
    assert "+ ORDERED # segment synchronizer" in text
    assert old.kinds[members[0]] == "dont_touch"
    assert old.kinds["sync_stage1"] == "synchronizer"
    assert format_scandef(old) == text


def test_unknown_segment_comment_is_refused():
    builder, spec, old, first, text, members, order = interior_block()
    with pytest.raises(ScanError, match="segment comment 'segment frozen'"):
        parse_scandef(text.replace("# segment dont_touch", "# segment frozen"))


# dont-touch segments

def test_removed_dont_touch_element_is_refused():
    builder, spec, old, first, text, members, order = interior_block()
    drop = copy.deepcopy(builder)
    del drop.instances["keep_reg"]
    refused(drop, old, spec, r"dont-touch segment of %s has lost member keep_reg, and no member left is "
                             r"dont-touch" % re.escape(listed(members)))


def test_removed_dont_touch_element_without_kind_record_is_refused():
    builder, spec, old, first, text, members, order = interior_block()
    bare = parse_scandef(re.sub(r" # segment \w+", "", text))
    assert not bare.kinds
    drop = copy.deepcopy(builder)
    del drop.instances["keep_reg"]
    refused(drop, bare, spec, r"fixed segment of %s has lost member keep_reg, and the SCANDEF records no kind"
                              % re.escape(listed(members)))


def test_dont_touch_segment_losing_a_neighbour_is_refused():
    builder, spec, old, first, text, members, order = interior_block()
    drop = copy.deepcopy(builder)
    del drop.instances[members[-1]]
    refused(drop, old, spec, r"dont-touch segment of %s has lost member %s$"
                             % (re.escape(listed(members)), re.escape(members[-1])))


def test_dont_touch_flag_dropped_is_refused():
    builder, spec, old, first, text, members, order = interior_block()
    drop = copy.deepcopy(builder)
    drop.instances["keep_reg"].dont_touch = False
    refused(drop, old, spec, r"dont-touch segment of %s holds no dont-touch element" % re.escape(listed(members)))


def test_dont_touch_segment_end_turned_dont_touch_gains_its_neighbour():
    builder, spec, old, first, text, members, order = interior_block()
    after = order[order.index(members[-1]) + 1]
    drop = copy.deepcopy(builder)
    drop.instances[members[-1]].dont_touch = True
    refused(drop, old, spec, r"dont-touch segment of %s has gained member %s beside dont-touch element %s"
                             % (re.escape(listed(members)), re.escape(after), re.escape(members[-1])))


def test_dont_touch_neighbour_outside_the_segment_is_refused_as_a_gain():
    builder, spec, old, first, text, members, order = interior_block()
    before = order[order.index(members[0]) - 1]
    drop = copy.deepcopy(builder)
    drop.instances[before].dont_touch = True
    refused(drop, old, spec, r"dont-touch segment of %s has gained members? .*\b%s\b"
                             % (re.escape(listed(members)), re.escape(before)))


def test_added_dont_touch_element_is_kept_apart_from_the_kept_segment():
    builder, spec, old, first, text, members, order = interior_block()
    drop = copy.deepcopy(builder)
    for name in [n for n in first.chains[2].elements if n.startswith("ar_")][:2]:
        del drop.instances[name]

    # put the new element on the wire between two members, its cheapest slot
    keep, last = drop.instances["keep_reg"], drop.instances[members[-1]]
    drop.flop("new_keep_reg", x=(keep.x_um + last.x_um) / 2, y=(keep.y_um + last.y_um) / 2, dont_touch=True)
    result, log = replay(drop.netlist(), old, spec, Settings(), progress=quiet)
    print("kept", log.kept_segments, "added", log.added)
    kept = [s.members for s in result.segments if "keep_reg" in s.members]
    assert kept == [members]
    assert any("new_keep_reg" in s.members and s.kind == "dont_touch" for s in result.segments)
    assert all(abs(chain.length - chain.target) <= 1 for chain in result.chains)


# dont-touch segments that took a macro-adjacent run

def macro_run_block():
    """Block whose dont-touch segment holds a run of four elements beside an SRAM."""
    builder, spec, near = macro_block()
    builder.flop("keep_reg", x=46.5, y=59.0, dont_touch=True)
    old, first, text = stitched(builder, spec)
    members = segment_of(first, "keep_reg", "dont_touch")
    run = [name for name in members if name in near]
    assert len(run) == 4 and members[-4:] == run, "the run must close the segment"
    return builder, spec, old, members, run


def test_dont_touch_segment_whose_macro_run_splits_is_kept_whole():
    builder, spec, old, members, run = macro_run_block()

    # move the run's first element just past the macro distance
    drop = copy.deepcopy(builder)
    drop.instances[run[0]].x_um = 50.0 - Settings().macro_distance_um - 0.1
    result, log = replay(drop.netlist(), old, spec, Settings(), progress=quiet)
    print("kept", log.kept_segments, "rebuilt", log.rebuilt_segments)
    assert ("dont_touch", members) in log.kept_segments
    assert [(s.kind, s.members) for s in result.segments if set(s.members) & set(members)] \
        == [("dont_touch", members)]

    # every element sits in one chain and at most one segment
    placed = [name for chain in result.chains for name in chain.elements]
    assert sorted(placed) == sorted(result.elements)
    held = [name for segment in result.segments for name in segment.members]
    assert len(held) == len(set(held))
    assert all(abs(chain.length - chain.target) <= 1 for chain in result.chains)


def test_dont_touch_member_split_off_past_a_broken_macro_run_is_refused():
    builder, spec, old, members, run = macro_run_block()

    # move the whole run away from the macro and make its last element dont-touch
    drop = copy.deepcopy(builder)
    for name in run:
        drop.instances[name].x_um = 50.0 - Settings().macro_distance_um - 0.1
    drop.instances[run[-1]].dont_touch = True
    refused(drop, old, spec, r"dont-touch segment of %s has lost member %s, which no dont-touch element of the "
                             r"new drop holds" % (re.escape(_listed(members)), re.escape(run[1])))


# synchronizer segments

def synchronizer_block(stages):
    builder, spec = base_block()
    previous = "q_sync_stage%d" % 2
    for index in range(3, stages + 1):
        builder.flop("sync_stage%d" % index, clock="b_clk", data=previous)
        previous = "q_sync_stage%d" % index
    for name in [n for n in builder.instances if n.startswith("br_")][:stages - 2]:
        del builder.instances[name]
    return builder, spec


def test_synchronizer_gaining_a_stage_is_refused():
    builder, spec = synchronizer_block(2)
    old, first, text = stitched(builder, spec)
    assert segment_of(first, "sync_stage1", "synchronizer") == ["sync_stage1", "sync_stage2"]
    drop = copy.deepcopy(builder)
    del drop.instances[[n for n in drop.instances if n.startswith("br_")][0]]
    drop.flop("sync_stage3", clock="b_clk", data="q_sync_stage2")
    refused(drop, old, spec, r"synchronizer segment of sync_stage1 and sync_stage2 has gained member sync_stage3")


def test_synchronizer_stage_that_is_no_longer_one_is_refused():
    builder, spec = synchronizer_block(3)
    old, first, text = stitched(builder, spec)
    assert segment_of(first, "sync_stage1", "synchronizer") == ["sync_stage1", "sync_stage2", "sync_stage3"]
    drop = copy.deepcopy(builder)
    drop.cell("NAND2xp5_ASAP7_75t_R", "u_sync_gate", A="q_sync_stage2", B="din", Y="d_sync_stage3")
    drop.instances["sync_stage3"].pins["D"] = "d_sync_stage3"
    refused(drop, old, spec, r"synchronizer segment of sync_stage1, sync_stage2 and sync_stage3 has lost member "
                             r"sync_stage3, which is no synchronizer stage")


# macro-adjacent segments

def test_macro_segment_losing_a_member_is_rebuilt():
    builder, spec, near = macro_block()
    old, first, text = stitched(builder, spec)
    members = [s.members for s in first.segments if s.kind == "macro" and near[0] in s.members][0]
    print("macro segment", members)
    drop = copy.deepcopy(builder)
    del drop.instances[members[1]]
    result, log = replay(drop.netlist(), old, spec, Settings(), progress=quiet)
    assert members[1] in log.removed
    assert all(abs(chain.length - chain.target) <= 1 for chain in result.chains)

    # the same drop from a SCANDEF without kind records still finds the macro
    bare = parse_scandef(re.sub(r" # segment \w+", "", text))
    result, log = replay(drop.netlist(), bare, spec, Settings(), progress=quiet)
    assert members[1] in log.removed


# reorder keeps the records

def test_reorder_writes_the_segment_kinds_of_its_input():
    from test_dev_reorder import PARTITION, decide
    from synthetic import Block, ChainSpecEntry, Flop, PieceSpec
    from miskolc_scan import reorder
    from miskolc_scan.scandef import scandef_of_chains

    block = Block([Flop("f%d" % i, 10.0 * i, 0.0) for i in range(6)],
                  [ChainSpecEntry("chain0", "scan_in[0]", "scan_out[0]", 6,
                                  [PieceSpec(PARTITION, [("floating", ["f0", "f4"]), ("ordered", ["f3", "f1"]),
                                                         ("floating", ["f2", "f5"])])])])
    view, data, outcome = decide(block)
    before = scandef_of_chains("synthetic", block.chains, {"f3": "dont_touch"})
    after, _ = reorder.final_scandef(before, block.chains, outcome)
    text = format_scandef(after)
    print(text)
    assert "+ ORDERED # segment dont_touch" in text
    assert parse_scandef(text).kinds == {"f3": "dont_touch"}
