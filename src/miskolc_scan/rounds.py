"""Reorder rounds, ECO and local repair"""

import argparse
import dataclasses
import json
import os
import shutil
import time
from types import SimpleNamespace

from . import disturbed, electrical, kit
from .errors import ScanError

CORNERS = ("slow", "fast")
MISS_PS = 0.0
REPAIR_FRACTION = 0.9


def say(message):
    print("miskolc-scan: %s" % message, flush=True)


class Parser(argparse.ArgumentParser):
    def error(self, message):
        raise ScanError(message)


def parser():
    result = Parser(prog="miskolc-scan close",
                    description="Reorder a routed block, apply the edits by ECO, and repair the hold misses left.")
    result.add_argument("--db", required=True, help="routed database, written before extraction")
    result.add_argument("--scandef", required=True)
    result.add_argument("--chain-spec", required=True)
    result.add_argument("--func-sdc", required=True, help="functional-mode SDC")
    result.add_argument("--shift-sdc", required=True, help="shift-mode SDC")
    result.add_argument("--spef", action="append", default=[], help="CORNER=FILE, once per corner")
    result.add_argument("--lib", action="append", default=[], help="CORNER=FILE, repeated")
    result.add_argument("--settings")
    result.add_argument("--out", required=True)
    result.add_argument("--threads", type=int, default=4)
    return result


def _file(path, what):
    if not os.path.isfile(path):
        raise ScanError("%s %s does not exist" % (what, path))
    return os.path.abspath(path)


def _by_corner(values, option, what):
    result = {}
    for value in values:
        corner, separator, path = value.partition("=")
        if not separator or corner not in CORNERS or not path:
            raise ScanError("%s takes CORNER=FILE with a corner of %s, not '%s'" % (option, ", ".join(CORNERS), value))
        result.setdefault(corner, []).append(path)
    for corner in CORNERS:
        if corner not in result:
            raise ScanError("corner %s has no %s (give %s %s=FILE)" % (corner, what, option, corner))
    return result


def parse_arguments(argv):
    args = parser().parse_args(argv)
    args.db = _file(args.db, "database")
    args.scandef = _file(args.scandef, "SCANDEF")
    args.chain_spec = _file(args.chain_spec, "chain spec")
    args.func_sdc = _file(args.func_sdc, "functional SDC")
    args.shift_sdc = _file(args.shift_sdc, "shift-mode SDC")
    if args.settings:
        args.settings = _file(args.settings, "settings")
    # one SPEF of its own per corner
    spefs = _by_corner(args.spef, "--spef", "SPEF")
    for corner in CORNERS:
        if len(spefs[corner]) > 1:
            raise ScanError("corner %s has %d SPEF files; give exactly one" % (corner, len(spefs[corner])))
    args.spef = {corner: _file(spefs[corner][0], "SPEF") for corner in CORNERS}
    if os.path.realpath(args.spef["slow"]) == os.path.realpath(args.spef["fast"]):
        raise ScanError("corners slow and fast name the same SPEF %s; each corner needs its own" % args.spef["slow"])
    libs = _by_corner(args.lib, "--lib", "Liberty files")
    args.libs = {corner: [_file(path, "Liberty file") for path in libs[corner]] for corner in CORNERS}
    if args.threads < 1:
        raise ScanError("--threads must be 1 or more")
    return args


# states of the block

@dataclasses.dataclass
class State:
    label: str
    folder: str
    db: str
    spef: dict
    scandef: str
    snapshot: dict = None


def _worst(values):
    values = [value for value in values or [] if value is not None]
    return min(values) if values else None


def hop_slacks(hop):
    """({corner: hold}, {corner: setup}) of a snapshot hop, worst transition."""
    holds = {corner: _worst(hop["timing"][corner]["hold_slack"]) for corner in hop["timing"]}
    setups = {corner: _worst(hop["timing"][corner]["setup_slack"]) for corner in hop["timing"]}
    return holds, setups


def misses(snapshot):
    """Snapshot hops whose shift hold slack is below zero at a corner."""
    result = []
    for hop in snapshot["hops"]:
        holds, _ = hop_slacks(hop)
        if any(value is not None and value < MISS_PS for value in holds.values()):
            result.append(hop)
    return result


def worst_corner(holds):
    known = [(value, corner) for corner, value in holds.items() if value is not None]
    value, corner = min(known)
    return corner, value


# local hold repair

@dataclasses.dataclass
class Candidate:
    master: str
    early: dict
    late: dict
    setup_after: dict
    hold_after: dict
    fits: bool
    covers: bool
    verdict: object = None


@dataclasses.dataclass
class Repair:
    hop: dict
    master: str
    inst: str
    net: str
    x_um: float
    y_um: float
    holds: dict
    setups: dict
    candidate: Candidate


