#!/usr/bin/env python3
"""Replay of a block's own SCANDEF at the branch point"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

FLOW = Path(__file__).resolve().parent
PROJECT = FLOW.parent
sys.path.insert(0, str(PROJECT))
sys.path.insert(0, str(FLOW))

SCAN_PINS = ("SI", "SE")
SUPPLY = ("POWER", "GROUND")


def say(message):
    print(f"[replay-check] {message}", flush=True)


def fail(message):
    print(f"[replay-check] error: {message}", file=sys.stderr, flush=True)
    sys.exit(2)


# database side, run inside openroad -python

def dump(database, out, joined=None):
    """Cells, pins and net drivers of a database, after its deferred latch clocks are joined.

    The latches are joined to the launching element's clock net, as the
    flow's tree stage does, and the joined copy is written for the trace.
    """
    import odb
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()

    # join deferred lockup latch clocks
    count = 0
    for inst in block.getInsts():
        for prop in odb.dbProperty_getProperties(inst):
            match = re.match(r"^lockup_clock:(.+)$", prop.getName())
            if not match:
                continue
            launch = block.findInst(odb.dbStringProperty_find(inst, prop.getName()).getValue())
            net = launch.findITerm("CLK").getNet() if launch is not None else None
            if net is None:
                raise SystemExit(f"lockup latch {inst.getName()} has no launching element with a clock net")
            inst.findITerm(match.group(1)).connect(net)
            count += 1
    if joined:
        design.writeDb(joined)

    def driver_of(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return f"PORT {bterm.getName()}"
        return None

    instances = {}
    for inst in block.getInsts():
        pins = {}
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in SUPPLY:
                continue
            net = iterm.getNet()
            pins[mterm.getName()] = {"direction": mterm.getIoType(),
                                     "driver": driver_of(net) if net is not None else None}
        instances[inst.getName()] = {"master": inst.getMaster().getName(), "origin": list(inst.getLocation()),
                                     "orient": inst.getOrient(), "pins": pins}
    ports = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        ports[bterm.getName()] = {"direction": bterm.getIoType(),
                                  "driver": driver_of(net) if net is not None and bterm.getIoType() != "INPUT"
                                  else None}
    with open(out, "w") as stream:
        json.dump({"design": block.getName(), "instances": instances, "ports": ports, "joined": count}, stream)
    print(f"[replay-check] {database}: {len(instances)} instances, {count} latch clocks joined", flush=True)


def read(database, out, joined=None):
    environment = dict(os.environ)
    environment["PYTHONPATH"] = os.pathsep.join([str(PROJECT / "src"), environment.get("PYTHONPATH", "")])
    command = ["openroad", "-python", "-no_splash", "-exit", __file__, "--dump", str(database), str(out)]
    if joined:
        command.append(str(joined))
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env=environment)
    for line in result.stdout.splitlines():
        if line.startswith("[replay-check]"):
            print(line, flush=True)
    if result.returncode != 0 or not Path(out).is_file():
        fail(f"openroad could not read {database}:\n{result.stdout[-2000:]}")
    return json.loads(Path(out).read_text())


# comparison

def is_buffer(master):
    return re.match(r"^(BUF|HB)", master) is not None


def is_scan_flop(master):
    return master.startswith("SDF")


def is_latch(master):
    return re.match(r"^DHL|^DLL", master) is not None


def is_tie(master):
    return master.startswith("TIE")


def loads_of(dump):
    """Load pins and output ports of every driver, as 'inst/pin' or 'PORT name'."""
    loads = {}
    for name, cell in dump["instances"].items():
        for pin, entry in cell["pins"].items():
            if entry["direction"] == "INPUT" and entry["driver"]:
                loads.setdefault(entry["driver"], []).append(f"{name}/{pin}")
    for port, entry in dump["ports"].items():
        if entry["direction"] != "INPUT" and entry["driver"]:
            loads.setdefault(entry["driver"], []).append(f"PORT {port}")
    return loads


def compare_databases(base, replayed, edits, scan_outs):
    """Everything that differs between the two databases apart from the scan connections."""
    added = {edit["inst"] for edit in edits if edit["op"] == "add_cell"}
    removed = {edit["inst"] for edit in edits if edit["op"] == "remove_cell"}
    found = {"moved": [], "remastered": [], "missing": [], "removed_not_scan_only": [], "unexplained_new": [],
             "new_not_scan_cell": [], "changed_pins": [], "changed_ports": []}

    # port buffers of the scan-out ports keep their place on the chain
    port_buffers = set()
    for port in scan_outs:
        driver = base["ports"].get(port, {}).get("driver")
        if driver and not driver.startswith("PORT ") and is_buffer(base["instances"][driver.split("/")[0]]["master"]):
            port_buffers.add(driver.split("/")[0])

    # A removed cell must be a buffer or tie cell that fed scan ends alone.
    loads = loads_of(base)

    def scan_end(load):
        if load.startswith("PORT "):
            return load[5:] in scan_outs
        inst, pin = load.split("/", 1)
        master = base["instances"][inst]["master"]
        return (is_scan_flop(master) and pin in SCAN_PINS) or inst in removed or inst in port_buffers

    # cells
    for name, cell in sorted(base["instances"].items()):
        other = replayed["instances"].get(name)
        if name in removed:
            outputs = [f"{name}/{pin}" for pin, entry in cell["pins"].items() if entry["direction"] == "OUTPUT"]
            functional = [load for output in outputs for load in loads.get(output, []) if not scan_end(load)]
            if other is not None:
                found["missing"].append(f"{name} is removed by the edits but still in the database")
            elif not (is_buffer(cell["master"]) or is_tie(cell["master"])) or functional:
                found["removed_not_scan_only"].append(
                    f"{name} ({cell['master']})" + (f", which fed {functional[0]}" if functional else ""))
            continue
        if other is None:
            found["missing"].append(name)
        elif other["master"] != cell["master"]:
            found["remastered"].append(f"{name}: {cell['master']} to {other['master']}")
        elif other["origin"] != cell["origin"] or other["orient"] != cell["orient"]:
            found["moved"].append(f"{name}: {cell['origin']} {cell['orient']} to {other['origin']} {other['orient']}")
    for name, cell in sorted(replayed["instances"].items()):
        if name in base["instances"]:
            continue
        if name not in added:
            found["unexplained_new"].append(name)
        elif not (is_latch(cell["master"]) or is_buffer(cell["master"])):
            found["new_not_scan_cell"].append(f"{name} ({cell['master']})")

    # input pins of kept cells, by the driver of their net
    for name, cell in sorted(base["instances"].items()):
        other = replayed["instances"].get(name)
        if other is None or other["master"] != cell["master"]:
            continue
        for pin, entry in sorted(cell["pins"].items()):
            if entry["direction"] != "INPUT":
                continue
            if is_scan_flop(cell["master"]) and pin in SCAN_PINS:
                continue
            if name in port_buffers:
                continue
            after = other["pins"].get(pin, {}).get("driver")
            if after != entry["driver"]:
                found["changed_pins"].append(f"{name}/{pin}: driven by {entry['driver']}, now by {after}")

    # output ports other than the scan outputs
    for port, entry in sorted(base["ports"].items()):
        if entry["direction"] == "INPUT" or port in scan_outs:
            continue
        after = replayed["ports"].get(port, {}).get("driver")
        if after != entry["driver"]:
            found["changed_ports"].append(f"{port}: driven by {entry['driver']}, now by {after}")
    return found


def chain_orders(scandef):
    """Element order of every chain of a SCANDEF read by the scan checks, junctions included."""
    pieces = {}
    for piece in scandef["chains"]:
        match = re.match(r"^(.+)_p(\d+)$", piece["name"])
        if not match:
            raise ValueError(f"SCANDEF chain {piece['name']} is not named CHAIN_pN")
        pieces.setdefault(match.group(1), []).append((int(match.group(2)), piece))
    orders = {}
    for chain, numbered in pieces.items():
        order = []
        for _, piece in sorted(numbered, key=lambda item: item[0]):
            order.extend(element["inst"] for segment in piece["segments"] for element in segment["elements"])
            if piece["stop"][0] != "PIN" and piece["stop"][1] == "SI":
                order.append(piece["stop"][0])
        orders[chain] = order
    return orders


def compare_orders(old, new):
    differences = []
    for chain in sorted(set(old) | set(new)):
        before, after = old.get(chain), new.get(chain)
        if before is None or after is None:
            differences.append(f"chain {chain} is in only one SCANDEF")
        elif before != after:
            first = next((index for index, pair in enumerate(zip(before, after)) if pair[0] != pair[1]),
                         min(len(before), len(after)))
            differences.append(f"chain {chain} differs from element {first} on "
                               f"({len(before)} elements before, {len(after)} after)")
    return differences


def main():
    if len(sys.argv) in (4, 5) and sys.argv[1] == "--dump":
        dump(*sys.argv[2:])
        return 0
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True)
    parser.add_argument("--scandef", help="SCANDEF to replay, default the tool branch's close")
    parser.add_argument("--out", help="folder, default build/BLOCK/replay_check")
    parser.add_argument("--cores", type=int, default=2)
    args = parser.parse_args()

    import driver
    from scanchecks import scandef as scandef_reader
    from scanchecks.common import CannotRun

    flow = driver.Flow(argparse.Namespace(
        block=args.block, chains=None, cores=args.cores, branch="tool", variant=None, stitch=None,
        work=None, set=[]))
    base_db = flow.results("base") / "3_place.odb"
    scandef = Path(args.scandef) if args.scandef else flow.work_home("branch") / "close" / "scan.def"
    out = Path(args.out) if args.out else flow.work / "replay_check"
    for needed in [base_db, scandef]:
        if not needed.is_file():
            fail(f"no {needed}; the baseline's place stage and the tool branch's close make it")
    out.mkdir(parents=True, exist_ok=True)
    for stale in ["replay_check.json", "base.json", "replayed.json", "joined.odb"]:
        (out / stale).unlink(missing_ok=True)

    # replay the block's own SCANDEF onto its baseline at the branch point
    values = flow.resolve()
    command = ["miskolc-scan", "replay", "--db", str(base_db), "--scandef", str(scandef),
               "--chain-spec", str(PROJECT / flow.entry["chains"]), "--sdc", values["FLOW_SDC"],
               "--settings", str(PROJECT / flow.entry["settings"]), "--remove-stock-chains",
               "--defer-latch-clocks", "--threads", str(args.cores), "--out", str(out / "replay")]
    for lib in values["SLOW_LIB_FILES"].split() + values["FAST_LIB_FILES"].split():
        command += ["--lib", lib]
    say(f"replaying {scandef} onto {base_db}")
    environment = dict(os.environ, SIGNOFF_MODE="shift", TMPDIR="/tmp")
    with open(out / "replay.log", "w") as handle:
        code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    for line in (out / "replay.log").read_text().splitlines()[-6:]:
        say("  | " + line)
    if code != 0:
        fail(f"replay exited with {code}, see {out / 'replay.log'}")
    record = json.loads((out / "replay" / "replay_record.json").read_text())
    edits = json.loads((out / "replay" / "stitch_edits.json").read_text())["edits"]
    spec = flow.chain_spec()
    scan_outs = {chain["scan_out"] for chain in spec["chains"]}
    problems = []

    # the record of an unchanged netlist
    elements = record["elements"]
    say(f"record: {elements}")
    if elements["kept_in_place"] != elements["total"]:
        problems.append(f"replay kept {elements['kept_in_place']} of {elements['total']} elements in place")
    if record["latches"]["added"] or record["latches"]["removed"]:
        problems.append(f"replay added {record['latches']['added']} and removed {record['latches']['removed']} "
                        "lockup latches")

    # the chain orders against the replayed SCANDEF
    try:
        old = chain_orders(scandef_reader.read(str(scandef)))
        new = chain_orders(scandef_reader.read(str(out / "replay" / "scan.def")))
    except (CannotRun, ValueError) as error:
        fail(f"a SCANDEF cannot be read: {error}")
    differences = compare_orders(old, new)
    say(f"chain orders: {len(old)} chains, {len(differences)} differ from {scandef.name}")
    problems.extend(differences)

    # nothing but the scan connections changed
    base = read(base_db, out / "base.json")
    replayed = read(out / "replay" / "stitched.odb", out / "replayed.json", out / "joined.odb")
    found = compare_databases(base, replayed, edits, scan_outs)
    for kind, items in found.items():
        say(f"{kind.replace('_', ' ')}: {len(items)}" + (f", such as {items[0]}" if items else ""))
        problems.extend(f"{kind.replace('_', ' ')}: {item}" for item in items)

    # trace the replayed chains, latch clocks joined
    trace = [sys.executable, "-m", "scanchecks", "trace", "--db", str(out / "joined.odb"),
             "--chain-spec", str(PROJECT / flow.entry["chains"]), "--scandef", str(out / "replay" / "scan.def"),
             "--out", str(out / "trace")]
    result = subprocess.run(trace, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env=dict(os.environ, PYTHONPATH=os.pathsep.join(
                                [str(PROJECT), os.environ.get("PYTHONPATH", "")])))
    verdict = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "no output"
    say(f"trace: {verdict}")
    if result.returncode != 0:
        problems.append(f"the trace of the replayed database failed: {verdict}")

    summary = {"block": args.block, "scandef": str(scandef), "database": str(base_db), "record": record,
               "differences": {kind: items for kind, items in found.items()}, "orders": differences,
               "trace": verdict, "problems": problems}
    (out / "replay_check.json").write_text(json.dumps(summary, indent=1) + "\n")
    if problems:
        say(f"FAIL: {len(problems)} problems, first {problems[0]}")
        return 1
    say(f"PASS: {elements['total']} elements kept in place, {len(edits)} edits, only scan connections changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
