# The flow driver's check of the stock stitch's chain report

import argparse
import json
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO / "flow"))
import driver  # noqa: E402

# image_pipeline_lite's chain spec: its lengths set how many flops the report must hold
SPEC = driver.find_block("image_pipeline_lite")


def flow():
    return driver.Flow(argparse.Namespace(
        block="image_pipeline_lite", chains=None, cores=1, branch="base", variant=None,
        stitch=None, work=None, set=[]))


def report(tmp_path, unstitched):
    """Chain report with one chain a tree, holding the spec's flop count in all."""
    spec = flow().chain_spec()
    planned = sum(chain["length"] for chain in spec["chains"])
    names = [f"flop_{index}" for index in range(planned - len(unstitched))]
    chains, start = [], 0
    for chain in spec["chains"]:
        length = min(chain["length"], len(names) - start)
        chains.append({"scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
                       "elements": [{"name": name, "tree": "clk", "edge": "rise"}
                                    for name in names[start:start + length]]})
        start += length
    chains[-1]["elements"] += [{"name": name, "tree": "clk", "edge": "rise"} for name in names[start:]]
    data = {"max_length": max(len(chain["elements"]) for chain in chains), "chains": chains,
            "unstitched": unstitched}
    path = tmp_path / "stitch.json"
    path.write_text(json.dumps(data))
    return path


# The reduced block's DONT_TOUCH_INSTANCES names *sync_stage* among others.
SYNC = ["u_pix_reset.sync_stage\\[0\\]$_DFF_P_", "u_pix_reset.sync_stage\\[1\\]$_DFF_P_"]


def test_dont_touch_flops_may_stay_off_the_chains(tmp_path):
    path = report(tmp_path, SYNC)
    assert flow().check_partition(path) == 0


def test_a_flop_that_dont_touch_does_not_name_fails(tmp_path, capsys):
    path = report(tmp_path, SYNC + ["u_output.read_pointer\\[0\\]$_SDFFE_PP0P_"])
    assert flow().check_partition(path) == 1
    assert "does not name, such as u_output.read_pointer" in capsys.readouterr().out


def test_a_chain_that_mixes_trees_fails(tmp_path):
    path = report(tmp_path, [])
    data = json.loads(path.read_text())
    data["chains"][0]["elements"][0]["tree"] = "other_clk"
    path.write_text(json.dumps(data))
    assert flow().check_partition(path) == 1


@pytest.mark.parametrize("missing", [1])
def test_a_flop_count_other_than_the_spec_fails(tmp_path, missing):
    path = report(tmp_path, [])
    data = json.loads(path.read_text())
    data["chains"][-1]["elements"] = data["chains"][-1]["elements"][:-missing]
    path.write_text(json.dumps(data))
    assert flow().check_partition(path) == 1


# The drop keeps image_pipeline's chain spec and gives its own scan flop count.
def drop_flow(entry=None):
    flow = driver.Flow(argparse.Namespace(
        block="image_pipeline_drop", chains=None, cores=1, branch="base", variant=None,
        stitch=None, work=None, set=[]))
    if entry:
        flow.entry.update(entry)
    return flow


def drop_report(tmp_path, count):
    spec = drop_flow().chain_spec()
    names = [f"flop_{index}" for index in range(count)]
    chains, start = [], 0
    for chain in spec["chains"]:
        length = min(chain["length"] - 1, len(names) - start)
        chains.append({"scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
                       "elements": [{"name": name, "tree": "clk", "edge": "rise"}
                                    for name in names[start:start + length]]})
        start += length
    chains[-1]["elements"] += [{"name": name, "tree": "clk", "edge": "rise"} for name in names[start:]]
    path = tmp_path / "stitch.json"
    path.write_text(json.dumps({"chains": chains, "unstitched": []}))
    return path


def test_the_drop_uses_the_full_top_and_chain_spec_with_its_own_count(tmp_path, capsys):
    flow = drop_flow()
    full = driver.find_block("image_pipeline")
    print("drop entry:", flow.entry)
    assert flow.entry["chains"] == full["chains"]
    assert "DESIGN_NAME=image_pipeline" in flow.make_args("common")
    assert "DESIGN_NICKNAME=image_pipeline_drop" in flow.make_args("common")
    lengths = [chain["length"] for chain in flow.chain_spec()["chains"]]
    count = int(flow.entry["scan_flops"])
    print(f"{count} scan flops for {len(lengths)} chains of {sum(lengths)} in all")
    assert abs(count - sum(lengths)) <= len(lengths)

    assert flow.check_partition(drop_report(tmp_path, count)) == 0
    assert flow.check_partition(drop_report(tmp_path, sum(lengths))) == 1
    assert f"the chain spec holds {count} flops" in capsys.readouterr().out


def test_a_drop_count_the_chain_lengths_cannot_take_fails(tmp_path, capsys):
    lengths = [chain["length"] for chain in drop_flow().chain_spec()["chains"]]
    count = sum(lengths) - len(lengths) - 1
    flow = drop_flow({"scan_flops": str(count)})
    assert flow.check_partition(drop_report(tmp_path, count)) == 1
    assert "cannot take the %d of block.yaml" % count in capsys.readouterr().out