@dataclasses.dataclass
class Plan:
    repairs: list
    unfixable: list
    isolations: list = dataclasses.field(default_factory=list)
    guard_misses: list = dataclasses.field(default_factory=list)
    slew: list = dataclasses.field(default_factory=list)
    slew_others: list = dataclasses.field(default_factory=list)


def _si_driver_location(predictor, hop):
    if hop["cells"]:
        cell = hop["cells"][-1]
        return cell["x_um"], cell["y_um"]
    return predictor.location(hop["driver"])


def _candidates(predictor, guard, settings, hop, holds, setups, distance):
    """Each usable hold cell of the settings with its effect on this hop."""
    load = hop["load"]
    direct = not hop["cells"] and hop["driver_kind"] != "port"
    result = []
    for master in settings.hold_cells:
        if not kit.is_buffer(master):
            continue
        early, late = {}, {}
        for corner in holds:
            cap = predictor.in_pin_cap(load, corner) + predictor.models[corner].cap(distance * (1.0 - REPAIR_FRACTION))
            early[corner] = predictor.cell_delay(master, corner, "early", cap)
            late[corner] = predictor.cell_delay(master, corner, "late", cap)
        if any(value is None for value in list(early.values()) + list(late.values())):
            continue
        setup_after = {corner: setups[corner] - late[corner] for corner in setups if setups[corner] is not None}
        hold_after = {corner: holds[corner] + early[corner] for corner in holds if holds[corner] is not None}
        fits = all(value >= settings.setup_margin_ps for value in setup_after.values())
        covers = all(value >= settings.hold_margin_ps for value in hold_after.values())
        verdict = None
        if direct:
            deltas = {corner: predictor.cell_in_cap(master, corner)
                      + predictor.models[corner].cap(distance * REPAIR_FRACTION)
                      - predictor.routed_branch_cap(hop["driver"], corner) for corner in CORNERS}
            verdict = guard.check(hop["driver"], deltas)
        result.append(Candidate(master, early, late, setup_after, hold_after, fits, covers, verdict))
    return result


def _unfixed(hop, holds, reason, detail):
    from . import unfixed

    corner, slack = worst_corner(holds)
    return unfixed.record(hop["chain"], hop["piece"], hop["driver"], hop["load"], corner, slack, reason, detail)


def _dont_touch(snapshot, hop):
    entities = dict(snapshot["elements"])
    entities.update(snapshot["latches"])
    ends = [entities.get(hop["driver"]), entities.get(hop["load"])]
    return any(end and end.get("dont_touch") for end in ends) or any(cell.get("dont_touch") for cell in hop["cells"])


