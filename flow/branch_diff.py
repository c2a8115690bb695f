#!/usr/bin/env python3
"""Functional cells and clock tree of the two branches after one stage"""

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(PROJECT / "src"))

from miskolc_scan import kit  # noqa: E402

# stage -> database of both branches; the tool's stitch stands where the
# baseline has its place stage
DATABASES = {"stitch": "3_place.odb", "cts": "4_cts.odb", "grt": "5_1_grt.odb",
             "route": "5_2_route.odb", "final": "6_final.odb"}
SINK_PINS = ("CLK", "clk")


def say(message):
    print(f"[branch-diff] {message}", flush=True)


def fail(message):
    print(f"[branch-diff] error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# database side, run inside openroad -python

def dump(database, out):
    import odb
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()

    def driver_of(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def place(inst):
        return {"master": inst.getMaster().getName(), "origin": list(inst.getLocation()),
                "orient": inst.getOrient()}

    instances = {inst.getName(): place(inst) for inst in block.getInsts()}

    # every clock pin, with the cell that drives its net
    sinks = {}
    tree = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getName() not in SINK_PINS and mterm.getSigType() != "CLOCK":
                continue
            if not iterm.isInputSignal():
                continue
            net = iterm.getNet()
            key = f"{inst.getName()}/{mterm.getName()}"
            if net is None:
                sinks[key] = {"master": master.getName(), "macro": master.isBlock(), "net": None, "driver": None}
                continue
            driver = driver_of(net)
            sinks[key] = {"master": master.getName(), "macro": master.isBlock(), "net": net.getName(),
                          "driver": driver.getInst().getName() if driver is not None else None}

            # clock cells up to the tree's root gate
            seen = set()
            while driver is not None and driver.getInst().getName() not in seen:
                cell = driver.getInst()
                seen.add(cell.getName())
                if not kit.is_clock_passing(cell.getMaster().getName()):
                    break
                tree[cell.getName()] = place(cell)
                in_pin, _ = kit.passing_pins(cell.getMaster().getName())
                upstream = cell.findITerm(in_pin)
                if upstream is None or upstream.getNet() is None:
                    break
                driver = driver_of(upstream.getNet())
    with open(out, "w") as stream:
        json.dump({"design": block.getName(), "instances": instances, "sinks": sinks, "tree": tree}, stream)
    print(f"[branch-diff] {database}: {len(instances)} instances, {len(sinks)} clock pins, "
          f"{len(tree)} clock cells", flush=True)


def read(database, out):
    if not Path(database).is_file():
        fail(f"no database {database}")
    environment = dict(os.environ)
    environment["PYTHONPATH"] = os.pathsep.join([str(PROJECT / "src"), environment.get("PYTHONPATH", "")])
    result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", __file__, "--dump", str(database),
                             str(out)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env=environment)
    for line in result.stdout.splitlines():
        if line.startswith("[branch-diff]"):
            print(line, flush=True)
    if result.returncode != 0 or not Path(out).is_file():
        fail(f"openroad could not read {database}:\n{result.stdout[-2000:]}")
    return json.loads(Path(out).read_text())


# comparison

def stitch_cells(edits):
    """Cells that the tool's stitch added and removed, and its deferred latch clocks."""
    added, removed, deferred = set(), set(), {}
    for edit in edits:
        if edit["op"] == "add_cell":
            added.add(edit["inst"])
        elif edit["op"] == "remove_cell":
            removed.add(edit["inst"])
        elif edit["op"] == "defer_clock":
            deferred[edit["inst"]] = edit["launch"]
    return added, removed, deferred


def compare(base, tool, edits=()):
    added, removed, deferred = stitch_cells(edits)

    # functional cells
    moved, remastered, missing = [], [], []
    compared = 0
    for name, cell in sorted(base["instances"].items()):
        if name in removed or name in added:
            continue
        other = tool["instances"].get(name)
        compared += 1
        if other is None:
            missing.append(name)
        elif other["master"] != cell["master"]:
            remastered.append({"inst": name, "base": cell["master"], "tool": other["master"]})
        elif other["origin"] != cell["origin"] or other["orient"] != cell["orient"]:
            moved.append({"inst": name, "base": [cell["origin"], cell["orient"]],
                          "tool": [other["origin"], other["orient"]]})
    only_tool = sorted(name for name in tool["instances"] if name not in base["instances"] and name not in added)

    # leaf driver of every functional sink
    changed_leaf = []
    sinks = 0
    for key, sink in sorted(base["sinks"].items()):
        inst = key.split("/")[0]
        functional = kit.is_scan_flop(sink["master"]) or kit.base_name(sink["master"]).startswith("DFF") \
            or sink["macro"]
        if not functional or inst in added:
            continue
        sinks += 1
        other = tool["sinks"].get(key)
        base_driver = sink["driver"]
        tool_driver = other["driver"] if other else None
        base_at = base["instances"].get(base_driver, {}).get("origin") if base_driver else None
        tool_at = tool["instances"].get(tool_driver, {}).get("origin") if tool_driver else None
        if base_driver != tool_driver or base_at != tool_at:
            changed_leaf.append({"sink": key, "base": [base_driver, base_at], "tool": [tool_driver, tool_at]})

    # clock cells
    tree_moved = []
    for name in sorted(set(base["tree"]) & set(tool["tree"])):
        if base["tree"][name] != tool["tree"][name]:
            tree_moved.append({"inst": name, "base": base["tree"][name], "tool": tool["tree"][name]})
    tree_only_base = sorted(set(base["tree"]) - set(tool["tree"]))
    tree_only_tool = sorted(set(tool["tree"]) - set(base["tree"]))

    # lockup latches on the leaf net of their launching element
    latches = []
    for latch, launch in sorted(deferred.items()):
        net = tool["sinks"].get(f"{latch}/CLK", {}).get("net")
        wanted = tool["sinks"].get(f"{launch}/CLK", {}).get("net")
        latches.append({"latch": latch, "launch": launch, "net": net, "launch_net": wanted,
                        "joined": net is not None and net == wanted})

    return {
        "functional": {"compared": compared, "moved": moved, "remastered": remastered, "missing": missing,
                       "only_tool": only_tool},
        "tree": {"sinks": sinks, "changed_leaf": changed_leaf,
                 "clock_cells": {"base": len(base["tree"]), "tool": len(tool["tree"]), "moved": tree_moved,
                                 "only_base": tree_only_base, "only_tool": tree_only_tool}},
        "lockup_latches": latches,
    }


def summary_lines(result):
    functional = result["functional"]
    tree = result["tree"]
    cells = tree["clock_cells"]
    joined = sum(1 for latch in result["lockup_latches"] if latch["joined"])
    return [
        f"functional cells compared {functional['compared']}: moved {len(functional['moved'])}, "
        f"master changed {len(functional['remastered'])}, missing in the tool branch {len(functional['missing'])}",
        f"cells only in the tool branch, not added by its stitch: {len(functional['only_tool'])}",
        f"functional sinks {tree['sinks']}: leaf driver changed {len(tree['changed_leaf'])}",
        f"clock cells base {cells['base']}, tool {cells['tool']}: moved or changed {len(cells['moved'])}, "
        f"only in base {len(cells['only_base'])}, only in tool {len(cells['only_tool'])}",
        f"lockup latches {len(result['lockup_latches'])}, on their launching element's leaf net {joined}",
    ]


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--dump":
        dump(sys.argv[2], sys.argv[3])
        return 0
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True)
    parser.add_argument("--stage", required=True, choices=sorted(DATABASES))
    parser.add_argument("--work", help="work folder, default build/BLOCK")
    parser.add_argument("--out", help="JSON report, default build/BLOCK/branch_diff/STAGE.json")
    args = parser.parse_args()

    work = Path(args.work).resolve() if args.work else PROJECT / "build" / args.block
    folder = work / "branch_diff"
    folder.mkdir(parents=True, exist_ok=True)
    databases = {branch: work / branch / "results" / "asap7" / args.block / "base" / DATABASES[args.stage]
                 for branch in ("base", "tool")}
    edits_path = work / "tool" / "stitch" / "stitch_edits.json"
    if not edits_path.is_file():
        fail(f"no stitch edit list {edits_path}")
    edits = json.loads(edits_path.read_text())["edits"]

    say(f"{args.block} after {args.stage}: {databases['base']} against {databases['tool']}")
    base = read(databases["base"], folder / f"base_{args.stage}_dump.json")
    tool = read(databases["tool"], folder / f"tool_{args.stage}_dump.json")
    result = compare(base, tool, edits)
    result.update({"block": args.block, "stage": args.stage,
                   "databases": {branch: str(path) for branch, path in databases.items()}})
    for line in summary_lines(result):
        say(line)
    out = Path(args.out) if args.out else folder / f"{args.stage}.json"
    out.write_text(json.dumps(result, indent=1) + "\n")
    say(f"wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
