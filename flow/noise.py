#!/usr/bin/env python3
"""Reruns of the baseline that make no edit"""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

FLOW = Path(__file__).resolve().parent
PROJECT = FLOW.parent
SEED_STAGES = ["route", "fill", "final", "gds", "report"]
SCAN_IN_PIN = "SI"


def say(message):
    print(f"[noise] {message}", flush=True)


def fail(message):
    print(f"[noise] error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# net selection, run inside openroad -python

def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    return None


def scan_loads(net):
    return [iterm.getInst().getName() for iterm in net.getITerms()
            if iterm.getMTerm().getName() == SCAN_IN_PIN]


def eco_nets(odb, job):
    """Nets that one ECO destroyed and rerouted, with their driver and scan loads.

    This follows the ECO's own rule: every net on either side of a
    connection edit, every net of a swapped cell, and every net of the
    reroute list, less the nets that the edits remove.
    """
    database = odb.dbDatabase.create()
    odb.read_db(database, job["db"])
    block = database.getChip().getBlock()
    with open(job["edits"]) as handle:
        edits = json.load(handle)["edits"]

    touched, removed = [], set()
    loads = {}
    for edit in edits:
        if edit["op"] in ("connect", "connect_port"):
            for key in ("from_net", "to_net"):
                if edit[key] is not None and edit[key] not in touched:
                    touched.append(edit[key])
            if edit["op"] == "connect" and edit["pin"] == SCAN_IN_PIN and edit["to_net"] is not None:
                loads.setdefault(edit["to_net"], []).append(edit["inst"])
        elif edit["op"] == "swap_master":
            inst = block.findInst(edit["inst"])
            for iterm in inst.getITerms() if inst is not None else []:
                net = iterm.getNet()
                if net is not None and not net.isSpecial() and net.getName() not in touched:
                    touched.append(net.getName())
        elif edit["op"] == "remove_net":
            removed.add(edit["net"])
    for name in job.get("reroute_nets", []) + job.get("retried_nets", []):
        if name not in touched:
            touched.append(name)

    nets = {}
    for name in touched:
        if name in removed:
            continue
        net = block.findNet(name)
        before = scan_loads(net) if net is not None else []
        nets[name] = {"driver": driver_of(net) if net is not None else None,
                      "scan_loads": before + [inst for inst in loads.get(name, []) if inst not in before]}
    return nets


def file_sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def close_ecos(close):
    """ECO folders of a close, first to last: the reorder rounds' and the local repairs'.

    The list is walked back from the ECO whose eco.odb final.odb copies,
    through the database that each ECO read, so that a folder which an
    earlier close left in the same place is never taken.
    """
    close = Path(close)
    folders = {}
    for folder in sorted(close.iterdir()):
        if re.fullmatch(r"(eco|repair)\d+", folder.name) and (folder / "work" / "job_eco.json").is_file():
            folders[(folder / "eco.odb").resolve()] = folder
    if not folders:
        fail(f"{close} holds no ECO (ecoN/work/job_eco.json or repairN/work/job_eco.json)")

    # the last ECO wrote what final.odb holds
    final = close / "final.odb"
    size, digest = final.stat().st_size, file_sha256(final)
    last = [folder for result, folder in folders.items()
            if result.is_file() and result.stat().st_size == size and file_sha256(result) == digest]
    if len(last) != 1:
        fail(f"{len(last)} ECO folders of {close} hold an eco.odb equal to final.odb, so the last ECO is unknown")

    chain = []
    folder = last[0]
    while folder is not None:
        if folder in chain:
            fail(f"the ECOs of {close} read each other's results in a loop at {folder.name}")
        chain.append(folder)
        job = json.loads((folder / "work" / "job_eco.json").read_text())
        folder = folders.get(Path(job["db"]).resolve())
    chain.reverse()
    left = sorted(folder.name for folder in folders.values() if folder not in chain)
    if left:
        say(f"left out {', '.join(left)}: no ECO of the close that led to final.odb read their results")
    return chain


def select_nets(close, baseline, out):
    import odb

    # nets of every ECO of the close
    tool, per_eco = {}, {}
    for folder in close_ecos(close):
        job = json.loads((folder / "work" / "job_eco.json").read_text())
        found = eco_nets(odb, job)
        per_eco[folder.name] = len(found)
        for name, entry in found.items():
            tool.setdefault(name, entry)
    say(f"ECOs of the close: {per_eco}, {len(tool)} nets in their union")

    database = odb.dbDatabase.create()
    odb.read_db(database, str(baseline))
    block = database.getChip().getBlock()
    scan_nets = {}
    for net in block.getNets():
        loads = scan_loads(net)
        if loads and not net.isSpecial():
            scan_nets[net.getName()] = loads
    owner = {inst: name for name, loads in scan_nets.items() for inst in loads}

    # Take a net by name only when the baseline's net of that name has the
    # same driver, because the repair names its new nets by a counter and a
    # name alone can point at an unrelated net.
    chosen, rules = [], {}
    unmatched = []
    for name in sorted(tool):
        net = block.findNet(name)
        if tool[name]["driver"] is not None and net is not None and driver_of(net) == tool[name]["driver"]:
            chosen.append(name)
            rules[name] = "name"
        else:
            unmatched.append(name)

    # stand in the baseline's net into the same scan element
    for name in unmatched:
        for inst in tool[name]["scan_loads"]:
            other = owner.get(inst)
            if other is not None and other not in rules:
                chosen.append(other)
                rules[other] = "load"
                break

    # make up the count with other scan hop nets
    for other in sorted(scan_nets):
        if len(chosen) >= len(tool):
            break
        if other not in rules:
            chosen.append(other)
            rules[other] = "fill"

    counts = {rule: sum(1 for value in rules.values() if value == rule) for rule in ("name", "load", "fill")}
    summary = {"close": str(close), "baseline": str(baseline), "ecos": per_eco,
               "tool_nets": len(tool), "chosen": len(chosen), "rules": counts,
               "baseline_scan_nets": len(scan_nets), "nets": {name: rules[name] for name in chosen}}
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "reroute_nets.json").write_text(json.dumps(summary, indent=1) + "\n")
    lines = [f"# {len(chosen)} baseline nets for {len(tool)} nets rerouted by the ECOs "
             f"{', '.join(per_eco)} of {close}",
             f"# same name and driver {counts['name']}, net into the same scan element {counts['load']}, "
             f"other scan hop nets {counts['fill']}"]
    (out / "reroute_nets.txt").write_text("\n".join(lines + chosen) + "\n")
    say(f"{len(chosen)} nets: {counts['name']} by name and driver, {counts['load']} by scan element, "
        f"{counts['fill']} other scan hop nets")
    if len(chosen) < len(tool):
        fail(f"the baseline holds only {len(chosen)} nets to stand in for {len(tool)}")