def plan_repairs(snapshot, netlist, reference, settings, loop, tail=None):
    """Fixes of the local repair ECO, and a reason for every miss that gets none.

    Every fixable shift hold miss gets a hold cell on its SI net, and every
    driver below the guard's rule an isolating buffer where one helps.
    """
    from .guard import Guard
    from .predict import Predictor

    predictor = Predictor(snapshot)
    guard = Guard(snapshot, reference, settings.guard_margin_ps, tail)
    used = set(netlist.instances) | set(netlist.nets)
    counter = 0
    repairs, unfixable = [], []
    for hop in misses(snapshot):
        holds, setups = hop_slacks(hop)
        corner, slack = worst_corner(holds)
        label = "%s -> %s" % (hop["driver"], hop["load"])
        if _dont_touch(snapshot, hop):
            unfixable.append(_unfixed(hop, holds, "dont_touch", "hold slack %.1f ps at %s after the final ECO; "
                                      "the hop touches a dont-touch cell, so no cell is added" % (slack, corner)))
            continue
        start = _si_driver_location(predictor, hop)
        end = predictor.location(hop["load"])
        distance = abs(start[0] - end[0]) + abs(start[1] - end[1])
        candidates = _candidates(predictor, guard, settings, hop, holds, setups, distance)
        if not candidates:
            unfixable.append(_unfixed(hop, holds, "after_final_eco",
                                      "hold slack %.1f ps at %s after the final ECO; no hold cell of the settings "
                                      "(%s) has a known delay" % (slack, corner, ", ".join(settings.hold_cells))))
            continue
        fitting = [item for item in candidates if item.fits]
        allowed = [item for item in fitting if item.verdict is None or item.verdict.ok]
        if not fitting:
            smallest = min(candidates, key=lambda item: item.late["slow"])
            unfixable.append(_unfixed(hop, holds, "after_final_eco", (
                "hold slack %.1f ps at %s after the final ECO; shift setup slack %.1f ps at slow leaves %.1f ps "
                "above the %.1f ps margin, but the smallest hold cell (%s) adds %.1f ps")
                % (slack, corner, setups["slow"], setups["slow"] - settings.setup_margin_ps,
                   settings.setup_margin_ps, smallest.master, smallest.late["slow"])))
            continue
        if not allowed:
            unfixable.append(_unfixed(hop, holds, "functional_guard",
                                      "hold slack %.1f ps at %s after the final ECO; %s"
                                      % (slack, corner, fitting[0].verdict.text())))
            continue
        covering = [item for item in allowed if item.covers]
        if covering:
            chosen = covering[0]
        else:
            chosen = max(allowed, key=lambda item: min(item.early[name] for name in holds
                                                        if holds[name] is not None and holds[name] < MISS_PS))
        while True:
            inst = "miskolc_repair%d_hold_%d" % (loop, counter)
            counter += 1
            if inst not in used and inst + "_y" not in used:
                break
        used.update((inst, inst + "_y"))
        # place the cell near the load, so that the driver keeps nearly its routed wire
        x_um = start[0] + (end[0] - start[0]) * REPAIR_FRACTION
        y_um = start[1] + (end[1] - start[1]) * REPAIR_FRACTION
        repairs.append(Repair(hop, chosen.master, inst, inst + "_y", x_um, y_um, holds, setups, chosen))
        say("repair %s: %s at %s (hold %.1f ps at %s, %.1f ps added; shift setup at slow %.1f -> %.1f ps)"
            % (label, chosen.master, inst, slack, corner, chosen.early[corner], setups["slow"],
               chosen.setup_after["slow"]))

    # isolating buffers at drivers below the guard's rule
    from .isolate import plan_isolation

    isolations, guard_misses = plan_isolation(snapshot, predictor, guard, settings, used, loop)

    # slew buffers on scan branches, except where another fix of this ECO changes the branch
    busy = {repair.hop["load"] for repair in repairs}
    isolated = {isolation.driver for isolation in isolations}
    buffers, others = electrical.plan_repairs(snapshot, netlist, settings, loop, busy, reference, guard)
    slew = []
    for buffer in buffers:
        if buffer.hop["driver"] in isolated:
            others.append(("slew", None, None, buffer.far_pin, None, None,
                           "its driver takes an isolating buffer in this ECO"))
        else:
            slew.append(buffer)
    return Plan(repairs, unfixable, isolations, guard_misses, slew, others)


def repair_edits(design, repairs, netlist, isolations=()):
    """Edit list of the local repair: isolating buffers first, then hold cells.

    An isolating buffer moves the branch's first pin to its own output, so
    a hold cell on the same SI net connects behind it.
    """
    from .edits import EditList, check_preconditions, describe_failure, hop_record

    edit_list = EditList(design, "repair", None)
    moved = {}
    for isolation in isolations:
        hop = isolation.hop
        record = hop_record(hop["chain"], hop["piece"], hop["driver"], hop["load"])
        reason = ("functional slack through %s below the guard's rule after the ECO; isolating buffer takes "
                  "the scan branch off its net" % isolation.driver)
        edit_list.add("create_net", reason, record, net=isolation.net)
        edit_list.add("add_cell", reason, record, inst=isolation.inst, master=isolation.master,
                      x_um=round(isolation.x_um, 3), y_um=round(isolation.y_um, 3))
        edit_list.add("connect", reason, record, inst=isolation.inst, pin=kit.BUFFER_IN_PIN, from_net=None,
                      to_net=isolation.driver_net)
        edit_list.add("connect", reason, record, inst=isolation.inst, pin=kit.BUFFER_OUT_PIN, from_net=None,
                      to_net=isolation.net)
        if isolation.first_pin in netlist.ports:
            edit_list.add("connect_port", reason, record, port=isolation.first_pin, from_net=isolation.driver_net,
                          to_net=isolation.net)
        else:
            inst, _, pin = isolation.first_pin.rpartition("/")
            edit_list.add("connect", reason, record, inst=inst, pin=pin, from_net=isolation.driver_net,
                          to_net=isolation.net)
        moved[isolation.first_pin] = isolation.net
    for repair in repairs:
        hop = repair.hop
        record = hop_record(hop["chain"], hop["piece"], hop["driver"], hop["load"])
        corner, slack = worst_corner(repair.holds)
        reason = "hold slack %.1f ps at %s after the ECO; hold cell on this SI net alone" % (slack, corner)
        load_net = moved.get(hop["load_pin"], hop["load_net"])
        edit_list.add("create_net", reason, record, net=repair.net)
        edit_list.add("add_cell", reason, record, inst=repair.inst, master=repair.master,
                      x_um=round(repair.x_um, 3), y_um=round(repair.y_um, 3))
        edit_list.add("connect", reason, record, inst=repair.inst, pin=kit.BUFFER_IN_PIN, from_net=None,
                      to_net=load_net)
        edit_list.add("connect", reason, record, inst=repair.inst, pin=kit.BUFFER_OUT_PIN, from_net=None,
                      to_net=repair.net)
        if hop["load_kind"] == "port":
            edit_list.add("connect_port", reason, record, port=hop["load"], from_net=load_net, to_net=repair.net)
        else:
            inst, _, pin = hop["load_pin"].rpartition("/")
            edit_list.add("connect", reason, record, inst=inst, pin=pin, from_net=load_net, to_net=repair.net)
    failure = check_preconditions(edit_list, netlist)
    if failure is not None:
        raise ScanError("internal: repair edits fail their preconditions: %s" % describe_failure(failure))
    return edit_list


