"""Shared runs for the specification tests"""

import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

import pytest
import yaml

import scanview

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CASES = os.path.join(ROOT, "tests", "cases", "spec")
BUILD = os.path.join(ROOT, "build", "spec")
TOOL = os.path.join(ROOT, "bin", "miskolc-scan")
ERROR_PREFIX = "miskolc-scan: error:"

# Three processes at a time, each on one thread, keep the suite within its three cores.
PARALLEL = 3
TIMEOUT_S = 300

sys.path.insert(0, os.path.join(ROOT, "src"))


def case(*parts):
    return os.path.join(CASES, *parts)


def platform(*parts):
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise RuntimeError("FLOW_HOME is not set, so the ASAP7 kit cannot be found")
    return os.path.join(home, "platforms", "asap7", *parts)


def liberty(corner, vts=("R",), groups=("AO", "INVBUF", "OA", "SIMPLE", "SEQ")):
    """Liberty files of the kit for one corner (SS or FF)"""
    files = []
    for vt in vts:
        flavour = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[vt]
        for group in groups:
            pattern = platform("lib", "NLDM", "asap7sc7p5t_%s_%s_%s_nldm_*.lib*" % (group, flavour, corner))
            found = sorted(glob.glob(pattern))
            if not found:
                raise RuntimeError("no Liberty file matches %s" % pattern)
            files.append(found[0])
    return files


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


class Run:
    """One finished command"""

    def __init__(self, name, command, out, code, output, watched, before, after, seconds):
        self.name = name
        self.command = command
        self.out = out
        self.code = code
        self.output = output
        self.watched = watched
        self.before = before
        self.after = after
        self.seconds = seconds

    def path(self, *parts):
        return os.path.join(self.out, *parts)

    def error_lines(self):
        return [line for line in self.output.splitlines() if line.startswith(ERROR_PREFIX)]

    def databases(self):
        return sorted(glob.glob(os.path.join(self.out, "**", "*.odb"), recursive=True))

    def changed_inputs(self):
        return [path for path in self.watched if self.before[path] != self.after.get(path)]

    def describe(self):
        tail = "\n".join(self.output.splitlines()[-25:])
        command = " ".join(self.command)
        return "%s exited %s after %.1f s\n$ %s\n%s" % (self.name, self.code, self.seconds, command, tail)


class Gate:
    """Process slots handed out to the most urgent waiting run first"""

    def __init__(self, slots):
        self.free = slots
        self.waiting = []
        self.condition = threading.Condition()

    def acquire(self, rank):
        ticket = (rank, time.monotonic())
        with self.condition:
            self.waiting.append(ticket)
            while self.free == 0 or min(self.waiting) != ticket:
                self.condition.wait()
            self.waiting.remove(ticket)
            self.free -= 1

    def release(self):
        with self.condition:
            self.free += 1
            self.condition.notify_all()


# Runs on the way to the routed block wait on the longest chain, so they go first.
URGENT = ("place:prestitched", "route:", "reorder:", "eco:valid", "spef:", "routed_netlist:")


