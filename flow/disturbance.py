#!/usr/bin/env python3
"""Nets that the ECOs of a close rerouted although no edit named them, and their slack change"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import yaml

HERE = Path(__file__).resolve().parent
CORNERS = ["slow", "fast"]
MODES = ["functional", "shift"]
CHECKS = ["setup", "hold"]
WORSE_PS = 1.0
SESSION_TIMEOUT_S = 1800


class CannotRun(Exception):
    pass


def say(message):
    print(f"[disturbance] {message}", flush=True)


def load(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise CannotRun(f"{what} {path} cannot be read: {error}")


# ECOs of a close

def eco_order(name):
    match = re.fullmatch(r"(eco|repair)(\d+)", name)
    return (0 if match.group(1) == "eco" else 1, int(match.group(2))) if match else None


def local_path(path, job, close):
    """A path of an ECO job, moved under close when the job names the close's original folder."""
    original = Path(job["out"]).parent.parent
    try:
        return close / Path(path).relative_to(original)
    except ValueError:
        return Path(path)


def reported_ecos(close):
    """ECO folders in the Steps table of the close report, in the order they ran."""
    report = close / "close_report.txt"
    if not report.is_file():
        raise CannotRun(f"{report} does not exist, so the close did not finish")
    names = []
    for line in report.read_text().splitlines():
        fields = line.split()
        if len(fields) > 1 and fields[0] == "ECO" and eco_order(fields[1]) is not None:
            names.append(fields[1])
    return names


def find_ecos(close, routed=None):
    """The ECOs that the close report lists. Folders of an earlier close that
    the report does not list are left alone."""
    ecos = []
    for name in reported_ecos(close):
        folder = close / name
        job_path = folder / "work" / "job_eco.json"
        job = load(job_path, "ECO job")
        summary = load(folder / "work" / "eco_summary.json", "ECO summary")
        before = local_path(job["db"], job, close)
        if routed is not None and not ecos:
            before = Path(routed)
        ecos.append({"name": folder.name, "folder": folder, "before": before, "after": folder / "eco.odb",
                     "edits": local_path(job["edits"], job, close), "reroute_nets": job.get("reroute_nets", []),
                     "retried": summary.get("nets_retried", []) + summary.get("nets_retried_drc", [])})
    for eco in ecos:
        for key in ("before", "after", "edits"):
            if not eco[key].is_file():
                raise CannotRun(f"{eco['name']}: {eco[key]} does not exist")
    return ecos


# nets

def named_nets(edits, instance_nets):
    """Nets that the edits name, with the nets on the pins of added and swapped cells."""
    nets = set()
    for edit in edits:
        for key in ("net", "from_net", "to_net"):
            if edit.get(key):
                nets.add(edit[key])
        if edit["op"] in ("add_cell", "swap_master"):
            nets.update(instance_nets.get(edit["inst"], []))
    return nets


def classify(before, after, named, rerouted):
    """Sort the nets whose wire changed by why they changed."""
    result = {"compared": 0, "changed": 0, "named": [], "rerouted": [], "disturbed": [], "new_or_gone": 0,
              "shapes_changed": 0, "clock_nets": 0, "wire_change_um": 0.0}
    for name in sorted(set(before) | set(after)):
        old, new = before.get(name), after.get(name)
        if old is None or new is None:
            result["new_or_gone"] += 1
            continue
        result["compared"] += 1
        if old.get("encoding") == new.get("encoding"):
            continue
        result["changed"] += 1
        if name in named:
            result["named"].append(name)
        elif name in rerouted:
            result["rerouted"].append(name)
        else:
            result["disturbed"].append(name)
            if old.get("shapes") != new.get("shapes"):
                result["shapes_changed"] += 1
            result["clock_nets"] += bool(old.get("clock"))
            result["wire_change_um"] += (new.get("length", 0) - old.get("length", 0)) / 1000.0
    return result