# steps

class Record:
    """Steps of the run, for the close report."""

    def __init__(self):
        self.steps = []
        self.ecos = []
        self.reorders = []
        self.order = []
        self.loops = []
        self.electrical = []
        self.disturbed = []

    def step(self, name, seconds):
        self.steps.append((name, seconds))


def run_reorder(args, state, out, round_number, settings_path, reference, record):
    from .edits import load_edit_list

    try:
        from . import reorder
    except ImportError as error:
        raise ScanError("reorder is not available in this installation: %s" % error)

    argv = ["--db", state.db, "--scandef", state.scandef, "--chain-spec", args.chain_spec,
            "--func-sdc", args.func_sdc, "--shift-sdc", args.shift_sdc,
            "--spef", "slow=%s" % state.spef["slow"], "--spef", "fast=%s" % state.spef["fast"],
            "--round", str(round_number), "--out", out, "--threads", str(args.threads)]
    for corner in CORNERS:
        for path in args.libs[corner]:
            argv += ["--lib", "%s=%s" % (corner, path)]
    if settings_path:
        argv += ["--settings", settings_path]
    if reference:
        argv += ["--reference", reference]
    say("reorder round %d on %s" % (round_number, state.label))
    start = time.time()
    try:
        reorder.main(argv)
    except ScanError as error:
        raise ScanError("reorder round %d: %s" % (round_number, error))
    seconds = time.time() - start
    edit_list = load_edit_list(os.path.join(out, "reorder_edits.json"))
    with open(os.path.join(out, "snapshot.json")) as stream:
        snapshot = json.load(stream)
    with open(os.path.join(out, "unfixed.json")) as stream:
        predicted = json.load(stream)
    vt_swaps = reorder.read_report(os.path.join(out, "reorder_report.json"))["vt_swaps"]
    record.electrical.append((state.label, electrical.counts(snapshot)))
    record.reorders.append({"round": round_number, "folder": os.path.basename(out), "edits": edit_list,
                            "seconds": seconds, "predicted_unfixed": len(predicted), "vt_swaps": vt_swaps})
    record.order.append(("reorder", record.reorders[-1]))
    record.step("reorder round %d" % round_number, seconds)
    return edit_list, snapshot


def run_eco(args, state, edits_path, out, label, record):
    from .eco import run_round

    say("%s: ECO on %s" % (label, state.label))
    result = run_round(state.db, edits_path, out, (), args.threads, say)
    record.ecos.append({"label": label, "folder": os.path.basename(out), "result": result})
    record.order.append(("eco", record.ecos[-1]))
    record.step(label, result.seconds)
    say("%s: %d nets touched, %d rerouted, %d DRC violations, %.1f min" % (
        label, result.nets_touched, result.nets_rerouted, result.drc, result.seconds / 60.0))
    return result


def time_state(args, state, settings, record):
    """Timing snapshot of a state and its netlist, with no decision made.

    A snapshot from reorder is reused when it was taken on this state.
    """
    from . import snapshot as snapshots
    from .chainspec import load_chain_spec
    from .launch import run_odb
    from .netlist import load_netlist
    from .scandef import read_scandef

    start = time.time()
    work = os.path.join(state.folder, "work", "timing")
    os.makedirs(work, exist_ok=True)
    netlist_path = os.path.join(work, "netlist.json")
    run_odb("dump.py", {"db": state.db, "netlist": netlist_path}, work, args.threads, say)
    netlist = load_netlist(netlist_path)
    if state.snapshot is None:
        say("timing %s" % state.label)
        chain_spec = load_chain_spec(args.chain_spec)
        chains = read_scandef(state.scandef).chains(chain_spec)
        view = snapshots.ScanView(netlist, chains, chain_spec, settings)
        timing = SimpleNamespace(db=state.db, spef=state.spef, libs=args.libs, func_sdc=args.func_sdc,
                                 shift_sdc=args.shift_sdc, threads=args.threads)
        quick = dataclasses.replace(settings, trial_pairs=0)
        timed, trials = snapshots.time_block(view, timing, quick, work, say)
        snapshots.check_inputs(view, timed, chain_spec, timing)
        state.snapshot = snapshots.assemble(view, timed, chain_spec, quick, trials)
        snapshots.write_snapshot(state.snapshot, os.path.join(state.folder, "snapshot.json"))
    record.step("timing %s" % state.label, time.time() - start)
    return state.snapshot, netlist