class Jobs:
    """Named runs, started early and shared by every test that needs them"""

    def __init__(self):
        self.gate = Gate(PARALLEL)
        self.lock = threading.Lock()
        self.threads = {}
        self.results = {}
        self.recipes = {}

    def recipe(self, name):
        def register(function):
            self.recipes[name] = function
            return function
        return register

    def start(self, name):
        with self.lock:
            if name in self.threads:
                return
            prefix = name.split(":")[0]
            if name not in self.recipes and prefix + ":*" not in self.recipes:
                raise KeyError("no recipe for %s" % name)
            thread = threading.Thread(target=self._work, args=(name,), daemon=True)
            self.threads[name] = thread
            thread.start()

    def _work(self, name):
        recipe = self.recipes.get(name) or self.recipes[name.split(":")[0] + ":*"]
        try:
            self.results[name] = ("ok", recipe(self, name))
        except BaseException as problem:  # handed to the test that asks
            self.results[name] = ("failed", problem)

    def get(self, name):
        self.start(name)
        self.threads[name].join(TIMEOUT_S * 3)
        if name not in self.results:
            raise RuntimeError("%s did not finish" % name)
        state, value = self.results[name]
        if state == "failed":
            raise RuntimeError("%s could not be built: %s" % (name, value)) from value
        return value

    def run(self, name, command, out, watched=(), timeout=TIMEOUT_S, clean=True):
        """Run a command in a fresh output folder, hashing the inputs before and after"""
        if clean and os.path.isdir(out):
            shutil.rmtree(out)
        os.makedirs(out, exist_ok=True)
        watched = [path for path in watched if path]
        before = {path: digest(path) for path in watched}
        environment = dict(os.environ, TMPDIR="/tmp", PYTHONDONTWRITEBYTECODE="1")
        self.gate.acquire(0 if name.startswith(URGENT) else 1)
        start = time.time()
        print("[spec] start %s" % name, flush=True)
        try:
            done = subprocess.run(command, cwd=out, env=environment, stdout=subprocess.PIPE,
                                  stderr=subprocess.STDOUT, text=True, timeout=timeout)
            code, output = done.returncode, done.stdout
        except subprocess.TimeoutExpired as expired:
            partial = expired.stdout or ""
            code, output = "timeout", partial.decode(errors="replace") if isinstance(partial, bytes) else partial
        finally:
            self.gate.release()
        seconds = time.time() - start
        after = {path: digest(path) for path in watched if os.path.exists(path)}
        with open(os.path.join(out, "run.log"), "w") as handle:
            handle.write("$ %s\n%s" % (" ".join(command), output))
        print("[spec] done %s: exit %s in %.1f s" % (name, code, seconds), flush=True)
        return Run(name, command, out, code, output, watched, before, after, seconds)


JOBS = Jobs()


def openroad(script, *arguments):
    return ["openroad", "-python", "-no_splash", "-threads", "1", "-exit", script] + list(arguments)


def tool(*arguments):
    return [sys.executable, TOOL] + list(arguments)


# place the small netlists
@JOBS.recipe("place:*")
def place(jobs, name):
    netlist = name.split(":", 1)[1]
    out = os.path.join(BUILD, netlist)
    odb = os.path.join(out, "placed.odb")
    run = jobs.run(name, openroad(case("place.py"), netlist, odb), out)
    if run.code != 0 or not os.path.exists(odb):
        raise RuntimeError(run.describe())
    return odb


# dump any database to JSON
def dump(jobs, odb, label):
    target = os.path.splitext(odb)[0] + ".json"
    out = os.path.join(os.path.dirname(odb), "dump_" + label)
    run = jobs.run("dump:" + label, openroad(case("dump.py"), odb, target), out)
    if run.code != 0:
        raise RuntimeError(run.describe())
    return target


# route and extract the stitched block
@JOBS.recipe("route:prestitched")
def route(jobs, name):
    placed = jobs.get("place:prestitched")
    out = os.path.join(BUILD, "prestitched", "routed")
    run = jobs.run(name, openroad(case("route.py"), placed, out), out)
    if run.code != 0:
        raise RuntimeError(run.describe())
    return {"odb": run.path("routed.odb"), "slow": run.path("slow.spef"), "fast": run.path("fast.spef")}


STITCHES = {
    "two_trees": ("two_trees", "two_trees_chains.yaml"),
    "balance": ("two_trees", "balance_chains.yaml"),
    "one_chain": ("two_trees", "one_chain_chains.yaml"),
    "fall_rise": ("fall_rise", "fall_rise_chains.yaml"),
    "sync": ("sync", "sync_chains.yaml"),
    "dont_touch": ("dont_touch", "dont_touch_chains.yaml"),
    "macro": ("macro", "macro_chains.yaml"),
    "macro_sync": ("macro_sync", "macro_sync_chains.yaml"),
    "refuse_count": ("two_trees", "too_long_chains.yaml"),
    "refuse_port": ("two_trees", "missing_port_chains.yaml"),
    "refuse_non_scan": ("non_scan", "small_chains.yaml"),
    "refuse_no_clock": ("no_clock", "no_clock_chains.yaml"),
    "refuse_stitched": (None, "two_trees_chains.yaml"),
}


