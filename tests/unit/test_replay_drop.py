"""Replay of netlist drops that change a fixed segment or the register count"""

import copy
import re

import pytest

from miskolc_scan.errors import ScanError
from miskolc_scan.replay import replay
from miskolc_scan.scandef import format_scandef, parse_scandef
from miskolc_scan.settings import Settings
from miskolc_scan.stitch import stitch

from test_dev_replay import base_block, quiet
from test_replay_segments import interior_block, listed, macro_block


def synchronizer_beside_dont_touch():
    """Block whose dont-touch element sits beside a synchronizer of free stages."""
    builder, spec = base_block()
    stage = builder.instances["sync_stage2"]
    builder.flop("keep_reg", clock="b_clk", data="d_ar_0", x=stage.x_um + 0.5, y=stage.y_um, dont_touch=True)
    del builder.instances[[name for name in builder.instances if name.startswith("br_")][0]]
    result = stitch(builder.netlist(), spec, Settings(), progress=quiet)
    text = format_scandef(result.scandef())
    members = [s.members for s in result.segments if "keep_reg" in s.members][0]
    kinds = [s.kind for s in result.segments if "keep_reg" in s.members]
    print("segment %s: %s" % (kinds[0], " ".join(members)))
    assert kinds == ["dont_touch"]
    assert members[:2] == ["sync_stage1", "sync_stage2"] and "keep_reg" in members
    order = next(piece.order for chain in result.chains for piece in chain.pieces if "keep_reg" in piece.order)
    assert order.index("sync_stage1") > 0, "the segment must have a neighbour before it"
    return builder, spec, parse_scandef(text), text, members, order


def refused_untouched(drop, old, spec, pattern):
    """Replay must refuse with a message that matches, and change nothing of the drop."""
    netlist = drop.netlist()
    before = copy.deepcopy(netlist.to_dict())
    with pytest.raises(ScanError) as caught:
        replay(netlist, old, spec, Settings(), progress=quiet)
    print("refused: %s" % caught.value)
    assert re.search(pattern, str(caught.value)), str(caught.value)
    assert netlist.to_dict() == before, "the refused replay changed the netlist"


# SCANDEF without segment kinds

def test_kindless_segment_whose_dont_touch_flag_was_dropped_is_refused():
    builder, spec, old, first, text, members, order = interior_block()
    bare = parse_scandef(re.sub(r" # segment \w+", "", text))
    assert not bare.kinds
    drop = copy.deepcopy(builder)
    drop.instances["keep_reg"].dont_touch = False
    refused_untouched(drop, bare, spec, r"fixed segment of %s has no kind in the SCANDEF and, in the new drop, "
                                        r"neither a dont-touch element" % re.escape(listed(members)))


def test_kindless_segment_beside_one_macro_is_rebuilt():
    builder, spec, near = macro_block()
    result = stitch(builder.netlist(), spec, Settings(), progress=quiet)
    text = format_scandef(result.scandef())
    bare = parse_scandef(re.sub(r" # segment \w+", "", text))
    replayed, log = replay(builder.netlist(), bare, spec, Settings(), progress=quiet)
    print("kept", log.kept_segments, "rebuilt", log.rebuilt_segments)
    assert log.rebuilt_segments >= 1
    assert all(kind != "macro" for kind, _ in log.kept_segments)


# dont-touch segments that hold a synchronizer

def test_dont_touch_segment_whose_synchronizer_stage_stopped_being_one_is_refused():
    builder, spec, old, text, members, order = synchronizer_beside_dont_touch()

    # put a gate between the stages, so that sync_stage1 is a lone first stage
    drop = copy.deepcopy(builder)
    drop.cell("NAND2xp5_ASAP7_75t_R", "u_sync_gate", A="q_sync_stage1", B="din", Y="d_sync_stage2")
    drop.instances["sync_stage2"].pins["D"] = "d_sync_stage2"
    refused_untouched(drop, old, spec, r"dont-touch segment of %s has lost member sync_stage1, which no "
                                       r"dont-touch element of the new drop holds" % re.escape(listed(members)))


def test_dont_touch_turned_inside_the_synchronizer_at_the_segment_edge_is_refused():
    builder, spec, old, text, members, order = synchronizer_beside_dont_touch()
    before = order[order.index("sync_stage1") - 1]

    # sync_stage2 is not the segment's end, but its node is
    drop = copy.deepcopy(builder)
    drop.instances["sync_stage2"].dont_touch = True
    refused_untouched(drop, old, spec, r"dont-touch segment of %s has gained member %s beside dont-touch "
                                       r"element sync_stage2" % (re.escape(listed(members)), re.escape(before)))


def test_unchanged_dont_touch_segment_holding_a_synchronizer_is_kept():
    builder, spec, old, text, members, order = synchronizer_beside_dont_touch()
    result, log = replay(builder.netlist(), old, spec, Settings(), progress=quiet)
    print("kept", log.kept_segments)
    assert ("dont_touch", members) in log.kept_segments
    assert [s.members for s in result.segments if "keep_reg" in s.members] == [members]


# register count and the first case

def test_register_counts_the_fixed_lengths_cannot_take_are_refused():
    builder, spec = base_block()
    result = stitch(builder.netlist(), spec, Settings(), progress=quiet)
    old = parse_scandef(format_scandef(result.scandef()))
    low = sum(target.length - 1 for target in spec.chains)
    high = sum(target.length + 1 for target in spec.chains)
    print("chain targets hold %d to %d scan elements" % (low, high))

    # one element more than the lengths can take
    drop = copy.deepcopy(builder)
    for index in range(high + 1 - len(result.elements)):
        drop.flop("added_%d" % index)
    refused_untouched(drop, old, spec, r"no legal balance exists: %d scan elements for chain targets that hold "
                                       r"%d to %d" % (high + 1, low, high))

    # one element fewer
    drop = copy.deepcopy(builder)
    for name in [n for n in drop.instances if n.startswith("ar_")][:len(result.elements) - low + 1]:
        del drop.instances[name]
    refused_untouched(drop, old, spec, r"no legal balance exists: %d scan elements" % (low - 1))

    # the extremes themselves replay
    drop = copy.deepcopy(builder)
    for index in range(high - len(result.elements)):
        drop.flop("added_%d" % index)
    replayed, log = replay(drop.netlist(), old, spec, Settings(), progress=quiet)
    assert all(abs(chain.length - chain.target) <= 1 for chain in replayed.chains)


def test_refusal_names_the_first_changed_segment():
    builder, spec, old, first, text, members, order = interior_block()
    drop = copy.deepcopy(builder)
    del drop.instances["keep_reg"]
    del drop.instances["sync_stage2"]

    # the SCANDEF's own order decides which change is named
    named = []
    for line in text.splitlines():
        for name in ("keep_reg", "sync_stage2"):
            if line.strip().startswith(name + " ") and name not in named:
                named.append(name)
    print("removed members in SCANDEF order: %s" % named)
    refused_untouched(drop, old, spec, r"has lost member %s\b" % named[0])