def repair(args, state, settings, first, out, record):
    """Time the state after the last reorder ECO, plan the local repair, and run it as one ECO.

    Returns the state that is judged, its snapshot, the plan made before the
    repair ECO, the snapshot it was made on, and round 1's guard error.
    """
    from .edits import check_preconditions, describe_failure, write_edit_list

    snapshot, netlist = time_state(args, state, settings, record)
    record.electrical.append((state.label, electrical.counts(snapshot)))
    measured = guard_error(out, first, snapshot if state.label == "eco1" else None, settings.guard_margin_ps)
    plan = plan_repairs(snapshot, netlist, first, settings, 1, measured["tail"] if measured else None)
    entry = {"timed": state.label, "misses": len(misses(snapshot)), "unfixable": len(plan.unfixable),
             "repairs": len(plan.repairs), "isolations": len(plan.isolations),
             "guard_misses": len(plan.guard_misses), "slew": len(plan.slew),
             "edits": None, "next": None}
    record.loops.append(entry)
    say("%d hops miss shift hold on %s: %d can take a hold cell, %d cannot; %d drivers below the guard's rule, "
        "%d get an isolating buffer" % (entry["misses"], state.label, len(plan.repairs), len(plan.unfixable),
                                        len(plan.guard_misses), len(plan.isolations)))
    say("%d electrical violations on %s: %d scan nets take a buffer, %d violations are out of reach"
        % (sum(electrical.counts(snapshot).values()), state.label, len(plan.slew), len(plan.slew_others)))

    # endpoints behind rerouted nets, against the close's input
    endpoints = disturbed_repairs(args, state, netlist, snapshot, first, plan, settings, record)
    if not plan.repairs and not plan.isolations and not plan.slew and not endpoints:
        return state, snapshot, plan, snapshot, measured
    label = "repair1"
    folder = os.path.join(out, label)
    os.makedirs(folder, exist_ok=True)
    edit_list = repair_edits(snapshot["design"], plan.repairs, netlist, plan.isolations)
    electrical.add_repair_edits(edit_list, plan.slew, settings.electrical_buffer, netlist)
    disturbed.add_repair_edits(edit_list, endpoints, netlist)
    failure = check_preconditions(edit_list, netlist)
    if failure is not None:
        raise ScanError("internal: endpoint repair edits fail their preconditions: %s" % describe_failure(failure))
    entry.update(edits=edit_list, next=label)
    edits_path = os.path.join(folder, "repair_edits.json")
    write_edit_list(edit_list, edits_path)
    result = run_eco(args, state, edits_path, folder, label, record)
    judged = State(label, folder, result.db, dict(result.spef), state.scandef)
    final, final_netlist = time_state(args, judged, settings, record)
    record.electrical.append((judged.label, electrical.counts(final)))

    # losses left after the last ECO, each with its reason
    after = disturbed.check(args, judged, final_netlist, record.ecos, settings.guard_margin_ps, say,
                            disturbed.new_hop_loads(first, final))
    fixed = {item.endpoint for item in endpoints}
    for loss in after["losses"]:
        if loss.endpoint in fixed:
            reason = "the local repair ECO gave this endpoint a hold cell, and it is the last ECO"
        else:
            reason = "left after the local repair ECO, which is the last one"
        after["left"].append((loss, reason))
    record.disturbed.append(after)
    return judged, final, plan, snapshot, measured


def disturbed_repairs(args, state, netlist, snapshot, first, plan, settings, record):
    """Hold cells for endpoints whose slack a changed route lowered below the rule, before the repair ECO."""
    from .predict import Predictor

    found = disturbed.check(args, state, netlist, record.ecos, settings.guard_margin_ps, say,
                            disturbed.new_hop_loads(first, snapshot))
    predictor = Predictor(snapshot)
    used = set(netlist.instances) | set(netlist.nets)
    counter = [0]

    def name_for():
        while True:
            inst = "miskolc_repair1_endpoint_%d" % counter[0]
            counter[0] += 1
            if inst not in used and inst + "_y" not in used:
                used.update((inst, inst + "_y"))
                return inst, inst + "_y"

    def delays(master, corner):
        return predictor.cell_delay(master, corner, "early"), predictor.cell_delay(master, corner, "late")

    busy = {item.hop["load_pin"] for item in plan.repairs} | {item.first_pin for item in plan.isolations}
    busy |= {item.far_pin for item in plan.slew}
    floors = {"functional": settings.guard_margin_ps, "shift": settings.setup_margin_ps}
    fixes, left = disturbed.plan(found["losses"], netlist, found["after"], delays, settings.hold_cells, floors,
                                 busy, name_for)
    found.update(repaired=len(fixes), left=left)
    record.disturbed.append(found)
    say("%d endpoints behind changed routes take a hold cell, %d losses have no order-keeping fix"
        % (len(fixes), len(left)))
    return fixes