def worst_changes(nets, before, after, clocks=()):
    """Worst slack change (after less before) per mode, corner and check over the nets."""
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                worst, worst_signal, timed, worse = None, None, 0, 0
                old_slacks, new_slacks = before[(mode, corner)], after[(mode, corner)]
                for net in nets:
                    old, new = old_slacks.get(net), new_slacks.get(net)
                    if not old or not new or old[check] is None or new[check] is None:
                        continue
                    timed += 1
                    change = new[check] - old[check]
                    worse += change < -WORSE_PS
                    entry = {"change_ps": round(change, 2), "net": net, "before_ps": round(old[check], 2),
                             "after_ps": round(new[check], 2), "clock": net in clocks}
                    if worst is None or change < worst["change_ps"]:
                        worst = entry
                    if net not in clocks and (worst_signal is None or change < worst_signal["change_ps"]):
                        worst_signal = entry
                rows.append({"mode": mode, "corner": corner, "check": check, "timed": timed,
                             f"worse_by_{WORSE_PS:g}_ps": worse, "worst": worst, "worst_signal": worst_signal})
    return rows


# timing

def run_script(script, job, work, tag):
    job_path = work / f"job_{tag}.json"
    log_path = work / f"{tag}.log"
    job_path.write_text(json.dumps(job, indent=1))
    command = [shutil.which("openroad") or "openroad", "-python", "-exit", "-no_splash", "-threads", "1",
               str(HERE / script), str(job_path)]
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                  timeout=SESSION_TIMEOUT_S).returncode
        except FileNotFoundError:
            raise CannotRun("openroad is not on PATH")
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{script} timed out after {SESSION_TIMEOUT_S} s (log {log_path})")
    if code != 0 or not Path(job["out"]).is_file():
        raise CannotRun(f"{script} exited with {code} (log {log_path})")
    return load(job["out"], f"{script} result")


def parse_pairs(values, what):
    pairs = {}
    for value in values:
        key, _, path = value.partition("=")
        if key not in CORNERS or not path:
            raise CannotRun(f"{what} must be given as CORNER=FILE with CORNER slow or fast, not {value}")
        pairs.setdefault(key, []).append(path)
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--close", required=True, help="close folder with its eco and repair folders")
    parser.add_argument("--routed", help="the close's input database, when it has moved since the close")
    parser.add_argument("--routed-spef", action="append", default=[], help="CORNER=FILE of the input database")
    parser.add_argument("--lib", action="append", default=[], help="CORNER=FILE, repeated")
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--chain-spec", required=True)
    parser.add_argument("--cores", type=int, default=3)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.time()
    try:
        result = measure(args)
    except CannotRun as error:
        say(f"error: {error}")
        say("FAIL: the disturbance of the close cannot be measured")
        return 2
    write(Path(args.out), result)
    say(f"done in {(time.time() - start) / 60:.1f} min")
    return 0


def scan_outs(path):
    try:
        with open(path) as handle:
            chains = yaml.safe_load(handle)["chains"]
        names = [chain["scan_out"] for chain in chains]
    except (OSError, yaml.YAMLError, KeyError, TypeError) as error:
        raise CannotRun(f"chain spec {path} gives no scan-out ports: {error!r}")
    if not names:
        raise CannotRun(f"chain spec {path} names no scan-out port")
    return names