def stitch_command(db, chains, out, macros=False):
    command = ["stitch", "--db", db, "--chain-spec", chains, "--sdc", case("shift.sdc")]
    for path in liberty("SS", groups=("SEQ",)):
        command += ["--lib", path]
    if macros:
        command += ["--lib", platform("lib", "NLDM", "fakeram7_256x32.lib")]
    return tool(*command, "--out", out, "--threads", "1")


@JOBS.recipe("stitch:*")
def stitch(jobs, name):
    label = name.split(":", 1)[1]
    if label == "refuse_stitched":
        db = jobs.get("stitch:two_trees").path("stitched.odb")
        chains = case("two_trees_chains.yaml")
    else:
        netlist, chains = STITCHES[label]
        db = jobs.get("place:" + netlist)
        chains = case(chains)
    out = os.path.join(BUILD, "stitch", label)
    macros = label.startswith("macro")
    return jobs.run(name, stitch_command(db, chains, out, macros), out, watched=[db, chains])


@JOBS.recipe("stitched_netlist:*")
def stitched_netlist(jobs, name):
    label = name.split(":", 1)[1]
    run = jobs.get("stitch:" + label)
    if run.code != 0:
        raise RuntimeError(run.describe())
    return dump(jobs, run.path("stitched.odb"), "stitched_" + label)


# stitch the stock flow's chains again at the branch point
@JOBS.recipe("branch:*")
def branch_stitch(jobs, name):
    label = name.split(":", 1)[1]
    db = jobs.get("place:" + label)
    chains = case("stock_chains.yaml")
    out = os.path.join(BUILD, "branch", label)
    command = stitch_command(db, chains, out) + ["--remove-stock-chains", "--defer-latch-clocks"]
    return jobs.run(name, command, out, watched=[db, chains])


@JOBS.recipe("placed_netlist:*")
def placed_netlist(jobs, name):
    label = name.split(":", 1)[1]
    return dump(jobs, jobs.get("place:" + label), "placed_" + label)


@JOBS.recipe("branch_netlist:*")
def branch_netlist(jobs, name):
    label = name.split(":", 1)[1]
    run = jobs.get("branch:" + label)
    if run.code != 0:
        raise RuntimeError(run.describe())
    return dump(jobs, run.path("stitched.odb"), "branch_" + label)


# rows, cell boxes and check_placement of a placed or stitched database
@JOBS.recipe("sites:*")
def sites(jobs, name):
    source = name.split(":", 1)[1]
    if source.startswith("place:"):
        odb = jobs.get(source)
    else:
        run = jobs.get(source)
        if run.code != 0:
            raise RuntimeError(run.describe())
        odb = run.path("stitched.odb")
    target = os.path.splitext(odb)[0] + "_sites.json"
    out = os.path.join(os.path.dirname(odb), "sites_" + source.replace(":", "_"))
    run = jobs.run(name, openroad(case("sites.py"), odb, target), out)
    if run.code != 0:
        raise RuntimeError(run.describe())
    with open(target) as handle:
        return json.load(handle)


@JOBS.recipe("routed_netlist:prestitched")
def routed_netlist(jobs, name):
    return dump(jobs, jobs.get("route:prestitched")["odb"], "routed")


# drop the parasitics of one loaded scan net from the slow corner
@JOBS.recipe("spef:cut")
def cut_spef(jobs, name):
    routed = jobs.get("route:prestitched")
    target = os.path.join(BUILD, "prestitched", "cut", "slow_without_pr2.spef")
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(routed["slow"]) as handle:
        lines = handle.read().splitlines(keepends=True)
    index = next(line.split()[0] for line in lines if line.split()[1:2] == ["pr2"] and line.startswith("*"))
    kept, skipping, removed = [], False, 0
    for line in lines:
        if line.startswith("*D_NET ") and line.split()[1] in (index, "pr2"):
            skipping, removed = True, removed + 1
        if not skipping:
            kept.append(line)
        if skipping and line.startswith("*END"):
            skipping = False
    if removed != 1:
        raise RuntimeError("net pr2 has %d parasitic sections in %s" % (removed, routed["slow"]))
    with open(target, "w") as handle:
        handle.writelines(kept)
    return target