def leftover(plan, snapshot, repaired):
    """Unfixed records of every miss in the judged snapshot, with its slacks.

    A miss that the plan gave a reason keeps it. Any other miss was repaired
    by the local ECO and still misses, or appeared in it.
    """
    unfixed = list(plan.unfixable)
    listed = {(item["driver"], item["load"]) for item in unfixed}
    planned = {(item.hop["driver"], item.hop["load"]) for item in plan.repairs}
    for hop in misses(snapshot):
        key = (hop["driver"], hop["load"])
        if key in listed:
            continue
        holds, _ = hop_slacks(hop)
        corner, slack = worst_corner(holds)
        if not repaired:
            detail = "hold slack %.1f ps at %s; no local repair ECO ran" % (slack, corner)
        elif key in planned:
            detail = ("hold slack %.1f ps at %s after the local repair ECO, which gave this hop a hold cell; "
                      "that ECO is the last one" % (slack, corner))
        else:
            detail = "hold slack %.1f ps at %s appeared in the local repair ECO, which is the last one" % (
                slack, corner)
        unfixed.append(_unfixed(hop, holds, "after_final_eco", detail))
    return with_slacks(unfixed, snapshot)


def with_slacks(records, snapshot):
    """Unfixed records with the timed shift slacks of their hops at both corners added."""
    by_hop = {(hop["driver"], hop["load"]): hop_slacks(hop) for hop in snapshot["hops"]}
    for item in records:
        holds, setups = by_hop.get((item["driver"], item["load"]), ({}, {}))
        for corner in CORNERS:
            item["hold_%s_ps" % corner] = None if holds.get(corner) is None else round(holds[corner], 2)
            item["setup_%s_ps" % corner] = None if setups.get(corner) is None else round(setups[corner], 2)
    return records


def guard_error(out, first, after_eco1, margin_ps):
    """Round 1's guard error: round 2's own measurement, or measured on the state after ECO 1.

    None when round 1 changed nothing that an ECO applied.
    """
    from . import guard as guards

    path = os.path.join(out, "round2", guards.ERROR_FILE)
    if os.path.exists(path):
        with open(path) as stream:
            return json.load(stream)
    if after_eco1 is None:
        return None
    predicted = guards.read_prediction(os.path.join(out, "round1", "snapshot.json"))
    table, rows = guards.errors(predicted, first, after_eco1)
    margins = guards.tail(table)
    constrained = guards.Guard(after_eco1, first, margin_ps).lost()
    return guards.write_errors(os.path.join(out, "eco1"), table, rows, margins, constrained)


# report

def _figures(snapshot):
    """Worst shift hold per corner, worst shift setup at slow, miss count, worst functional slacks."""
    holds = {corner: [] for corner in CORNERS}
    setups = []
    for hop in snapshot["hops"]:
        hold, setup = hop_slacks(hop)
        for corner in CORNERS:
            if hold.get(corner) is not None:
                holds[corner].append(hold[corner])
        if setup.get("slow") is not None:
            setups.append(setup["slow"])
    worst = {}
    for key in ("setup_slow_ps", "hold_fast_ps", "setup_fast_ps", "hold_slow_ps"):
        worst[key] = min((item[key] for item in snapshot["functional"].values() if item.get(key) is not None),
                         default=None)
    return {
        "hold_slow": min(holds["slow"], default=None),
        "hold_fast": min(holds["fast"], default=None),
        "setup_slow": min(setups, default=None),
        "misses": len(misses(snapshot)),
        "hops": len(snapshot["hops"]),
        "functional_setup": worst["setup_slow_ps"],
        "functional_hold": worst["hold_fast_ps"],
        "functional_setup_fast": worst["setup_fast_ps"],
        "functional_hold_slow": worst["hold_slow_ps"],
    }


def _ps(value):
    return "-" if value is None else "%.1f" % value


def _losses(first, final, margin):
    """Drivers whose functional slack at a corner fell below the smaller of its first value and the margin."""
    from .guard import Guard

    return len(Guard(final, first, margin).lost())


