"""Both branches of the reduced image pipeline at the branch point and after the tree"""

import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BLOCK = "image_pipeline_lite"
WORK = os.path.join(ROOT, "build", BLOCK)


def branch_diff(stage):
    out = os.path.join(WORK, "branch_diff", "%s.json" % stage)
    if os.path.exists(out):
        os.remove(out)
    command = [sys.executable, os.path.join(ROOT, "flow", "branch_diff.py"), "--block", BLOCK, "--stage", stage]
    print("running:", " ".join(command), flush=True)
    process = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(process.stdout[-6000:])
    assert process.returncode == 0, "branch_diff.py failed on stage %s" % stage
    with open(out) as stream:
        return json.load(stream)


def show(items, limit=10):
    for item in items[:limit]:
        print("  ", item)


@pytest.fixture(scope="module")
def after_stitch():
    return branch_diff("stitch")


@pytest.fixture(scope="module")
def after_tree():
    return branch_diff("cts")


def test_stitch_keeps_every_functional_cell_in_its_site(after_stitch):
    functional = after_stitch["functional"]
    print("compared %d cells" % functional["compared"])
    for kind in ("moved", "remastered", "missing", "only_tool"):
        print("%s: %d" % (kind, len(functional[kind])))
        show(functional[kind])
    assert functional["compared"] > 0
    assert functional["moved"] == [] and functional["remastered"] == [] and functional["missing"] == []
    assert functional["only_tool"] == [], "cells in the tool branch that its stitch did not add"


def test_latches_stay_off_the_tree_until_it_is_built(after_stitch):
    latches = after_stitch["lockup_latches"]
    print("%d lockup latches" % len(latches))
    show(latches)
    assert all(latch["net"] is None for latch in latches)


def test_tree_is_the_baselines(after_tree):
    tree = after_tree["tree"]
    cells = tree["clock_cells"]
    print("%d functional sinks, %d with another leaf driver" % (tree["sinks"], len(tree["changed_leaf"])))
    show(tree["changed_leaf"])
    print("clock cells: base %d, tool %d, moved %d, only base %d, only tool %d" % (
        cells["base"], cells["tool"], len(cells["moved"]), len(cells["only_base"]), len(cells["only_tool"])))
    show(cells["moved"])
    assert tree["sinks"] > 0
    assert tree["changed_leaf"] == [], "functional sinks whose leaf driver differs between the branches"
    assert cells["moved"] == [] and cells["only_base"] == [] and cells["only_tool"] == []


def test_every_latch_joined_its_launching_leaf(after_tree):
    latches = after_tree["lockup_latches"]
    print("%d lockup latches" % len(latches))
    show([latch for latch in latches if not latch["joined"]])
    assert latches, "the reduced block's chains cross trees, so the stitch needs latches"
    assert all(latch["joined"] for latch in latches)