REORDERS = {
    "main": {},
    "same_spef": {"spef": ["slow=SLOW", "fast=SLOW"]},
    "one_spef": {"spef": ["slow=SLOW"]},
    "no_parasitics": {"spef": ["slow=CUT", "fast=FAST"]},
    "no_arrival": {"shift_sdc": "shift_no_test_clock.sdc"},
    "no_hold_check": {"shift_sdc": "shift_no_hold.sdc"},
    "mismatch": {"scandef": "prestitched_swapped.def"},
    "guard_30": {"settings": "guard_30.yaml"},
}


@JOBS.recipe("reorder:*")
def reorder(jobs, name):
    label = name.split(":", 1)[1]
    variant = REORDERS[label]
    routed = jobs.get("route:prestitched")
    files = {"SLOW": routed["slow"], "FAST": routed["fast"]}
    if "CUT" in str(variant.get("spef")):
        files["CUT"] = jobs.get("spef:cut")
    spefs = []
    for item in variant.get("spef", ["slow=SLOW", "fast=FAST"]):
        corner, key = item.split("=")
        spefs.append((corner, files[key]))
    scandef = case(variant.get("scandef", "prestitched.def"))
    chains = case("prestitched_chains.yaml")
    func_sdc = case("func.sdc")
    shift_sdc = case(variant.get("shift_sdc", "shift.sdc"))
    settings = case(variant["settings"]) if "settings" in variant else None
    command = ["reorder", "--db", routed["odb"], "--scandef", scandef, "--chain-spec", chains,
               "--func-sdc", func_sdc, "--shift-sdc", shift_sdc]
    for corner, path in spefs:
        command += ["--spef", "%s=%s" % (corner, path)]
    for corner, kit_corner in (("slow", "SS"), ("fast", "FF")):
        for path in liberty(kit_corner, vts=("R", "L", "SL"), groups=("AO", "INVBUF", "SIMPLE", "SEQ")):
            command += ["--lib", "%s=%s" % (corner, path)]
    if settings:
        command += ["--settings", settings]
    out = os.path.join(BUILD, "reorder", label)
    watched = [routed["odb"], scandef, chains, func_sdc, shift_sdc, settings] + [path for _, path in spefs]
    return jobs.run(name, tool(*command, "--out", out, "--threads", "1"), out, watched=watched)


@JOBS.recipe("eco:*")
def eco(jobs, name):
    label = name.split(":", 1)[1]
    routed = jobs.get("route:prestitched")
    edits = case("edits", label + ".json")
    out = os.path.join(BUILD, "eco", label)
    command = tool("eco", "--db", routed["odb"], "--edits", edits, "--out", out, "--threads", "1")
    return jobs.run(name, command, out, watched=[routed["odb"], edits])


# route the block whose synchronizer hop holds two SLVT hold cells
@JOBS.recipe("route:vt_swap")
def route_vt_swap(jobs, name):
    placed = jobs.get("place:vt_swap")
    out = os.path.join(BUILD, "vt_swap", "routed")
    run = jobs.run(name, openroad(case("route.py"), placed, out), out)
    if run.code != 0:
        raise RuntimeError(run.describe())
    return {"odb": run.path("routed.odb"), "slow": run.path("slow.spef"), "fast": run.path("fast.spef")}


@JOBS.recipe("routed_netlist:vt_swap")
def routed_netlist_vt_swap(jobs, name):
    return dump(jobs, jobs.get("route:vt_swap")["odb"], "routed_vt_swap")


# Margins around the routed hold slack of the synchronizer hop, which is about
# 46 ps at the fast corner with both cells. One SLVT cell closes it at 30 ps,
# one RVT cell at 37 ps, and at 50 ps only two RVT cells do when the hold
# cells of the settings are SLVT.
VT_SETTINGS = {
    "one_kept": {"hold_margin_ps": 30},
    "routed_kept": {"hold_margin_ps": 37},
    "cell_saved": {"hold_margin_ps": 50, "hold_cells": ["HB1xp67_ASAP7_75t_SL"]},
}