def report_text(design, record, first, final, unfixed, settings, total_seconds, measured=None, plan=None):
    from . import guard as guards
    from .reorder import vt_text

    lines = ["Close report for %s" % design, ""]

    lines += ["Steps", ""]
    header = "%-14s %-9s %6s %8s %9s %8s %5s %8s" % ("step", "folder", "edits", "touched", "rerouted",
                                                     "retried", "DRC", "minutes")
    lines += [header, "-" * len(header)]
    for kind, item in record.order:
        if kind == "reorder":
            lines.append("%-14s %-9s %6d %8s %9s %8s %5s %8.1f" % (
                "reorder %d" % item["round"], item["folder"], len(item["edits"].edits), "-", "-", "-", "-",
                item["seconds"] / 60.0))
            continue
        result = item["result"]
        lines.append("%-14s %-9s %6d %8d %9d %8d %5d %8.1f" % (
            "ECO", item["folder"], result.summary["edits"], result.nets_touched,
            result.nets_rerouted, len(result.summary["nets_retried"]), result.drc, result.seconds / 60.0))
    lines.append("")
    for item in record.reorders:
        lines.append("Reorder round %d predicted %d hops below its hold margin (%s/unfixed.json)."
                     % (item["round"], item["predicted_unfixed"], item["folder"]))
    lines.append("")

    lines += ["Edits per round", ""]
    ops = ("create_net", "connect", "connect_port", "add_cell", "remove_cell", "swap_master", "remove_net")
    header = "%-14s" % "step" + "".join(" %12s" % op for op in ops)
    lines += [header, "-" * len(header)]
    for item in record.reorders:
        lines.append("%-14s" % ("reorder %d" % item["round"]) + "".join(
            " %12d" % item["edits"].count(op) for op in ops))
    for item in record.loops:
        if item["edits"] is not None:
            lines.append("%-14s" % item["next"] + "".join(" %12d" % item["edits"].count(op) for op in ops))
    lines.append("")

    lines += ["Vt swaps", ""]
    lines += vt_text([(item["round"], item["vt_swaps"]) for item in record.reorders])
    lines.append("")

    lines += ["ECO time against nets touched", ""]
    if record.ecos:
        header = "%-14s %8s %9s %10s %16s" % ("round", "touched", "rerouted", "minutes", "seconds per net")
        lines += [header, "-" * len(header)]
        for item in record.ecos:
            result = item["result"]
            per_net = result.seconds / result.nets_rerouted if result.nets_rerouted else float("nan")
            lines.append("%-14s %8d %9d %10.1f %16.2f" % (item["label"], result.nets_touched, result.nets_rerouted,
                                                        result.seconds / 60.0, per_net))
    else:
        lines.append("No ECO ran, because no round made an edit.")
    lines.append("")

    lines += ["Local repair ECO", ""]
    lines.append("After the last reorder ECO, one local repair ECO makes only order-keeping fixes: a hold cell at "
                 "the SI pin of a hop whose timed shift hold slack is below %.1f ps, an isolating buffer at a "
                 "driver below the guard's rule, and slew buffers. Its result is timed and judged." % MISS_PS)
    header = "%-10s %7s %10s %11s %11s %13s %12s" % ("timed", "misses", "unfixable", "hold cells", "isolating",
                                                      "guard misses", "slew buffers")
    lines += ["", header, "-" * len(header)]
    for item in record.loops:
        lines.append("%-10s %7d %10d %11d %11d %13d %12s" % (
            item["timed"], item["misses"], item["unfixable"], item["repairs"], item["isolations"],
            item["guard_misses"], "%d" % item["slew"]))
    if not any(item["edits"] for item in record.loops):
        lines.append("")
        lines.append("No repair ECO ran, because nothing needed a fix, so the state above is the one judged.")
    if plan is not None and plan.guard_misses:
        lines += ["", "Drivers below the guard's rule after the last reorder ECO:", ""]
        for item in plan.guard_misses:
            lines.append("  %s: %s at %s %.1f ps, floor %.1f ps; %s" % (
                item["driver"], item["check"], item["corner"], item["slack_ps"], item["floor_ps"], item["reason"]))
    lines.append("")

    lines += ["Functional load trials", ""]
    lines += guards.sensitivity_text(first)
    lines.append("")

    lines += ["Guard error after round 1", ""]
    if measured:
        lines += guards.error_text(measured["summary"], measured["tail"])
        lines.append("")
        lines.append("%d drivers were below the guard's rule after ECO 1, so round 2 could not raise their load."
                     % len(measured["constrained"]))
    else:
        lines.append("Not measured, because round 1 made no edit that an ECO applied.")
    lines.append("")
    lines += electrical.report_lines(record.electrical)
    lines += disturbed.report_lines(record.disturbed)

    lines += ["Timing against the first snapshot", ""]
    before, after = _figures(first), _figures(final)
    header = "%-50s %10s %10s" % ("figure (ps)", "first", "final")
    lines += [header, "-" * len(header)]
    for name, key in (("worst shift hold, slow", "hold_slow"), ("worst shift hold, fast", "hold_fast"),
                      ("worst shift setup, slow", "setup_slow"),
                      ("worst functional setup through scan drivers, slow", "functional_setup"),
                      ("worst functional setup through scan drivers, fast", "functional_setup_fast"),
                      ("worst functional hold through scan drivers, slow", "functional_hold_slow"),
                      ("worst functional hold through scan drivers, fast", "functional_hold")):
        lines.append("%-50s %10s %10s" % (name, _ps(before[key]), _ps(after[key])))
    lines.append("%-50s %10d %10d" % ("hops missing shift hold", before["misses"], after["misses"]))
    lines.append("")
    lines.append("%d scan drivers have a functional slack at a corner below the smaller of its first value and "
                 "%.1f ps." % (_losses(first, final, settings.guard_margin_ps), settings.guard_margin_ps))
    lines.append("")

    lines += ["Unfixed hops", ""]
    if unfixed:
        for item in unfixed:
            lines.append("%s -> %s (%s): %s" % (item["driver"], item["load"], item["reason"], item["detail"]))
    else:
        lines.append("Every hop keeps shift hold at both corners after the final ECO.")
    lines.append("")

    lines += ["Time per step (minutes)", ""]
    for name, seconds in record.steps:
        lines.append("  %-50s %8.1f" % (name, seconds / 60.0))
    lines.append("  %-50s %8.1f" % ("total", total_seconds / 60.0))
    return "\n".join(lines) + "\n"


