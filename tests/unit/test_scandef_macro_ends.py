"""Macro runs of dont-touch segments in the SCANDEF"""

import copy
import re

import pytest

from miskolc_scan.errors import ScanError
from miskolc_scan.model import Endpoint, Group, Piece, Segment
from miskolc_scan.replay import _listed, replay
from miskolc_scan.scandef import ScanDef, format_scandef, parse_scandef
from miskolc_scan.settings import Settings
from miskolc_scan.trees import nearest_macro

from test_dev_replay import base_block, quiet
from test_replay_drop import refused_untouched, synchronizer_beside_dont_touch
from test_replay_segments import interior_block, macro_block, segment_of, stitched

MACRO_ENDS = re.compile(r" macro_ends \d+ \d+")


def small_scandef(macro_ends=None):
    """One piece with a dont-touch, a synchronizer and a macro segment."""
    piece = Piece("chain0_p0", "b_clk_rise", 12, Endpoint.of_port("scan_in[0]"), Endpoint.of_port("scan_out[0]"),
                  [Group("floating", ["f0", "f1"]),
                   Group("ordered", ["m0", "m1", "keep_reg", "f2"]),
                   Group("ordered", ["s1", "s2"]),
                   Group("floating", ["f3"]),
                   Group("ordered", ["r0", "r1"])])
    kinds = {"m0": "dont_touch", "s1": "synchronizer", "r0": "macro"}
    if macro_ends is None:
        return ScanDef("synthetic", [piece], kinds)
    return ScanDef("synthetic", [piece], kinds, macro_ends=macro_ends)


def with_comment(text, kind, comment):
    """Replace the segment comment of the first segment of a kind."""
    old = "# segment %s\n" % kind
    assert old in text
    return text.replace(old, "# %s\n" % comment, 1)


# reading and writing

@pytest.mark.parametrize("ends", [(2, 0), (0, 1), (1, 1), (2, 2)])
def test_macro_ends_record_round_trips(ends):
    text = with_comment(format_scandef(small_scandef()), "dont_touch", "segment dont_touch macro_ends %d %d" % ends)
    print("\n".join(line for line in text.splitlines() if "ORDERED" in line))

    # read the record into the first member's entry
    scandef = parse_scandef(text)
    assert scandef.macro_ends == {"m0": ends}
    assert scandef.kinds == {"m0": "dont_touch", "s1": "synchronizer", "r0": "macro"}

    # write it back from the parsed and from a built ScanDef
    assert format_scandef(scandef) == text
    assert format_scandef(small_scandef({"m0": ends})) == text
    assert "  + ORDERED # segment dont_touch macro_ends %d %d\n" % ends in text


def test_segments_without_a_record_carry_none():
    text = format_scandef(small_scandef())
    assert "macro_ends" not in text
    assert parse_scandef(text).macro_ends == {}
    assert format_scandef(small_scandef({})) == text


@pytest.mark.parametrize("kind, comment", [
    ("synchronizer", "segment synchronizer macro_ends 1 0"),
    ("macro", "segment macro macro_ends 0 1"),
    ("dont_touch", "segment dont_touch macro_ends 2 x"),
    ("dont_touch", "segment dont_touch macro_ends 1.5 0"),
    ("dont_touch", "segment dont_touch macro_ends -1 2"),
    ("dont_touch", "segment dont_touch macro_ends 2"),
    ("dont_touch", "segment dont_touch macro_ends 2 0 0"),
    ("dont_touch", "segment dont_touch macro_ends"),
    ("dont_touch", "segment dont_touch macro_ends 3 2"),
    ("dont_touch", "segment dont_touch macro_ends 0 5"),
])
def test_bad_macro_ends_record_is_refused(kind, comment):
    text = with_comment(format_scandef(small_scandef()), kind, comment)
    with pytest.raises(ScanError) as caught:
        parse_scandef(text)
    print("refused: %s" % caught.value)
    assert "macro_ends" in str(caught.value)


# stitch

def macro_run_segment(keep_at):
    """Block whose dont-touch flop takes a run of four elements beside an SRAM at one end of its segment."""
    builder, spec, near = macro_block()
    builder.flop("keep_reg", x=keep_at[0], y=keep_at[1], dont_touch=True)
    old, first, text = stitched(builder, spec)
    members = segment_of(first, "keep_reg", "dont_touch")
    run = [name for name in members if name in near]
    assert len(run) == 4
    return builder, spec, old, first, text, members, run


