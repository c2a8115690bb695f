"""Endpoints behind rerouted nets"""

import dataclasses

from . import kit
from .netlist import PORT

MODES = ("functional", "shift")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
TOLERANCE_PS = 0.01


# endpoints in the fanout of changed nets

def _outputs(netlist, instance):
    master = netlist.masters.get(instance.master)
    return [net for pin, net in instance.pins.items()
            if net and master is not None and master.pins.get(pin) == "OUTPUT"]


def _inputs(netlist, instance):
    master = netlist.masters.get(instance.master)
    return [pin for pin, net in instance.pins.items()
            if net and (master is None or master.pins.get(pin, "INPUT") != "OUTPUT")]


def _registers(netlist, instance):
    master = netlist.masters.get(instance.master)
    return kit.is_sequential(instance.master) or (master is not None and master.kind == "BLOCK")


def endpoints_behind(netlist, nets, clock_nets):
    """Timing endpoints whose paths pass through any of nets.

    A data load of a register or macro, an output port and the enable of a
    clock gate end a path. A clock pin reached on a clock net makes every
    data input of that register an endpoint (its capture) and follows its
    outputs (its launch). Other cells pass every input to every output.
    Returns {endpoint: set of the changed nets behind it}.
    """
    result = {}
    for start in sorted(nets):
        seen = set()
        queue = [start]
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for kind, name, pin in netlist.loads(net):
                if kind == PORT:
                    result.setdefault(name, set()).add(start)
                    continue
                instance = netlist.instances[name]
                if kit.is_clock_gate(instance.master) and pin == kit.CLOCK_GATE_IN_PIN:
                    for other in _inputs(netlist, instance):
                        if other != pin:
                            result.setdefault("%s/%s" % (name, other), set()).add(start)
                    queue += _outputs(netlist, instance)
                elif _registers(netlist, instance):
                    if net in clock_nets:
                        for other in _inputs(netlist, instance):
                            if other != pin:
                                result.setdefault("%s/%s" % (name, other), set()).add(start)
                        queue += _outputs(netlist, instance)
                    else:
                        result.setdefault("%s/%s" % (name, pin), set()).add(start)
                else:
                    queue += _outputs(netlist, instance)
    return result


# losses against the first snapshot

@dataclasses.dataclass
class Loss:
    endpoint: str
    mode: str
    corner: str
    check: str
    first_ps: float
    after_ps: float
    floor_ps: float
    nets: list

    def text(self):
        return ("%s %s at %s: %.2f ps, first %.2f ps, floor %.2f ps (behind %s)"
                % (self.endpoint, self.mode, self.corner, self.after_ps, self.first_ps, self.floor_ps,
                   ", ".join(self.nets[:3]) + (", ..." if len(self.nets) > 3 else "")))


def losses(first, after, behind, margin_ps):
    """Endpoint slacks after an ECO below the smaller of their first value and the margin.

    first and after map (mode, corner) to {endpoint: {"setup": ps,
    "hold": ps}}. Returns (losses, unmatched) with unmatched the endpoints
    that have a slack after the ECO and none in the first timing.
    """
    found, unmatched = [], set()
    for mode in MODES:
        for corner in CORNERS:
            before, now = first.get((mode, corner), {}), after.get((mode, corner), {})
            for endpoint in sorted(behind):
                for check in CHECKS:
                    value = (now.get(endpoint) or {}).get(check)
                    if value is None:
                        continue
                    reference = (before.get(endpoint) or {}).get(check)
                    if reference is None:
                        unmatched.add(endpoint)
                        continue
                    floor = min(reference, margin_ps)
                    if value < floor - TOLERANCE_PS:
                        found.append(Loss(endpoint, mode, corner, check, reference, value, floor,
                                          sorted(behind[endpoint])))
    return found, sorted(unmatched)


# order-keeping fixes

@dataclasses.dataclass
class EndpointRepair:
    endpoint: str
    master: str
    inst: str
    net: str
    added_ps: dict
    losses: list


def _fixable_pin(netlist, endpoint):
    """None when a hold cell may go in front of the endpoint, or the reason it may not."""
    if endpoint in netlist.ports:
        return None
    inst, _, pin = endpoint.rpartition("/")
    instance = netlist.instances.get(inst)
    if instance is None:
        return "the endpoint's instance is not in the netlist"
    if instance.dont_touch:
        return "the endpoint's cell is dont-touch"
    if kit.is_clock_gate(instance.master):
        return "the endpoint is a clock gate's enable, which a hold cell would move into the clock's timing"
    if not instance.pins.get(pin):
        return "the endpoint's pin is unconnected"
    return None