@JOBS.recipe("reorder_vt:*")
def reorder_vt(jobs, name):
    label = name.split(":", 1)[1]
    routed = jobs.get("route:vt_swap")
    out = os.path.join(BUILD, "reorder_vt", label)
    os.makedirs(os.path.dirname(out), exist_ok=True)
    settings = os.path.join(os.path.dirname(out), label + ".yaml")
    with open(settings, "w") as handle:
        yaml.safe_dump(VT_SETTINGS[label], handle)
    scandef, chains = case("vt_swap.def"), case("vt_swap_chains.yaml")
    command = ["reorder", "--db", routed["odb"], "--scandef", scandef, "--chain-spec", chains,
               "--func-sdc", case("func.sdc"), "--shift-sdc", case("shift.sdc"),
               "--spef", "slow=%s" % routed["slow"], "--spef", "fast=%s" % routed["fast"], "--settings", settings]
    for corner, kit_corner in (("slow", "SS"), ("fast", "FF")):
        for path in liberty(kit_corner, vts=("R", "L", "SL"), groups=("AO", "INVBUF", "SIMPLE", "SEQ")):
            command += ["--lib", "%s=%s" % (corner, path)]
    watched = [routed["odb"], routed["slow"], routed["fast"], scandef, chains]
    return jobs.run(name, tool(*command, "--out", out, "--threads", "1"), out, watched=watched)


# new netlist, chain spec, the stitch that gives the old SCANDEF, and a
# shift-mode SDC other than shift.sdc where the drop needs one
REPLAYS = {
    "same": ("sync", "sync_chains.yaml", "sync"),
    "changed_spec": ("sync", "sync_changed_chains.yaml", "sync"),
    "changed_port": ("sync_port", "sync_chains.yaml", "sync", "shift_port.sdc"),
    "lost_member": ("sync_drop", "sync_chains.yaml", "sync"),
    "gained_member": ("sync_gain", "sync_chains.yaml", "sync"),
    "dont_touch_removed": ("dont_touch_drop", "dont_touch_chains.yaml", "dont_touch"),
    "dont_touch_gained": ("dont_touch_gain", "dont_touch_chains.yaml", "dont_touch"),
    "count": ("sync_surplus", "sync_chains.yaml", "sync"),
    "macro": ("macro_drop", "macro_chains.yaml", "macro"),
    "macro_sync_moved": ("macro_sync_moved", "macro_sync_chains.yaml", "macro_sync"),
    "macro_sync_lost": ("macro_sync_lost", "macro_sync_chains.yaml", "macro_sync"),
}


def dont_touch_segment(scandef):
    """Members of the one dont-touch segment of a SCANDEF, and the order of its piece"""
    with open(scandef) as handle:
        lines = handle.read().splitlines()
    marked = [index for index, line in enumerate(lines)
              if line.split()[:5] == ["+", "ORDERED", "#", "segment", "dont_touch"]]
    if len(marked) != 1:
        raise RuntimeError("%s holds %d dont-touch segments, not one" % (scandef, len(marked)))
    members = []
    for line in lines[marked[0] + 1:]:
        if line.strip().startswith("+"):
            break
        members.append(line.split()[0])
    _, pieces = scanview.read_scandef(scandef)
    order = next(scanview.piece_members(piece) for piece in pieces if members[0] in scanview.piece_members(piece))
    return members, order


# the dont-touch netlist again, with the segment's end member that has a
# neighbour in its piece marked dont-touch too, so that the segment would
# take that neighbour
@JOBS.recipe("place:dont_touch_gain")
def place_dont_touch_gain(jobs, name):
    old = jobs.get("stitch:dont_touch")
    if old.code != 0:
        raise RuntimeError(old.describe())
    members, order = dont_touch_segment(old.path("scan.def"))
    inner = [end for end, step in ((members[0], -1), (members[-1], 1))
             if 0 <= order.index(end) + step < len(order)]
    if not inner:
        raise RuntimeError("the dont-touch segment %s fills its piece" % members)
    out = os.path.join(BUILD, "dont_touch_gain")
    odb = os.path.join(out, "placed.odb")
    run = jobs.run(name, openroad(case("place.py"), "dont_touch", odb, inner[0]), out)
    if run.code != 0 or not os.path.exists(odb):
        raise RuntimeError(run.describe())
    say("dont_touch_gain: segment %s, %s marked dont-touch" % (" ".join(members), inner[0]))
    return odb


