"""Replay of a dont-touch segment that holds a macro-adjacent run"""

import pytest
import yaml

import scanview
from miskolc_scan.settings import load_settings

SRAM = "u_ram"
MOVED = "rd_reg_1"
LOST = "addr_reg_0"
STAGES = ["sync_1", "sync_2"]

# The stitch and the replays run without --settings, so the default macro distance applies.
LIMIT_UM = load_settings(None).macro_distance_um

pytestmark = pytest.mark.runs(
    "stitch:macro_sync", "replay:macro_sync_moved", "replay:macro_sync_lost",
    "sites:place:macro_sync", "sites:place:macro_sync_moved",
    "placed_netlist:macro_sync", "placed_netlist:macro_sync_moved", "placed_netlist:macro_sync_lost")


def macro_distance(sites, name):
    """Distance in um from the centre of a cell to the SRAM's outline"""
    x0, y0, x1, y1 = sites["instances"][name]["box"]
    left, bottom, right, top = sites["instances"][SRAM]["box"]
    x, y = (x0 + x1) / 2.0, (y0 + y1) / 2.0
    dx = max(left - x, 0.0, x - right)
    dy = max(bottom - y, 0.0, y - top)
    return (dx * dx + dy * dy) ** 0.5


def listed(distances):
    return ", ".join("%s %.2f" % item for item in distances.items())


def chain_elements(pieces, chain):
    """Elements of a chain in shift order, with the junction of each rising piece"""
    elements = []
    for index, piece in enumerate(scanview.chain_pieces(pieces, chain)):
        start = piece.get("start")
        if index > 0 and start and start[0] == "pin" and start[2] == "QN":
            elements.append(start[1])
        elements.extend(scanview.piece_members(piece))
    return elements


def old_segment(jobs, dont_touch_of, report):
    """The stitch's dont-touch segment, checked against the layout that both drops need"""
    old = jobs.get("stitch:macro_sync")
    assert old.code == 0, old.describe()
    members, _ = dont_touch_of(old.path("scan.def"))
    report("old dont-touch segment %s" % " ".join(members))
    first = members.index(STAGES[0])
    run, stages, rest = members[:first], members[first:first + len(STAGES)], members[first + len(STAGES):]
    assert stages == STAGES, "the synchronizer is not whole in the segment"
    assert len(run) >= 3 and run[-1] == MOVED and LOST in run, "the run before the synchronizer is %s" % run
    assert len(rest) == 1, "the segment does not end on one flop after the synchronizer"

    # only the run sits beside the SRAM in the stitched placement
    distances = {name: macro_distance(jobs.get("sites:place:macro_sync"), name) for name in members}
    report("macro distance limit %.2f um, stitched placement: %s" % (LIMIT_UM, listed(distances)))
    assert all(distances[name] < LIMIT_UM for name in run)
    assert all(distances[name] >= LIMIT_UM for name in stages + rest)
    return old, members


def test_replay_keeps_a_dont_touch_segment_whose_macro_run_loses_its_end(jobs, dont_touch_of, case_file, report):
    old, members = old_segment(jobs, dont_touch_of, report)

    # the drop moves the run's last flop off the SRAM and keeps every member and flag
    distances = {name: macro_distance(jobs.get("sites:place:macro_sync_moved"), name) for name in members}
    report("drop placement: %s" % listed(distances))
    assert distances[MOVED] > LIMIT_UM
    assert all(distances[name] < LIMIT_UM for name in members[:members.index(MOVED)])
    before = scanview.Netlist.load(jobs.get("placed_netlist:macro_sync")).instances
    after = scanview.Netlist.load(jobs.get("placed_netlist:macro_sync_moved")).instances
    assert [after[name]["dont_touch"] for name in members] == [name in STAGES for name in members]
    assert [before[name]["dont_touch"] for name in members] == [name in STAGES for name in members]
    assert after[STAGES[1]]["pins"]["D"] == after[STAGES[0]]["pins"]["QN"]

    # replay must carry the segment over
    run = jobs.get("replay:macro_sync_moved")
    report("replay of the moved drop: exit %s, messages %s" % (run.code, run.error_lines()))
    assert run.code == 0, run.describe()
    assert run.changed_inputs() == []

    # every member keeps its chain and the old order
    with open(case_file("macro_sync_chains.yaml")) as handle:
        targets = yaml.safe_load(handle)["chains"]
    _, old_pieces = scanview.read_scandef(old.path("scan.def"))
    _, new_pieces = scanview.read_scandef(run.path("scan.def"))
    for target in targets:
        old_order = [name for name in chain_elements(old_pieces, target["name"]) if name in members]
        new_order = [name for name in chain_elements(new_pieces, target["name"]) if name in members]
        report("%s: segment members before %s, after %s" % (target["name"], old_order, new_order))
        assert new_order == old_order

    # every chain within one flop of its target
    for target in targets:
        length = len(chain_elements(new_pieces, target["name"]))
        report("%s: %d elements against a target of %d" % (target["name"], length, target["length"]))
        assert abs(length - target["length"]) <= 1


def test_replay_refuses_a_dont_touch_segment_that_lost_a_flop_of_its_macro_run(jobs, dont_touch_of, report):
    _, members = old_segment(jobs, dont_touch_of, report)
    dropped = scanview.Netlist.load(jobs.get("placed_netlist:macro_sync_lost")).instances
    assert LOST not in dropped and all(name in dropped for name in members if name != LOST)

    # the message names the segment by its ends, and the flop that it lost
    run = jobs.get("replay:macro_sync_lost")
    errors = run.error_lines()
    report("replay of the drop without %s: exit %s, messages %s" % (LOST, run.code, errors))
    assert run.code not in (0, "timeout"), run.describe()
    assert errors, run.describe()
    for words in ("dont-touch segment of", members[0], members[-1], "lost member %s" % LOST):
        assert words in errors[0], "the message does not name %r" % words
    assert run.changed_inputs() == []
    assert run.databases() == []
