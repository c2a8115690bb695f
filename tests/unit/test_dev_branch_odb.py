"""Stitch at the branch point on a real database (OpenROAD)"""

import hashlib
import json
import os
import shutil
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "core")
WORK = os.path.join(ROOT, "build", "core", "test_branch_odb")
TOOL = os.path.join(ROOT, "bin", "miskolc-scan")
LIBRARY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
LIBS = ["asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"]
POST_CTS = os.path.join(ROOT, "flow", "post_cts.tcl")


def run(command, expect=0):
    print("running:", " ".join(command), flush=True)
    process = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=WORK)
    print(process.stdout[-4000:])
    assert process.returncode == expect, "exit code %d" % process.returncode
    return process.stdout


def edit(action, source, target):
    return run(["openroad", "-python", "-no_splash", "-threads", "2", "-exit",
                os.path.join(CASES, "branch_tiny.py"), action, source, target])


def cells(db):
    out = db + ".cells.json"
    edit("cells", db, out)
    with open(out) as stream:
        return json.load(stream)


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def stitch_command(db, out, *options):
    command = [TOOL, "stitch", "--db", db, "--chain-spec", os.path.join(CASES, "tiny_chains.yaml"),
               "--sdc", os.path.join(CASES, "tiny_shift.sdc"), "--out", out, "--threads", "2"]
    for name in LIBS:
        command += ["--lib", os.path.join(LIBRARY, name)]
    return command + list(options)


@pytest.fixture(scope="module")
def stock_like():
    """The small block stitched once and its latches bridged, as the stock stitch leaves it"""
    assert shutil.which("openroad"), "openroad must be on PATH"
    if os.path.isdir(WORK):
        shutil.rmtree(WORK)
    os.makedirs(WORK)
    run(["openroad", "-python", "-no_splash", "-threads", "2", "-exit",
         os.path.join(CASES, "place_tiny.py"), WORK])
    run(stitch_command(os.path.join(WORK, "placed.odb"), "first"))
    edit("unlatch", os.path.join(WORK, "first", "stitched.odb"), os.path.join(WORK, "stock_like.odb"))
    return os.path.join(WORK, "stock_like.odb")


@pytest.fixture(scope="module")
def restitched(stock_like):
    run(stitch_command(stock_like, "restitch", "--remove-stock-chains", "--defer-latch-clocks"))
    return os.path.join(WORK, "restitch")


def test_restitch_moves_no_cell_and_places_new_ones_legally(stock_like, restitched):
    before = cells(stock_like)
    after = cells(os.path.join(restitched, "stitched.odb"))
    with open(os.path.join(restitched, "stitch_edits.json")) as stream:
        edits = json.load(stream)["edits"]
    removed = {item["inst"] for item in edits if item["op"] == "remove_cell"}
    added = {item["inst"] for item in edits if item["op"] == "add_cell"}
    print("removed", sorted(removed), "added", sorted(added))
    assert added, "the chains need at least one lockup latch"
    for name, cell in before.items():
        if name in removed:
            assert name not in after
            continue
        assert after[name]["master"] == cell["master"], "%s changed master" % name
        assert after[name]["origin"] == cell["origin"] and after[name]["orient"] == cell["orient"], \
            "%s moved" % name
    assert set(after) - set(before) == added
    log = open(os.path.join(restitched, "work", "openroad_apply.log")).read()
    assert "check_placement found no violation" in log
    for name in added:
        assert after[name]["orient"] in ("R0", "MX")


def test_latch_clock_waits_for_the_tree(restitched):
    after = cells(os.path.join(restitched, "stitched.odb"))
    latches = {name: cell for name, cell in after.items() if cell["master"].startswith(("DLLx", "DHLx"))}
    print(latches)
    assert latches
    for name, cell in latches.items():
        assert cell["clock"] is None, "%s is clocked before the tree is built" % name
        launch = cell["properties"]["lockup_clock:CLK"]
        assert after[launch]["master"].startswith("SDF")


def join_script(db, out):
    """The latch block of the tree stage's script, run alone on a database"""
    text = open(POST_CTS).read()
    start = text.index("# Join lockup latches to the built tree")
    end = text.index("\n", text.index("FLW 919"))
    script = os.path.join(WORK, "join_%s.tcl" % os.path.basename(out).split(".")[0])
    with open(script, "w") as stream:
        stream.write("read_db %s\nset block [ord::get_db_block]\n%s\nwrite_db %s\n" % (db, text[start:end], out))
    return ["openroad", "-no_init", "-no_splash", "-exit", script]


def test_tree_stage_joins_latches_to_their_launching_leaf(restitched):
    stitched = os.path.join(restitched, "stitched.odb")
    joined = os.path.join(WORK, "joined.odb")
    output = run(join_script(stitched, joined))
    after = cells(joined)
    latches = {name: cell for name, cell in after.items() if cell["master"].startswith(("DLLx", "DHLx"))}
    assert "post_cts: %d lockup latch clock pins joined" % len(latches) in output
    before = cells(stitched)
    for name, cell in latches.items():
        launch = before[name]["properties"]["lockup_clock:CLK"]
        assert cell["clock"] == after[launch]["clock"] is not None
        assert "lockup_clock:CLK" not in cell["properties"]


def test_tree_stage_refuses_a_latch_whose_element_is_gone(restitched):
    misnamed = os.path.join(WORK, "misnamed.odb")
    edit("misname", os.path.join(restitched, "stitched.odb"), misnamed)
    output = run(join_script(misnamed, os.path.join(WORK, "misnamed_joined.odb")), expect=1)
    assert "FLW-0915" in output and "no_such_flop" in output


def test_tree_stage_join_is_a_no_op_without_latches(stock_like):
    output = run(join_script(stock_like, os.path.join(WORK, "no_latches.odb")))
    assert "post_cts: 0 lockup latch clock pins joined" in output


def test_restitch_refuses_when_no_site_is_free(stock_like):
    full = os.path.join(WORK, "full.odb")
    edit("fill", stock_like, full)
    before = digest(full)
    output = run(stitch_command(full, "full", "--remove-stock-chains", "--defer-latch-clocks"), expect=1)
    assert "miskolc-scan: error: no free site for" in output
    assert not os.path.exists(os.path.join(WORK, "full", "stitched.odb"))
    assert "Refusals" in open(os.path.join(WORK, "full", "stitch_report.txt")).read()
    assert digest(full) == before


def test_restitch_refuses_the_tools_own_chains(stock_like):
    output = run(stitch_command(os.path.join(WORK, "first", "stitched.odb"), "own", "--remove-stock-chains"),
                 expect=1)
    assert "miskolc-scan: error: SI pin of" in output and "driven by latch" in output
    assert not os.path.exists(os.path.join(WORK, "own", "stitched.odb"))
