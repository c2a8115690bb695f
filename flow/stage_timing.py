#!/usr/bin/env python3
"""Functional WNS and TNS of both branches after every stage"""

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import driver  # noqa: E402

# stage, database, parasitics, clock tree built
STAGES = [
    ("place", "3_place.odb", "placement", False),
    ("cts", "4_cts.odb", "placement", True),
    ("grt", "5_1_grt.odb", "global_routing", True),
    ("route", "5_2_route.odb", "extract", True),
    ("final", "6_final.odb", "6_final.spef", True),
]
FIGURES = ["setup_wns", "setup_tns", "hold_wns", "hold_tns"]


def say(message):
    print(f"[stage-timing] {message}", flush=True)


def fail(message):
    print(f"[stage-timing] error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def time_stage(flow, branch, stage, database, parasitics, tree, out, cores):
    results = flow.results("branch")
    path = results / database
    if not path.is_file():
        fail(f"{branch} has no {stage} database {path}")
    values = flow.resolve()
    env = flow.environment()
    env.update({
        "STAGE_ODB": str(path),
        "STAGE_TREE": "1" if tree else "0",
        "SLOW_LIBS": values["SLOW_LIB_FILES"],
        "FAST_LIBS": values["FAST_LIB_FILES"],
        "FUNC_SDC": str(Path(values["FLOW_SDC"]).parent / "func.sdc"),
        "LAYER_PARASITICS_FILE": values["LAYER_PARASITICS_FILE"],
        "PLATFORM_DIR": values["PLATFORM_DIR"],
        "STAGE_GUIDES": str(results / "route.guide"),
        "RCX_RULES": str(Path(values["PLATFORM_DIR"]) / "rcx_patterns.rules"),
        "STAGE_SPEF": str(out / f"{branch}_{stage}.spef"),
        "STAGE_OUT": str(out / f"{branch}_{stage}.json"),
        "SIGNOFF_MODE": "func",
    })
    if parasitics.endswith(".spef"):
        spef = results / parasitics
        if not spef.is_file():
            fail(f"{branch} has no {spef}")
        env["STAGE_PARASITICS"] = str(spef)
    else:
        env["STAGE_PARASITICS"] = parasitics
    for needed in [env["FUNC_SDC"]] + ([env["STAGE_GUIDES"]] if parasitics == "global_routing" else []):
        if not Path(needed).is_file():
            fail(f"{branch} {stage}: {needed} is missing")
    figures = {}
    for corner in ["slow", "fast"]:
        log = out / f"{branch}_{stage}_{corner}.log"
        env["STAGE_CORNER"] = corner
        env["STAGE_OUT"] = str(out / f"{branch}_{stage}_{corner}.json")
        Path(env["STAGE_OUT"]).unlink(missing_ok=True)
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(cores),
                   str(Path(__file__).resolve().parent / "stage_timing.tcl")]
        with open(log, "w") as handle:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env).returncode
        if code != 0 or not Path(env["STAGE_OUT"]).is_file():
            fail(f"{branch} {stage}: timing at {corner} failed with exit code {code}, see {log}")
        figures.update(json.loads(Path(env["STAGE_OUT"]).read_text()))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True)
    parser.add_argument("--stages", default=",".join(stage for stage, *_ in STAGES),
                        help="stages to time, separated by commas")
    parser.add_argument("--branches", default="base,tool")
    parser.add_argument("--cores", type=int, default=4)
    parser.add_argument("--work", help="work folder, default build/BLOCK")
    parser.add_argument("--out", help="folder for the logs and the JSON, default build/BLOCK/stage_timing")
    args = parser.parse_args()

    wanted = args.stages.split(",")
    unknown = [name for name in wanted if name not in [stage for stage, *_ in STAGES]]
    if unknown:
        fail(f"unknown stages {', '.join(unknown)}")
    work = Path(args.work).resolve() if args.work else driver.PROJECT / "build" / args.block
    out = Path(args.out).resolve() if args.out else work / "stage_timing"
    out.mkdir(parents=True, exist_ok=True)

    # The tool branch's place figures are those of its stitched database.
    figures = {}
    for branch in args.branches.split(","):
        flow = driver.Flow(argparse.Namespace(
            block=args.block, chains=None, cores=args.cores, branch=branch, variant=None,
            stitch=None, work=args.work, set=[]))
        for stage, database, parasitics, tree in STAGES:
            if stage not in wanted:
                continue
            say(f"{branch} {stage}: {database} with {parasitics} parasitics")
            figures[f"{branch} {stage}"] = time_stage(flow, branch, stage, database, parasitics, tree,
                                                      out, args.cores)

    # table
    lines = [f"{'branch':6s} {'stage':6s} " + " ".join(f"{name:>11s}" for name in FIGURES)]
    for key, row in figures.items():
        branch, stage = key.split()
        lines.append(f"{branch:6s} {stage:6s} " + " ".join(f"{row[name]:11.1f}" for name in FIGURES))
    for line in lines:
        say(line)
    say("setup at SS and hold at FF, functional mode, in ps")
    (out / "stage_timing.json").write_text(json.dumps(figures, indent=2) + "\n")
    say(f"wrote {out / 'stage_timing.json'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