@JOBS.recipe("replay:*")
def replay(jobs, name):
    label = name.split(":", 1)[1]
    netlist, chains, earlier = REPLAYS[label][:3]
    sdc = case(REPLAYS[label][3] if len(REPLAYS[label]) > 3 else "shift.sdc")
    db = jobs.get("place:" + netlist)
    old = jobs.get("stitch:" + earlier)
    if old.code != 0:
        raise RuntimeError(old.describe())
    scandef = old.path("scan.def")
    chains = case(chains)
    command = ["replay", "--db", db, "--scandef", scandef, "--chain-spec", chains, "--sdc", sdc]
    for path in liberty("SS", groups=("SEQ",)):
        command += ["--lib", path]
    if netlist.startswith("macro"):
        command += ["--lib", platform("lib", "NLDM", "fakeram7_256x32.lib")]
    out = os.path.join(BUILD, "replay", label)
    return jobs.run(name, tool(*command, "--out", out, "--threads", "1"), out, watched=[db, scandef, chains])


# replays that the specification refuses: the new netlist, the chain spec, the
# stitch whose SCANDEF is replayed, and what else the case changes
DROPS = {
    "wrong_design": {"netlist": "sync", "chains": "sync_chains.yaml", "earlier": "two_trees"},
    "no_test_clock": {"netlist": "sync", "chains": "sync_chains.yaml", "earlier": "sync",
                      "sdc": "shift_no_test_clock.sdc"},
    "latch_master": {"netlist": "sync", "chains": "sync_chains.yaml", "earlier": "sync",
                     "settings": {"lockup_rise": "DLLx9_ASAP7_75t_R"}},
    "repartition": {"netlist": "sync_repartition", "chains": "sync_chains.yaml", "earlier": "sync"},
    "dont_touch_cleared": {"netlist": "dont_touch_cleared", "chains": "dont_touch_chains.yaml",
                           "earlier": "dont_touch"},
    "kindless_synchronizer": {"netlist": "sync_drop", "chains": "sync_chains.yaml", "earlier": "sync",
                              "kindless": True},
    "kindless_dont_touch": {"netlist": "dont_touch_drop", "chains": "dont_touch_chains.yaml",
                            "earlier": "dont_touch", "kindless": True},
    "spec_before_segment": {"netlist": "sync_drop", "chains": "sync_changed_chains.yaml", "earlier": "sync"},
    "segment_before_balance": {"netlist": "sync_drop_surplus", "chains": "sync_chains.yaml", "earlier": "sync"},
}


@JOBS.recipe("drop:*")
def drop(jobs, name):
    label = name.split(":", 1)[1]
    variant = DROPS[label]
    db = jobs.get("place:" + variant["netlist"])
    old = jobs.get("stitch:" + variant["earlier"])
    if old.code != 0:
        raise RuntimeError(old.describe())
    out = os.path.join(BUILD, "drop", label)
    inputs = os.path.join(BUILD, "drop", label + "_inputs")
    os.makedirs(inputs, exist_ok=True)
    scandef = old.path("scan.def")

    # drop the segment kinds, as a SCANDEF of another writer would
    if variant.get("kindless"):
        with open(scandef) as handle:
            text = handle.read()
        scandef = os.path.join(inputs, "scan.def")
        with open(scandef, "w") as handle:
            handle.write(re.sub(r"[ \t]*# segment \w+", "", text))
    command = ["replay", "--db", db, "--scandef", scandef, "--chain-spec", case(variant["chains"]),
               "--sdc", case(variant.get("sdc", "shift.sdc"))]
    for path in liberty("SS", groups=("SEQ",)):
        command += ["--lib", path]
    if "settings" in variant:
        settings = os.path.join(inputs, "settings.yaml")
        with open(settings, "w") as handle:
            yaml.safe_dump(variant["settings"], handle)
        command += ["--settings", settings]
    watched = [db, scandef, case(variant["chains"])]
    return jobs.run(name, tool(*command, "--out", out, "--threads", "1"), out, watched=watched)