def plan(found, netlist, endpoint_slacks, delays, hold_cells, setup_floors, busy, name_for):
    """One hold cell in front of each endpoint that lost hold, and a reason for every loss left.

    endpoint_slacks maps (mode, corner) to the slacks after the ECO,
    delays(master, corner) gives the cell's (early, late) delay, and busy
    holds the endpoints that another fix of this ECO already takes. A cell
    must raise every lost hold slack to its floor and keep setup at the
    endpoint, in both modes at both corners, at or above the smaller of
    its value and the mode's floor in setup_floors. Where no cell raises
    every lost slack to its floor, the one that comes nearest is taken.
    """
    by_endpoint = {}
    for loss in found:
        by_endpoint.setdefault(loss.endpoint, []).append(loss)
    repairs, left = [], []
    for endpoint in sorted(by_endpoint):
        items = by_endpoint[endpoint]
        holds = [item for item in items if item.check == "hold"]
        for item in items:
            if item.check == "setup":
                left.append((item, "a setup loss, which no order-keeping fix mends"))
        if not holds:
            continue
        reason = _fixable_pin(netlist, endpoint)
        if reason is None and endpoint in busy:
            reason = "another fix of this ECO already changes this pin's net"
        if reason is not None:
            left += [(item, reason) for item in holds]
            continue
        chosen, best = None, None
        for master in hold_cells:
            if not kit.is_buffer(master):
                continue
            figures = {corner: delays(master, corner) for corner in CORNERS}
            if any(value is None or None in value for value in figures.values()):
                continue
            fits = True
            for (mode, corner), slacks in endpoint_slacks.items():
                setup = (slacks.get(endpoint) or {}).get("setup")
                floor = min(setup, setup_floors[mode]) if setup is not None else None
                if setup is not None and setup - figures[corner][1] < floor - TOLERANCE_PS:
                    fits = False
            if not fits:
                continue
            short = min(item.after_ps + figures[item.corner][0] - item.floor_ps for item in holds)
            if short >= 0.0:
                chosen = master
                break
            if best is None or short > best[1]:
                best = (master, short)
        if chosen is None and best is not None:
            chosen = best[0]
        if chosen is None:
            left += [(item, "every hold cell of the settings would cut setup at this endpoint below its floor, "
                      "or has no known delay") for item in holds]
            continue
        inst, net = name_for()
        repairs.append(EndpointRepair(endpoint, chosen, inst, net,
                                      {corner: delays(chosen, corner)[0] for corner in CORNERS}, holds))
    return repairs, left


def add_repair_edits(edit_list, repairs, netlist):
    """Edits of the endpoint hold cells: each cell between the endpoint's net and the endpoint alone."""
    for repair in repairs:
        worst = min(repair.losses, key=lambda item: item.after_ps - item.floor_ps)
        reason = ("%s hold slack at %s fell from %.1f to %.1f ps after a reroute; hold cell on this endpoint alone"
                  % (worst.mode, worst.corner, worst.first_ps, worst.after_ps))
        if repair.endpoint in netlist.ports:
            port = netlist.ports[repair.endpoint]
            net, x_um, y_um = port.net, port.x_um, port.y_um
        else:
            inst, _, pin = repair.endpoint.rpartition("/")
            instance = netlist.instances[inst]
            net, x_um, y_um = instance.pins[pin], instance.x_um, instance.y_um
        edit_list.add("create_net", reason, net=repair.net)
        edit_list.add("add_cell", reason, inst=repair.inst, master=repair.master, x_um=round(x_um, 3),
                      y_um=round(y_um, 3))
        edit_list.add("connect", reason, inst=repair.inst, pin=kit.BUFFER_IN_PIN, from_net=None, to_net=net)
        edit_list.add("connect", reason, inst=repair.inst, pin=kit.BUFFER_OUT_PIN, from_net=None, to_net=repair.net)
        if repair.endpoint in netlist.ports:
            edit_list.add("connect_port", reason, port=repair.endpoint, from_net=net, to_net=repair.net)
        else:
            edit_list.add("connect", reason, inst=inst, pin=pin, from_net=net, to_net=repair.net)


# timing sessions