# command

def main(argv):
    from . import unfixed as unfixed_report

    start = time.time()
    args = parse_arguments(argv)
    out = os.path.abspath(args.out)
    work = os.path.join(out, "work")
    os.makedirs(work, exist_ok=True)
    results = [os.path.join(out, name) for name in ("final.odb", "scan.def", "close_report.txt", "unfixed.json",
                                                    "disturbed.json")]
    for path in results:
        if os.path.exists(path) and os.path.samefile(path, args.db):
            raise ScanError("output %s would overwrite an input" % path)
    for path in results:
        if os.path.exists(path):
            os.remove(path)
    from .settings import load_settings

    settings = load_settings(args.settings)
    settings_path = args.settings
    record = Record()
    state = State("input", out, args.db, dict(args.spef), args.scandef)

    # reorder rounds, each followed by its ECO
    first = None
    reference = None
    for round_number in range(1, settings.max_rounds + 1):
        folder = os.path.join(out, "round%d" % round_number)
        edit_list, snapshot = run_reorder(args, state, folder, round_number, settings_path, reference, record)
        if first is None:
            first = snapshot
            reference = os.path.join(folder, "snapshot.json")
        state.snapshot = snapshot
        state.scandef = os.path.join(folder, "scan.def")
        if not edit_list.edits:
            say("round %d made no edit, so no further round runs" % round_number)
            break
        label = "eco%d" % round_number
        folder = os.path.join(out, label)
        result = run_eco(args, state, os.path.join(out, "round%d" % round_number, "reorder_edits.json"),
                         folder, label, record)
        state = State(label, folder, result.db, dict(result.spef), state.scandef)

    # one local repair ECO, judged
    state, snapshot, plan, _, measured = repair(args, state, settings, first, out, record)
    unfixed = leftover(plan, snapshot, state.label == "repair1")
    unfixed += with_slacks(electrical.unfixed_records(snapshot), snapshot)
    unfixed_report.write_json(unfixed, os.path.join(out, "unfixed.json"))
    with open(os.path.join(out, "disturbed.json"), "w") as stream:
        json.dump(disturbed.records(record.disturbed), stream, indent=1)

    # results
    shutil.copyfile(state.db, os.path.join(out, "final.odb"))
    shutil.copyfile(state.scandef, os.path.join(out, "scan.def"))
    total = time.time() - start
    text = report_text(snapshot["design"], record, first, snapshot, unfixed, settings, total, measured, plan)
    text += "\nfinal.odb is a copy of %s. Its parasitics are %s (slow) and %s (fast).\n" % (
        state.db, state.spef["slow"], state.spef["fast"])
    with open(os.path.join(out, "close_report.txt"), "w") as stream:
        stream.write(text)
    left = sum(1 for item in unfixed if item["reason"] != "electrical")
    say("closed %s in %.1f min: %d ECOs, %d hops left missing shift hold, %d electrical violations left on scan "
        "nets; wrote final.odb, scan.def, close_report.txt and unfixed.json in %s"
        % (snapshot["design"], total / 60.0, len(record.ecos), left, len(unfixed) - left, out))
    return 0