# flow steps, run in the project's Python

def digest_of(record):
    return hashlib.sha256(json.dumps(record, sort_keys=True).encode()).hexdigest()


def base_is_current(finish, base):
    """Names of the baseline's stages from route on whose stamps no longer match."""
    stale = []
    previous = finish.stage("grt")
    for name in SEED_STAGES:
        stage = finish.stage(name)
        if not base.up_to_date(stage, base.stage_digest(stage, previous)):
            stale.append(name)
        previous = stage
    return stale


def seed_run(driver, finish, block, seed, cores, recorded):
    settings = [f"{name}={value}" for name, value in recorded.items()] + [f"OR_SEED={seed}"]
    flow = finish.make_flow(block, "base", f"seed{seed}", cores, settings)

    # The driver files a setting that config.mk lacks under the common
    # section, which every stamp reads, so the seed would look like a new
    # synthesis. detail_route.tcl is its only reader.
    for names in flow.sections.values():
        if "OR_SEED" in names:
            names.remove("OR_SEED")
    flow.sections.setdefault("routing", []).append("OR_SEED")

    # copy the baseline up to global routing
    base = flow.work / "base"
    origin = base / "results" / "asap7" / block / "base"
    target = flow.results("branch")
    pattern = re.compile(r"^([1-4]_|5_1_)|^route\.guide$")
    copied = 0
    for path in sorted(origin.iterdir()):
        if path.is_file() and pattern.match(path.name):
            copied += finish.copy_if_changed(path, target / path.name)
    for log in finish.REPAIR_LOGS:
        source = base / "logs" / "asap7" / block / "base" / log
        if source.is_file():
            finish.copy_if_changed(source, flow.logs("branch") / log)
    say(f"seed {seed}: {flow.work_home('branch')}, {copied} files copied from the baseline")

    finish.run_stages(flow, SEED_STAGES, finish.stage("grt"), tag=f"seed {seed}")

    # check that the router got the seed
    log = flow.logs("branch") / "5_2_route.log"
    if not re.search(rf"-or_seed {seed}\b", log.read_text()):
        fail(f"{log} shows no detailed_route -or_seed {seed}")
    say(f"seed {seed}: {log.name} shows -or_seed {seed}")

    # A rerun that routes exactly as the baseline did adds no spread, which
    # the record must say rather than count as a measured noise.
    routed = target / "5_2_route.odb"
    same = driver.file_digest(routed) == driver.file_digest(origin / "5_2_route.odb")
    drc = flow.reports("branch") / "5_route_drc.rpt"
    if not drc.is_file():
        fail(f"seed {seed}: no {drc}, so its router violations are unknown")
    violations = sum(1 for line in drc.read_text().splitlines() if line.startswith("violation type"))
    record = {"or_seed": seed, "route_sha256": driver.file_digest(routed), "same_route_as_baseline": same,
              "router_violations": violations}
    (flow.work_home("branch") / "noise.json").write_text(json.dumps(record, indent=1) + "\n")
    if same:
        say(f"seed {seed}: warning: 5_2_route.odb is identical to the baseline's, so OR_SEED={seed} "
            "changed nothing in detailed routing")