def time_endpoints(db, spef, libs, sdcs, pins, work, threads, say):
    """Worst setup and hold slack of each pin, per (mode, corner), in one session each."""
    import json
    import os
    from concurrent.futures import ThreadPoolExecutor

    from .launch import run_odb

    def run(mode, corner):
        folder = os.path.join(work, "%s_%s" % (mode, corner))
        os.makedirs(folder, exist_ok=True)
        job = {"db": db, "libs": libs[corner], "spef": spef[corner], "sdc": sdcs[mode], "mode": mode,
               "corner": corner, "pins": sorted(pins), "work": folder,
               "out": os.path.join(folder, "endpoints.json")}
        run_odb("endpoints_sta.py", job, folder, 1, say)
        with open(job["out"]) as stream:
            return {pin: value for pin, value in json.load(stream)["slacks"].items() if value is not None}

    keys = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=max(1, min(threads, len(keys)))) as pool:
        futures = {key: pool.submit(run, *key) for key in keys}
        return {key: future.result() for key, future in futures.items()}


# report

def report_lines(checks):
    """Close report lines for each check of endpoints behind changed routes."""
    lines = ["Endpoints behind changed routes", ""]
    if not checks:
        lines.append("No ECO ran, so no route changed.")
        return lines + [""]
    header = "%-12s %12s %10s %9s %8s %8s %12s %10s" % ("timed", "changed nets", "endpoints", "new hops",
                                                          "losses", "repaired", "not repaired", "no first")
    lines += [header, "-" * len(header)]
    for item in checks:
        lines.append("%-12s %12d %10d %9d %8d %8d %12d %10d" % (
            item["timed"], item["nets"], item["endpoints"], item["new_hops"], len(item["losses"]),
            item["repaired"], len(item["left"]), item["unmatched"]))
    lines.append("")
    lines.append("New hops are the load pins of hops that the close made; the hop rules judge them, so they "
                 "are left out here.")
    for item in checks:
        for loss, reason in item["left"]:
            lines.append("  %s: %s; %s" % (item["timed"], loss.text(), reason))
    lines.append("")
    return lines


def records(checks):
    """JSON records of every loss that no fix mended, per check."""
    result = []
    for item in checks:
        for loss, reason in item["left"]:
            entry = dataclasses.asdict(loss)
            entry.update(timed=item["timed"], reason=reason)
            result.append(entry)
    return result


# one check

def new_hop_loads(first, snapshot):
    """Load pins of the hops that the close made: a new driver, or other cells between driver and load.

    Their shift timing is the tool's own decision, judged by the hop rules,
    so their first slack belongs to another path.
    """
    def key(hop):
        return hop["driver"], hop["load"], tuple(cell["inst"] for cell in hop["cells"])

    before = {key(hop) for hop in first["hops"]}
    return {hop["load_pin"] for hop in snapshot["hops"] if key(hop) not in before}


def check(args, state, netlist, ecos, margin_ps, say, exclude=()):
    """Time every endpoint behind a net that the ECOs so far rerouted, in this state and in the close's input.

    Endpoints in exclude are left out. Returns a record with the endpoints,
    their slacks after the ECOs and every loss against the input's slack.
    """
    import os

    changed, clocks = set(), set()
    for item in ecos:
        changed.update(item["result"].changed_nets)
        clocks.update(item["result"].summary.get("clock_nets", []))
    behind = endpoints_behind(netlist, changed, clocks)
    for endpoint in exclude:
        behind.pop(endpoint, None)
    result = {"timed": state.label, "nets": len(changed), "endpoints": len(behind), "losses": [], "left": [],
              "repaired": 0, "unmatched": 0, "after": {}, "new_hops": len(set(exclude))}
    say("%s: %d nets changed their routing in %d ECOs, %d endpoints behind them"
        % (state.label, len(changed), len(ecos), len(behind)))
    if not behind:
        return result
    sdcs = {"functional": args.func_sdc, "shift": args.shift_sdc}
    folder = os.path.join(state.folder, "work", "endpoints")
    first = time_endpoints(args.db, args.spef, args.libs, sdcs, behind, os.path.join(folder, "input"), args.threads,
                           say)
    after = time_endpoints(state.db, state.spef, args.libs, sdcs, behind, os.path.join(folder, state.label),
                           args.threads, say)
    found, unmatched = losses(first, after, behind, margin_ps)
    result.update(losses=found, unmatched=len(unmatched), after=after)
    say("%s: %d endpoint slacks below the smaller of their first value and %.1f ps" % (state.label, len(found),
                                                                                      margin_ps))
    return result