def expected_ends(members, run):
    """Run lengths at the segment's first and last end, counted from its members."""
    leading = next(index for index, name in enumerate(members) if name not in run)
    trailing = next(index for index, name in enumerate(reversed(members)) if name not in run)
    assert leading + trailing == len(run), "the run must sit at one end of the segment"
    return leading, trailing


# keep_reg below the column takes the run as its first neighbour, above it as its last
ENDS = [((46.5, 54.0), (4, 0)), ((46.5, 59.0), (0, 4))]


@pytest.mark.parametrize("keep_at, ends", ENDS)
def test_stitch_records_the_macro_run_of_a_dont_touch_segment(keep_at, ends):
    builder, spec, old, first, text, members, run = macro_run_segment(keep_at)
    assert expected_ends(members, run) == ends

    # check the record on the segment and in the SCANDEF written and read
    segment = next(s for s in first.segments if "keep_reg" in s.members)
    assert segment.macro_ends == ends
    assert "+ ORDERED # segment dont_touch macro_ends %d %d\n" % ends in text
    assert old.macro_ends == {members[0]: ends}

    # check that no other segment carries one
    assert text.count("macro_ends") == 1
    assert all(s.macro_ends == (0, 0) for s in first.segments if s is not segment)


def test_dont_touch_segment_with_plain_neighbours_has_no_record():
    builder, spec, old, first, text, members, order = interior_block()
    segment = next(s for s in first.segments if "keep_reg" in s.members)
    assert segment.macro_ends == (0, 0)
    assert "macro_ends" not in text
    assert old.macro_ends == {}
    assert Segment("dont_touch", ["a", "b"]).macro_ends == (0, 0)


# reorder

def test_reorder_writes_the_macro_ends_of_its_input():
    from test_dev_reorder import PARTITION, decide
    from synthetic import Block, ChainSpecEntry, Flop, PieceSpec
    from miskolc_scan import reorder
    from miskolc_scan.scandef import scandef_of_chains

    block = Block([Flop("f%d" % i, 10.0 * i, 0.0) for i in range(6)],
                  [ChainSpecEntry("chain0", "scan_in[0]", "scan_out[0]", 6,
                                  [PieceSpec(PARTITION, [("floating", ["f0", "f4"]), ("ordered", ["f3", "f1", "f5"]),
                                                         ("floating", ["f2"])])])])
    view, data, outcome = decide(block)
    text = format_scandef(scandef_of_chains("synthetic", block.chains, {"f3": "dont_touch"}))
    before = parse_scandef(with_comment(text, "dont_touch", "segment dont_touch macro_ends 2 0"))
    assert before.macro_ends == {"f3": (2, 0)}

    # check reorder's SCANDEF for the same record
    after, _ = reorder.final_scandef(before, block.chains, outcome)
    text = format_scandef(after)
    print(text)
    assert "+ ORDERED # segment dont_touch macro_ends 2 0\n" in text
    scandef = parse_scandef(text)
    assert scandef.kinds == {"f3": "dont_touch"}
    assert scandef.macro_ends == {"f3": (2, 0)}


# replay of a split macro run

def split_run_drop(builder, run, ends):
    """Move the run's element beside the dont-touch node just past the macro distance."""
    drop = copy.deepcopy(builder)
    beside = run[-1] if ends[0] else run[0]
    drop.instances[beside].x_um = 50.0 - Settings().macro_distance_um - 0.1
    print("moved %s off the macro" % beside)
    return drop


@pytest.mark.parametrize("keep_at, ends", ENDS)
def test_unchanged_drop_keeps_the_record(keep_at, ends):
    builder, spec, old, first, text, members, run = macro_run_segment(keep_at)
    result, log = replay(builder.netlist(), old, spec, Settings(), progress=quiet)
    assert ("dont_touch", members) in log.kept_segments
    assert parse_scandef(format_scandef(result.scandef())).macro_ends == {members[0]: ends}