def measure(args):
    close = Path(args.close).resolve()
    out = Path(args.out).resolve()
    work = out / "work"
    work.mkdir(parents=True, exist_ok=True)
    libs = parse_pairs(args.lib, "--lib")
    routed_spef = {corner: paths[-1] for corner, paths in parse_pairs(args.routed_spef, "--routed-spef").items()}
    for corner in CORNERS:
        if corner not in libs:
            raise CannotRun(f"no Liberty file for the {corner} corner")
        if corner not in routed_spef:
            raise CannotRun(f"no SPEF of the input database for the {corner} corner (--routed-spef)")
    sdc = {"functional": args.func_sdc, "shift": args.shift_sdc}
    for path in list(sdc.values()) + [args.chain_spec] + sum(libs.values(), []) + list(routed_spef.values()):
        if not Path(path).is_file():
            raise CannotRun(f"{path} does not exist")
    ecos = find_ecos(close, args.routed)
    if not ecos:
        say(f"the close report of {close} lists no ECO")
        return {"close": str(close), "states": [], "ecos": []}
    say(f"{len(ecos)} ECOs in {close}: {', '.join(eco['name'] for eco in ecos)}")

    # states and their parasitics
    states = [("input", ecos[0]["before"], routed_spef)]
    for eco in ecos:
        if eco["before"] != states[-1][1]:
            raise CannotRun(f"{eco['name']} starts from {eco['before']}, not from the result of the ECO before it")
        spef = {corner: eco["folder"] / f"{corner}.spef" for corner in CORNERS}
        for path in spef.values():
            if not path.is_file():
                raise CannotRun(f"{path} does not exist")
        states.append((eco["name"], eco["after"], spef))

    # dump every state's wires
    instances = sorted({edit["inst"] for eco in ecos for edit in load(eco["edits"], "edit list")["edits"]
                        if edit["op"] in ("add_cell", "swap_master")})
    jobs = {name: {"db": str(db), "instances": instances, "out": str(work / f"wires_{name}.json")}
            for name, db, _ in states}
    with ThreadPoolExecutor(max_workers=max(1, args.cores)) as pool:
        futures = {name: pool.submit(run_script, "disturbance_wires.py", job, work, f"wires_{name}")
                   for name, job in jobs.items()}
        wires = {name: future.result() for name, future in futures.items()}
    say("read the wires of " + ", ".join(f"{name} ({len(wires[name]['nets'])} nets)" for name, _, _ in states))

    # sort the changed nets of every ECO
    for index, eco in enumerate(ecos):
        before, after = wires[states[index][0]], wires[eco["name"]]
        edits = load(eco["edits"], "edit list")["edits"]
        instance_nets = {**before["instances"], **after["instances"]}
        named = named_nets(edits, instance_nets)
        # Nets retried after a router stop or violation are named by no edit, so they are timed as disturbed.
        eco["nets"] = classify(before["nets"], after["nets"], named, set(eco["reroute_nets"]))
        eco["edits_count"] = len(edits)
        eco["named_count"] = len(named)
        say(f"{eco['name']}: {eco['nets']['changed']} of {eco['nets']['compared']} nets changed, "
            f"{len(eco['nets']['named'])} named by {len(edits)} edits, {len(eco['nets']['rerouted'])} rerouted "
            f"by the ECO step, {len(eco['nets']['disturbed'])} disturbed")

    # time the drivers of the disturbed nets before and after each ECO
    wanted = {name: set() for name, _, _ in states}
    for index, eco in enumerate(ecos):
        wanted[states[index][0]].update(eco["nets"]["disturbed"])
        wanted[eco["name"]].update(eco["nets"]["disturbed"])
    sessions = {}
    with ThreadPoolExecutor(max_workers=max(1, args.cores)) as pool:
        for name, db, spef in states:
            nets = wires[name]["nets"]
            pins = sorted({nets[net]["driver"] for net in wanted[name] if nets[net].get("driver")})
            false_to = wires[name]["scan_pins"] + scan_outs(args.chain_spec)
            for mode in MODES:
                for corner in CORNERS:
                    tag = f"slack_{name}_{mode}_{corner}"
                    job = {"db": str(db), "libs": libs[corner], "spef": str(spef[corner]), "sdc": sdc[mode],
                           "mode": mode, "corner": corner, "pins": pins,
                           "false_to": false_to if mode == "functional" else [], "out": str(work / f"{tag}.json")}
                    sessions[(name, mode, corner)] = pool.submit(run_script, "disturbance_slack.py", job, work, tag)
        by_pin = {key: future.result() for key, future in sessions.items()}
    say(f"timed {len(sessions)} sessions")

    # slack per net of each state
    slacks = {}
    for name, _, _ in states:
        nets = wires[name]["nets"]
        for mode in MODES:
            for corner in CORNERS:
                pins = by_pin[(name, mode, corner)]
                slacks[(name, mode, corner)] = {net: pins.get(nets[net]["driver"]) for net in wanted[name]
                                                if nets[net].get("driver")}
    for index, eco in enumerate(ecos):
        before = {(mode, corner): slacks[(states[index][0], mode, corner)] for mode in MODES for corner in CORNERS}
        after = {(mode, corner): slacks[(eco["name"], mode, corner)] for mode in MODES for corner in CORNERS}
        clocks = {net for net, record in wires[states[index][0]]["nets"].items() if record.get("clock")}
        eco["slack"] = worst_changes(eco["nets"]["disturbed"], before, after, clocks)
    return {"close": str(close), "states": [[name, str(db)] for name, db, _ in states], "ecos": ecos}