def empty_eco(driver, finish, block, tool, cores, recorded):
    work = driver.PROJECT / "build" / block
    close = work / tool / "close"
    baseline = work / "base" / "results" / "asap7" / block / "base" / "6_final.odb"
    home = work / "base-eco0"
    out = home / "eco"
    for needed in [close / "final.odb", baseline]:
        if not needed.is_file():
            fail(f"no {needed}")

    # choose the nets
    command = ["openroad", "-python", "-no_splash", "-exit", str(Path(__file__).resolve()),
               "select", "--close", str(close), "--baseline", str(baseline), "--out", str(out)]
    say("choosing the nets to reroute")
    result = subprocess.run(command, capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if line.startswith("[noise]"):
            print(line, flush=True)
    if result.returncode != 0 or not (out / "reroute_nets.txt").is_file():
        fail(f"net selection failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")

    # write the empty edit list
    flow = finish.make_flow(block, "base", "eco0", cores)
    edits = out / "empty_edits.json"
    design = flow.entry.get("top", block)
    edits.write_text(json.dumps({"format": "miskolc-scan-edits", "version": 1, "design": design,
                                 "step": "reorder", "scandef": None, "edits": []}, indent=1) + "\n")
    settings = PROJECT / Path(flow.entry["chains"]).parent / "settings.yaml"
    tool_files = sorted(path for path in (PROJECT / "src" / "miskolc_scan").rglob("*")
                        if path.is_file() and path.suffix in (".py", ".tcl"))
    record = {"baseline": driver.file_digest(baseline), "nets": driver.file_digest(out / "reroute_nets.txt"),
              "edits": driver.file_digest(edits), "settings": driver.file_digest(settings),
              "tool": {str(path.relative_to(PROJECT)): driver.file_digest(path) for path in tool_files}}
    digest = digest_of(record)
    stamp = home / "stamps" / "eco.json"
    stamp.parent.mkdir(parents=True, exist_ok=True)
    saved = json.loads(stamp.read_text()).get("digest") if stamp.is_file() else None
    if saved == digest and (out / "eco.odb").is_file():
        say("empty-edit ECO: up to date")
    else:
        stamp.unlink(missing_ok=True)
        env = dict(os.environ)
        env["PATH"] = f"{PROJECT / 'bin'}:{env['PATH']}"
        env["PYTHONPATH"] = f"{PROJECT / 'src'}:{PROJECT}"
        env["TMPDIR"] = "/tmp"
        command = ["miskolc-scan", "eco", "--db", str(baseline), "--edits", str(edits),
                   "--reroute-nets", str(out / "reroute_nets.txt"), "--settings", str(settings),
                   "--out", str(out), "--threads", str(cores)]
        log = home / "stamps" / "eco.log"
        say(f"empty-edit ECO: running, log {log}")
        start = time.time()
        with open(log, "w") as handle:
            handle.write(" ".join(command) + "\n")
            handle.flush()
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env).returncode
        if code != 0 or not (out / "eco.odb").is_file():
            fail(f"empty-edit ECO failed after {(time.time() - start) / 60:.1f} min, see {log}")
        stamp.write_text(json.dumps({"digest": digest, "elapsed_s": round(time.time() - start, 1),
                                     "finished": time.strftime("%Y-%m-%d %H:%M:%S")}) + "\n")
        say(f"empty-edit ECO: done in {(time.time() - start) / 60:.1f} min")
    for line in (out / "eco_report.txt").read_text().splitlines():
        if re.match(r"^\s+(nets|wires|DRC)", line):
            say("  " + line.strip())

    # Compare takes this run as a noise sample only when the router left it clean.
    record_path = out / "eco_record.json"
    if not record_path.is_file():
        fail(f"the empty-edit ECO wrote no {record_path}")
    record = json.loads(record_path.read_text())
    noise = {"run": "eco0", "router_violations": record["drc_violations"],
             "clock_nets_changed": record["clock"]["changed"], "record": str(record_path)}
    (home / "noise.json").write_text(json.dumps(noise, indent=1) + "\n")
    say(f"empty-edit ECO: {noise['router_violations']} router violations, "
        f"{len(noise['clock_nets_changed'])} clock nets changed their routing")

    settings_list = [f"{name}={value}" for name, value in recorded.items()]
    finish.finish(block, "base", "eco0", out / "eco.odb", "base", cores, settings_list)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command")
    select = commands.add_parser("select", help="choose the baseline's nets (inside openroad -python)")
    select.add_argument("--close", required=True)
    select.add_argument("--baseline", required=True)
    select.add_argument("--out", required=True)
    parser.add_argument("--block", help="configuration name, such as image_pipeline_lite")
    parser.add_argument("--seeds", default="1,2", help="OR_SEED values of the detailed-route reruns")
    parser.add_argument("--tool", default="tool", help="branch whose close gives the nets")
    parser.add_argument("--runs", default="eco", help="eco, seeds or both (seeds,eco)")
    parser.add_argument("--cores", type=int, default=4)
    parser.add_argument("--baseline-as-built", action="store_true",
                        help="take a frozen baseline whose stages a later flow change left out of date")
    args = parser.parse_args()

    if args.command == "select":
        select_nets(args.close, args.baseline, args.out)
        return
    if not args.block:
        parser.error("--block is needed")

    sys.path.insert(0, str(FLOW))
    import driver
    import finish

    base = finish.make_flow(args.block, "base", None, args.cores)
    recorded = finish.source_overrides(base.work, "base", args.block)
    seeds = [int(value) for value in re.split(r"[,\s]+", args.seeds.strip()) if value]
    own = recorded.get("OR_SEED")
    if own is None and any("OR_SEED" in names for names in base.sections.values()):
        own = base.resolve().get("OR_SEED")
    if own is not None and str(own).strip() in {str(seed) for seed in seeds}:
        fail(f"the baseline routes with OR_SEED={own}, so its reruns need other values")
    runs = args.runs.split(",")

    # The reruns are only noise of the baseline as it stands.
    base = finish.make_flow(args.block, "base", None, args.cores,
                            [f"{name}={value}" for name, value in recorded.items()])
    stale = base_is_current(finish, base)
    if stale and not args.baseline_as_built:
        fail(f"the baseline's stages {', '.join(stale)} are out of date with the flow; rebuild it first")
    if stale:
        say(f"warning: the baseline's stages {', '.join(stale)} are out of date with the flow, and are taken "
            "as built, as asked")

    if "seeds" in runs:
        for seed in seeds:
            seed_run(driver, finish, args.block, seed, args.cores, recorded)
    if "eco" in runs:
        empty_eco(driver, finish, args.block, args.tool, args.cores, recorded)


if __name__ == "__main__":
    main()
