#!/usr/bin/env python3
"""Final report and GDS of an ECO'ed database"""

import argparse
import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import driver  # noqa: E402

# The final report loads 6_1_fill.odb with 6_1_fill.sdc, and 6_final.sdc is the
# flow's copy of the same constraints, written by its fill stage.
SDC_FILES = ["6_1_fill.sdc", "6_final.sdc"]

# The report runner counts the hold buffers of the flow's repair in these logs.
REPAIR_LOGS = ["4_1_cts.log", "5_1_grt.log"]

# Stand-in for the fill stage, so that the final stage's stamp covers the
# imported database and constraints.
IMPORT = driver.Stage("import", "branch", "finishing", [], ["6_1_fill.odb"] + SDC_FILES)


def say(message):
    print(f"[finish] {message}", flush=True)


def fail(message):
    print(f"[finish] error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def make_flow(block, branch, variant, cores, settings=()):
    return driver.Flow(argparse.Namespace(
        block=block, chains=None, cores=cores, branch=branch, variant=variant,
        stitch=None, work=None, set=list(settings)))


def stage(name):
    return next(item for item in driver.STAGES if item.name == name)


def copy_if_changed(source, target):
    if target.exists() and driver.file_digest(target) == driver.file_digest(source):
        return False
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)
    return True


def run_stages(flow, names, previous, tag="finish"):
    """Run the driver's stages in order, each only when its stamp is out of date."""
    stages = [stage(name) for name in names]
    if any(item.runner == "stitch" for item in stages):
        fail("the stitch stage cannot run outside the driver")
    flow.run_stages(stages, previous, tag)


def database_block(path):
    """Top block name of a database, read in a fresh OpenROAD."""
    script = ("import odb, sys\n"
              "db = odb.dbDatabase.create()\n"
              "odb.read_db(db, sys.argv[1])\n"
              "chip = db.getChip()\n"
              "print('BLOCK', chip.getBlock().getName() if chip else '')\n")
    with tempfile.NamedTemporaryFile("w", suffix=".py", dir="/tmp") as handle:
        handle.write(script)
        handle.flush()
        result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", handle.name, str(path)],
                                capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if line.startswith("BLOCK "):
            return line.split(" ", 1)[1].strip()
    messages = [line for line in result.stderr.splitlines() if line.strip() and not line.lstrip()[:1].isdigit()]
    fail(f"OpenROAD could not read {path}: {' '.join(messages[:3])}")


def source_overrides(work, source, block):
    """Flow settings that the source branch was built with, from its summary."""
    summary = work / source / "reports" / "asap7" / block / "base" / "flow_summary.json"
    if not summary.is_file():
        fail(f"no {summary}; run the {source} branch through its report stage first")
    return json.loads(summary.read_text()).get("overrides", {})


def finish(block, branch, variant, database, source, cores, settings=None):
    if not variant:
        fail("a variant name is needed, so that the source branch is never written")
    database = Path(database).resolve()
    if not database.is_file():
        fail(f"no database {database}")

    # Take the source branch's own settings unless others are given, because
    # the final report and the timing report read them too.
    work = driver.PROJECT / "build" / block
    recorded = source_overrides(work, source, block)
    if settings is None:
        settings = [f"{name}={value}" for name, value in recorded.items()]
    elif dict(item.split("=", 1) for item in settings) != recorded:
        say(f"warning: the {source} branch was built with {recorded or 'no settings'}, this run uses {settings}")
    flow = make_flow(block, branch, variant, cores, settings)
    origin = flow.work / source / "results" / "asap7" / block / "base"
    target = flow.results("branch")
    if target.resolve() == origin.resolve():
        fail(f"the variant {branch}-{variant} is the source branch {source}")
    say(f"{block}: {database} as {flow.work_home('branch')}, constraints from {source}, {flow.cores} cores")

    # check the inputs
    missing = [name for name in SDC_FILES if not (origin / name).is_file()]
    if missing:
        fail(f"{origin} holds no {', '.join(missing)}; finish the {source} branch first")
    # A netlist drop keeps the top's name under a configuration of its own.
    name = database_block(database)
    top = flow.entry.get("top", block)
    if name != top:
        fail(f"{database} holds block {name or 'none'}, not {top}")

    # import the database and the source branch's constraints
    changed = copy_if_changed(database, target / "6_1_fill.odb")
    for sdc in SDC_FILES:
        changed |= copy_if_changed(origin / sdc, target / sdc)
    logs = flow.work / source / "logs" / "asap7" / block / "base"
    for log in REPAIR_LOGS:
        if (logs / log).is_file():
            copy_if_changed(logs / log, flow.logs("branch") / log)
    say("imported " + ("new inputs" if changed else "unchanged inputs"))
    record = {"database": str(database), "database_sha256": driver.file_digest(database),
              "constraints_from": str(origin),
              "constraints_sha256": {sdc: driver.file_digest(origin / sdc) for sdc in SDC_FILES}}
    (flow.work_home("branch") / "finish.json").write_text(json.dumps(record, indent=2) + "\n")

    run_stages(flow, ["final", "gds", "report"], IMPORT)
    results = flow.results("branch")
    say(f"sign-off reads {results / '6_final.odb'} and {results / '6_final.gds'}")
    return flow


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, help="configuration name, such as image_pipeline_lite")
    parser.add_argument("--branch", default="tool", help="branch that the database belongs to")
    parser.add_argument("--variant", default="final", help="the work home is build/BLOCK/BRANCH-VARIANT")
    parser.add_argument("--db", help="ECO'ed database, default build/BLOCK/tool/close/final.odb")
    parser.add_argument("--source", help="branch folder whose constraints are taken, default the branch")
    parser.add_argument("--cores", type=int, default=4)
    parser.add_argument("--set", action="append", metavar="NAME=VALUE",
                        help="flow setting, as the driver's --set; default those of the source branch")
    args = parser.parse_args()

    database = args.db or driver.PROJECT / "build" / args.block / "tool" / "close" / "final.odb"
    finish(args.block, args.branch, args.variant, database, args.source or args.branch, args.cores, args.set)


if __name__ == "__main__":
    main()