def pytest_configure(config):
    config.addinivalue_line("markers", "runs(*names): runs that the test reads, started with the session")


def pytest_collection_modifyitems(session, config, items):
    wanted = []
    for item in items:
        for mark in item.iter_markers("runs"):
            wanted.extend(name for name in mark.args if name not in wanted)
    config._spec_runs = wanted


@pytest.fixture(scope="session", autouse=True)
def started_runs(request):
    # start every run that the collected tests need, longest chains first
    wanted = getattr(request.config, "_spec_runs", [])
    for name in sorted(wanted, key=lambda name: not name.startswith(URGENT)):
        JOBS.start(name)
    return wanted


@pytest.fixture(scope="session")
def jobs():
    return JOBS


class ChainView:
    """One chain of the spec, traced in a netlist"""

    def __init__(self, netlist, target):
        self.name = target["name"]
        self.scan_in = target["scan_in"]
        self.scan_out = target["scan_out"]
        self.target = target["length"]
        self.stages, self.hops = netlist.trace_chain(self.scan_in, self.scan_out)
        self.elements = [name for kind, name in self.stages if kind == "element"]
        self.latches = [name for kind, name in self.stages if kind == "latch"]


class ResultView:
    """A command's SCANDEF with the netlist that it describes"""

    def __init__(self, run, netlist_json, chain_spec, scandef):
        self.run = run
        self.netlist = scanview.Netlist.load(netlist_json)
        with open(chain_spec) as handle:
            self.spec = yaml.safe_load(handle)
        self.design, self.pieces = scanview.read_scandef(scandef)
        self.chains = [ChainView(self.netlist, target) for target in self.spec["chains"]]

    def pieces_of(self, chain):
        return scanview.chain_pieces(self.pieces, chain.name)


VIEWS = {}


def stitch_view(label):
    if label not in VIEWS:
        run = JOBS.get("stitch:" + label)
        assert run.code == 0, run.describe()
        chains = case(STITCHES[label][1])
        VIEWS[label] = ResultView(run, JOBS.get("stitched_netlist:" + label), chains, run.path("scan.def"))
    return VIEWS[label]


@pytest.fixture(scope="session")
def stitched():
    return stitch_view


def say(message):
    print("[spec] " + message, flush=True)


@pytest.fixture(scope="session")
def report():
    return say


class ReorderView:
    """A reorder result: its files, and the routed netlist with its edit list applied"""

    def __init__(self, run, routed_json):
        self.run = run
        with open(routed_json) as handle:
            self.routed_data = json.load(handle)
        self.routed = scanview.Netlist(self.routed_data)
        with open(run.path("reorder_edits.json")) as handle:
            self.edits = json.load(handle)
        self.netlist = scanview.Netlist(scanview.apply_edits(self.routed_data, self.edits["edits"]))
        with open(case("prestitched_chains.yaml")) as handle:
            self.spec = yaml.safe_load(handle)
        self.design, self.pieces = scanview.read_scandef(run.path("scan.def"))
        self.old_design, self.old_pieces = scanview.read_scandef(case("prestitched.def"))
        self.chains = [ChainView(self.netlist, target) for target in self.spec["chains"]]
        self.routed_chains = [ChainView(self.routed, target) for target in self.spec["chains"]]

    def pieces_of(self, chain):
        return scanview.chain_pieces(self.pieces, chain.name)


def reorder_view(label):
    key = "reorder:" + label
    if key not in VIEWS:
        run = JOBS.get(key)
        assert run.code == 0, run.describe()
        VIEWS[key] = ReorderView(run, JOBS.get("routed_netlist:prestitched"))
    return VIEWS[key]


@pytest.fixture(scope="session")
def reordered():
    return reorder_view


@pytest.fixture(scope="session")
def case_file():
    return case


@pytest.fixture(scope="session")
def dont_touch_of():
    return dont_touch_segment