@pytest.mark.parametrize("keep_at, ends", ENDS)
def test_split_macro_run_is_kept_whole_with_its_record(keep_at, ends):
    builder, spec, old, first, text, members, run = macro_run_segment(keep_at)
    drop = split_run_drop(builder, run, ends)
    result, log = replay(drop.netlist(), old, spec, Settings(), progress=quiet)
    print("kept", log.kept_segments)

    # check that the segment comes out whole, in its old order
    assert ("dont_touch", members) in log.kept_segments
    held = [s for s in result.segments if set(s.members) & set(members)]
    assert [(s.kind, s.members) for s in held] == [("dont_touch", members)]
    assert held[0].macro_ends == ends

    # check the run in the new SCANDEF
    written = format_scandef(result.scandef())
    assert "+ ORDERED # segment dont_touch macro_ends %d %d\n" % ends in written
    assert parse_scandef(written).macro_ends == {members[0]: ends}
    assert all(abs(chain.length - chain.target) <= 1 for chain in result.chains)


@pytest.mark.parametrize("keep_at, ends", ENDS)
def test_split_macro_run_without_a_record_is_refused(keep_at, ends):
    builder, spec, old, first, text, members, run = macro_run_segment(keep_at)
    bare = parse_scandef(MACRO_ENDS.sub("", text))
    assert bare.macro_ends == {} and bare.kinds[members[0]] == "dont_touch"

    # name the first member of the run left outside the dont-touch node
    drop = split_run_drop(builder, run, ends)
    lost = run[0] if ends[0] else run[1]
    refused_untouched(drop, bare, spec, r"dont-touch segment of %s has lost member %s, which no dont-touch element "
                                        r"of the new drop holds" % (re.escape(_listed(members)), re.escape(lost)))


def test_split_macro_run_longer_than_its_record_is_refused():
    builder, spec, old, first, text, members, run = macro_run_segment((46.5, 59.0))

    # record only the last two members, while three fall outside the dont-touch node
    short = parse_scandef(MACRO_ENDS.sub(" macro_ends 0 2", text))
    assert short.macro_ends == {members[0]: (0, 2)}
    drop = split_run_drop(builder, run, (0, 4))
    refused_untouched(drop, short, spec, r"dont-touch segment of %s has lost member %s, which no dont-touch element "
                                         r"of the new drop holds" % (re.escape(_listed(members)), re.escape(run[1])))


# replay of dont-touch segments without a macro run

def test_dont_touch_segment_whose_second_flag_was_cleared_is_refused():
    builder, spec = base_block()
    del builder.instances["ar_79"]
    builder.flop("keep_a_reg", data="d_ar_0", x=60.0, y=60.0, dont_touch=True)
    builder.flop("keep_b_reg", data="d_ar_1", x=60.5, y=60.0, dont_touch=True)
    old, first, text = stitched(builder, spec)
    members = segment_of(first, "keep_a_reg", "dont_touch")
    assert len(members) == 4 and set(members[1:3]) == {"keep_a_reg", "keep_b_reg"}
    assert "macro_ends" not in text

    # clear the second flag, so that no dont-touch node holds the last member
    drop = copy.deepcopy(builder)
    drop.instances[members[2]].dont_touch = False
    refused_untouched(drop, old, spec, r"dont-touch segment of %s has lost member %s, which no dont-touch element "
                                       r"of the new drop holds" % (re.escape(_listed(members)), re.escape(members[3])))


def test_broken_synchronizer_beside_an_sram_is_refused():
    builder, spec, old, text, members, order = synchronizer_beside_dont_touch()
    assert "macro_ends" not in text

    # put an SRAM beside sync_stage1 alone, then break the stages with a gate
    drop = copy.deepcopy(builder)
    stage = drop.instances["sync_stage1"]
    drop.macro("u_ram", (stage.x_um - 7.5, stage.y_um - 3.0, stage.x_um - 1.5, stage.y_um + 3.0))
    distance = Settings().macro_distance_um
    beside = sorted(name for name, instance in drop.instances.items()
                    if name != "u_ram" and nearest_macro(instance.x_um, instance.y_um, drop.macros, distance))
    print("beside u_ram: %s" % " ".join(beside))
    assert beside == ["sync_stage1"]
    drop.cell("NAND2xp5_ASAP7_75t_R", "u_sync_gate", A="q_sync_stage1", B="din", Y="d_sync_stage2")
    drop.instances["sync_stage2"].pins["D"] = "d_sync_stage2"
    refused_untouched(drop, old, spec, r"dont-touch segment of %s has lost member sync_stage1, which no "
                                       r"dont-touch element of the new drop holds" % re.escape(_listed(members)))
