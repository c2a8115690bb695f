#!/usr/bin/env python3
"""Post-route steps of a branch: the tool's close and the scan checks"""

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import driver  # noqa: E402

PROJECT = driver.PROJECT


def say(message):
    print(f"[post-route] {message}", flush=True)


def run(command, log, env):
    say("running " + " ".join(str(part) for part in command[:2]) + f" ..., log {log}")
    start = time.time()
    with open(log, "w") as handle:
        code = subprocess.run([str(part) for part in command], stdout=handle,
                              stderr=subprocess.STDOUT, env=env).returncode
    say(f"  exit {code} after {(time.time() - start) / 60:.1f} min")
    with open(log) as handle:
        tail = handle.readlines()[-12:]
    for line in tail:
        say("  | " + line.rstrip())
    return code


# A close removes its earlier results first and takes about an hour at full
# size, so it is run again only when the content of what it reads changes.
CLOSE_RESULTS = ("final.odb", "scan.def", "close_report.txt")


def close_digest(inputs, libs):
    """Digest of the files that the close reads and of the tool's own source."""
    tool = sorted(path for path in (PROJECT / "src" / "miskolc_scan").rglob("*")
                  if path.is_file() and path.suffix in (".py", ".tcl"))
    record = {"inputs": {name: driver.file_digest(path) for name, path in sorted(inputs.items())},
              "libs": [driver.file_digest(path) for path in libs],
              "tool": {str(path.relative_to(PROJECT)): driver.file_digest(path) for path in tool}}
    return hashlib.sha256(json.dumps(record, sort_keys=True).encode()).hexdigest()


def close_is_current(stamp, digest, folder):
    """Whether the stamp holds this digest and the close's results are all there."""
    try:
        saved = json.loads(stamp.read_text()).get("digest")
    except (OSError, json.JSONDecodeError):
        return False
    return saved == digest and all((Path(folder) / name).is_file() for name in CLOSE_RESULTS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True)
    parser.add_argument("--branch", default="tool", choices=["base", "tool"])
    parser.add_argument("--cores", type=int, default=4)
    parser.add_argument("--steps", default="close,disturbance,checks",
                        help="close, disturbance and checks, separated by commas")
    args = parser.parse_args()

    flow = driver.Flow(argparse.Namespace(
        block=args.block, chains=None, cores=args.cores, branch=args.branch, variant=None,
        stitch=None, work=None, set=[]))
    values = flow.resolve()
    results = flow.results("branch")
    out = flow.work_home("branch")
    chains = PROJECT / flow.entry["chains"]
    block_flow = Path(values["FLOW_SDC"]).parent
    settings = PROJECT / flow.entry["settings"]
    models = [PROJECT / model for model in flow.entry["models"].split()]

    env = dict(os.environ)
    env["PATH"] = f"{PROJECT / 'bin'}:{env['PATH']}"
    env["PYTHONPATH"] = f"{PROJECT / 'src'}:{PROJECT}"
    env["TMPDIR"] = "/tmp"
    steps = args.steps.split(",")
    failed = []

    routed = results / "6_final.odb"
    scandef = out / "stitch" / "scan.def"

    # The count of cells added after stitching starts from the stock-stitched
    # database on both branches, because the tool branch takes the baseline's
    # design repair, port buffers included, before its own stitch.
    stitched = flow.results("base") / "3_3_place_gp.odb"
    final = routed
    final_scandef = scandef if args.branch == "tool" else None

    # close the routed tool branch
    if "close" in steps and args.branch == "tool":
        spef = results / "6_final.spef"
        for needed in [routed, spef, scandef]:
            if not needed.exists():
                say(f"error: {needed} is missing")
                return 1
        # The ASAP7 rules hold one RC model, so the flow's single SPEF serves
        # both corners, each under its own name.
        corner_spef = {}
        for corner in ["slow", "fast"]:
            corner_spef[corner] = out / f"{corner}.spef"
            shutil.copyfile(spef, corner_spef[corner])
        command = ["miskolc-scan", "close", "--db", routed, "--scandef", scandef,
                   "--chain-spec", chains,
                   "--func-sdc", block_flow / "func.sdc", "--shift-sdc", block_flow / "shift.sdc",
                   "--spef", f"slow={corner_spef['slow']}", "--spef", f"fast={corner_spef['fast']}",
                   "--settings", settings,
                   "--threads", args.cores, "--out", out / "close"]
        libs = values["SLOW_LIB_FILES"].split() + values["FAST_LIB_FILES"].split()
        for lib in values["SLOW_LIB_FILES"].split():
            command += ["--lib", f"slow={lib}"]
        for lib in values["FAST_LIB_FILES"].split():
            command += ["--lib", f"fast={lib}"]

        # skip a close whose inputs have not changed
        inputs = {"routed": routed, "spef": spef, "scandef": scandef, "chains": chains, "settings": settings,
                  "func_sdc": block_flow / "func.sdc", "shift_sdc": block_flow / "shift.sdc"}
        digest = close_digest(inputs, libs)
        stamp = out / "stamps" / "close.json"
        if close_is_current(stamp, digest, out / "close"):
            say("close: up to date")
        else:
            stamp.unlink(missing_ok=True)
            if run(command, out / "close.log", env) != 0:
                return 1
            stamp.parent.mkdir(parents=True, exist_ok=True)
            stamp.write_text(json.dumps({"digest": digest, "finished": time.strftime("%Y-%m-%d %H:%M:%S")}) + "\n")
        final = out / "close" / "final.odb"
        final_scandef = out / "close" / "scan.def"

    # nets that the close's ECOs moved without an edit
    if "disturbance" in steps and args.branch == "tool":
        command = [sys.executable, PROJECT / "flow" / "disturbance.py", "--close", out / "close",
                   "--routed", routed, "--routed-spef", f"slow={out / 'slow.spef'}",
                   "--routed-spef", f"fast={out / 'fast.spef'}",
                   "--func-sdc", block_flow / "func.sdc", "--shift-sdc", block_flow / "shift.sdc",
                   "--chain-spec", chains, "--cores", args.cores, "--out", out / "disturbance"]
        for lib in values["SLOW_LIB_FILES"].split():
            command += ["--lib", f"slow={lib}"]
        for lib in values["FAST_LIB_FILES"].split():
            command += ["--lib", f"fast={lib}"]
        # A disturbance that cannot be measured fails the step, but the
        # scan checks still run, since they judge the result on their own.
        if run(command, out / "disturbance.log", env) != 0:
            failed.append("disturbance")

    # judge with the scan checks
    if "checks" in steps:
        if "close" not in steps and args.branch == "tool" and (out / "close" / "final.odb").exists():
            final = out / "close" / "final.odb"
            final_scandef = out / "close" / "scan.def"
        command = [sys.executable, "-m", "scanchecks", "all", "--db", final,
                   "--stitched", stitched, "--chain-spec", chains, "--out", out / "checks"]
        for model in models:
            command += ["--model", model]
        if final_scandef is not None:
            command += ["--scandef", final_scandef]
        if run(command, out / "checks.log", env) != 0:
            return 1
    if failed:
        say(f"error: {', '.join(failed)} failed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