def write(out, result):
    records = []
    lines = [f"ECO disturbance of {result['close']}", "",
             "A net is disturbed when its wire changed in the ECO although no edit named it and the ECO step "
             "did not reroute it on purpose (its reroute list). Nets that the router's retries rerouted count "
             "as disturbed.", "",
             f"{'ECO':<9} {'edits':>6} {'compared':>9} {'changed':>8} {'named':>6} {'by step':>8} "
             f"{'disturbed':>10} {'clock':>6} {'new shapes':>11} {'wire (um)':>10}"]
    for eco in result["ecos"]:
        nets = eco["nets"]
        lines.append(f"{eco['name']:<9} {eco['edits_count']:>6} {nets['compared']:>9} {nets['changed']:>8} "
                     f"{len(nets['named']):>6} {len(nets['rerouted']):>8} {len(nets['disturbed']):>10} "
                     f"{nets['clock_nets']:>6} {nets['shapes_changed']:>11} {nets['wire_change_um']:>+10.1f}")
        records.append({"eco": eco["name"], "before": str(eco["before"]), "after": str(eco["after"]),
                        "edit_list": str(eco["edits"]), "edits": eco["edits_count"],
                        "nets_named_by_edits": eco["named_count"], "nets_compared": nets["compared"],
                        "nets_changed": nets["changed"], "changed_named": len(nets["named"]),
                        "changed_rerouted_by_step": len(nets["rerouted"]), "disturbed": nets["disturbed"],
                        "disturbed_count": len(nets["disturbed"]), "disturbed_clock_nets": nets["clock_nets"],
                        "disturbed_new_shapes": nets["shapes_changed"],
                        "disturbed_wire_change_um": round(nets["wire_change_um"], 3),
                        "nets_new_or_gone": nets["new_or_gone"], "slack": eco["slack"]})
    if not result["ecos"]:
        lines.append("The close ran no ECO, so it rerouted no net.")
    for key, title in (("worst", "a disturbed net"), ("worst_signal", "a disturbed signal net")):
        if not result["ecos"]:
            break
        lines += ["", f"Worst slack change of {title}, at its driver pin (ps, after less before)", "",
                  f"{'ECO':<9} {'mode':<11} {'corner':<7} {'check':<6} {'timed':>6} {'worse':>6} {'change':>8} "
                  f"{'before':>8} {'after':>8}  net"]
        for eco in result["ecos"]:
            for row in eco["slack"]:
                worst = row[key]
                worse = row[f"worse_by_{WORSE_PS:g}_ps"]
                start = (f"{eco['name']:<9} {row['mode']:<11} {row['corner']:<7} {row['check']:<6} "
                         f"{row['timed']:>6} {worse:>6}")
                if worst is None:
                    lines.append(f"{start} {'-':>8} {'-':>8} {'-':>8}  no timed net")
                    continue
                lines.append(f"{start} {worst['change_ps']:>+8.2f} {worst['before_ps']:>8.2f} "
                             f"{worst['after_ps']:>8.2f}  {worst['net']}{' (clock)' if worst['clock'] else ''}")
    lines += ["", f"'worse' counts the timed nets that lost more than {WORSE_PS:g} ps. The slack at a clock "
              "net's driver is the worst of every path clocked through it, so it shows what the block's worst "
              "path in that tree did, not the share of the clock net's own wire."]
    out.mkdir(parents=True, exist_ok=True)
    (out / "disturbance.json").write_text(json.dumps({"close": result["close"], "states": result["states"],
                                                      "ecos": records}, indent=1) + "\n")
    (out / "disturbance.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        print(line)


if __name__ == "__main__":
    sys.exit(main())
