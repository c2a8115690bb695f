"""Functional guard"""

import json
import os
from dataclasses import dataclass

from .errors import ScanError

CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
# a smaller trial load than this gives no usable figure for a load decrease
LEAST_DOWN_FF = 0.05
PREDICTION_FILE = "guard_prediction.json"
ERROR_FILE = "guard_error.json"


@dataclass
class Verdict:
    ok: bool
    driver: str = None
    kind: str = None
    before_ps: float = None
    after_ps: float = None
    floor_ps: float = None
    corner: str = None
    why: str = None

    def text(self):
        if self.ok:
            return "accepted"
        if self.why:
            return self.why
        return ("functional %s slack at %s through %s would go from %.1f ps to %.1f ps, below its floor of %.1f ps"
                % (self.kind, self.corner, self.driver, self.before_ps, self.after_ps, self.floor_ps))


# trial timing jobs

def trial_drivers(view):
    """Every element, latch or cell output that carries a scan branch, with what its branch is made of.

    The branch is the hop's segment from that output: its first pin, and
    its share of the net's wire, taken as its star distance among the
    distances to every load of the net.
    """
    from .netlist import PORT

    netlist = view.netlist
    result = []
    seen = set()
    for hop in view.hops():
        for index, (out, into, distance) in enumerate(hop.segments):
            if index == 0 and hop.driver.is_port:
                continue
            if out in seen:
                continue
            seen.add(out)
            net = hop.nets[index]
            origin = out.rsplit("/", 1)[0]
            place = netlist.instances[origin]
            loads = netlist.loads(net)
            share = 1.0
            if len(loads) > 1:
                total = 0.0
                for kind, name, _ in loads:
                    other = netlist.ports[name] if kind == PORT else netlist.instances[name]
                    total += abs(other.x_um - place.x_um) + abs(other.y_um - place.y_um)
                share = distance / total if total > 0 else 1.0 / len(loads)
            # a port is not detached, and neither is a cell with functional loads, which a new order
            # never takes off the net
            master_pin = None
            into_first = None
            if into not in netlist.ports:
                inst, pin = into.rsplit("/", 1)
                master_pin = "%s/%s" % (netlist.instances[inst].master, pin)
                if inst not in view.entities and not view.scan_only(inst):
                    master_pin = None
                else:
                    into_first = into
            result.append({"pin": out, "net": net, "share": min(share, 1.0), "first_pin": into_first,
                           "master_pin": master_pin})
    return result


def dropped_branches(view, final_pairs, guard):
    """Load change of every cell with functional loads that a new order takes its scan branch from.

    Such a cell stays where it is, and the scan part behind it goes with
    the hop's load. The branch it loses is the one its smaller load trial
    took off, so the change is that trial's own load.
    """
    result = {}
    for hop in view.hops():
        if hop.key in final_pairs:
            continue
        for index, cell in enumerate(hop.cells):
            following = hop.cells[index + 1] if index + 1 < len(hop.cells) else None
            if cell.scan_only or (following is not None and not following.scan_only):
                continue
            deltas = {}
            for corner in CORNERS:
                figures = guard.figures(cell.inst, corner) or {}
                deltas[corner] = -(figures.get("down_ff") or 0.0)
            result[cell.inst] = (hop, deltas)
    return result


# sensitivities from the trials

def _change(after, before, load_ff):
    if after is None or before is None or load_ff is None:
        return None
    return (after - before) / load_ff


def sensitivity_records(timed):
    """Per driver instance and corner: slacks, ps of slack per fF for a larger and a smaller load, and checks."""
    drivers = {}
    for corner in CORNERS:
        trials = timed[("functional", corner)]["guard"]
        for pin, record in trials.items():
            name = pin.rsplit("/", 1)[0]
            entry = drivers.setdefault(name, {"pin": pin, "corners": {}})
            if record is None:
                entry["corners"][corner] = None
                continue
            routed, same, up, down = record["routed"], record["same"], record["up"], record["down"]
            down_ff = record["down_ff"]
            usable = down_ff is not None and down_ff >= LEAST_DOWN_FF
            figures = {"setup_ps": routed[0], "hold_ps": routed[1], "up_ff": record["up_ff"],
                       "down_ff": down_ff, "slew_ps": [same[2], up[2], down[2]]}
            for index, check in enumerate(CHECKS):
                figures[check + "_up"] = _change(up[index], same[index], record["up_ff"])
                figures[check + "_down"] = _change(down[index], same[index], -down_ff) if usable else None
                restored = None
                if routed[index] is not None and same[index] is not None:
                    restored = same[index] - routed[index]
                figures[check + "_restore_ps"] = restored
            entry["corners"][corner] = figures
    return drivers


# pricing

def _percentile(values, fraction):
    ordered = sorted(values)
    if not ordered:
        return None
    position = fraction * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def _deltas(delta):
    if isinstance(delta, dict):
        return delta
    return {corner: delta for corner in CORNERS}


class Guard:
    """Functional setup and hold at both corners through every scan driver.

    A load change of d fF at a corner moves a driver's slack by d times its
    measured change per fF at that corner, for a larger or a smaller load
    as d says, and only a loss counts. A changed branch also pays the tail
    margin of that corner and check. The result must be at least the
    smaller of the first snapshot's value and the guard margin, or no lower
    than now.
    """

    def __init__(self, snapshot, reference, margin_ps, tail=None, constrained=()):
        if "guard" not in snapshot:
            raise ScanError("the snapshot has no functional load trials, so the guard cannot price an edit")
        self.margin = margin_ps
        self.current = snapshot["guard"]["drivers"]
        self.first = (reference or snapshot).get("guard", {}).get("drivers", {})
        self.tail = tail or {}
        # checks that each constrained driver missed; a bare list means setup
        if isinstance(constrained, dict):
            self.constrained = {driver: set(checks) for driver, checks in constrained.items()}
        else:
            self.constrained = {driver: {"setup"} for driver in constrained}

    def figures(self, driver, corner):
        entry = self.current.get(driver)
        if not entry:
            return None
        return entry["corners"].get(corner)

    def change(self, driver, corner, check, delta_ff):
        """Predicted change of one slack for a load change, without the tail; None when unmeasured."""
        figures = self.figures(driver, corner)
        if not figures or figures[check + "_ps"] is None:
            return 0.0
        if delta_ff == 0.0:
            return 0.0
        key = check + ("_up" if delta_ff > 0.0 else "_down")
        per_ff = figures[key]
        if per_ff is None and delta_ff < 0.0:
            per_ff = figures[check + "_up"]
        if per_ff is None:
            return None
        return per_ff * delta_ff

    def slacks(self, driver, delta, gains=False):
        """{corner: {check: slack after the change}}, the tail included for a changed branch.

        A predicted gain counts only with gains set: the trial moves every
        driver at once, and a neighbour's load can lift a driver's hold
        slack in it that the driver's own load lowers.
        """
        deltas = _deltas(delta)
        result = {}
        for corner in CORNERS:
            figures = self.figures(driver, corner)
            result[corner] = {}
            for check in CHECKS:
                now = figures[check + "_ps"] if figures else None
                if now is None:
                    result[corner][check] = None
                    continue
                load = deltas.get(corner, 0.0)
                moved = self.change(driver, corner, check, load)
                if moved is None:
                    result[corner][check] = float("-inf")
                    continue
                # The tail is charged against the predicted change, so that a
                # change predicted to gain more than the tail costs nothing.
                margin = (self.tail.get(corner) or {}).get(check, 0.0) if load != 0.0 else 0.0
                moved -= margin
                if not gains:
                    moved = min(moved, 0.0)
                result[corner][check] = now + moved
        return result

    def floor(self, driver, corner, check):
        now = self.figures(driver, corner)[check + "_ps"]
        first = ((self.first.get(driver) or {}).get("corners") or {}).get(corner) or {}
        before = first.get(check + "_ps")
        return min(before if before is not None else now, self.margin)

    def check(self, driver, delta, gains=False):
        """Verdict on the driver's load change against the routed netlist, in fF (per corner or one figure)."""
        if driver not in self.current:
            return Verdict(True)
        deltas = _deltas(delta)
        # a setup miss bars more load, a hold miss less
        missed = self.constrained.get(driver, ())
        for check, sign, word in (("setup", 1.0, "rise"), ("hold", -1.0, "fall")):
            if check in missed and any(sign * value > 1e-9 for value in deltas.values()):
                return Verdict(False, driver, "load", why="%s missed functional %s after round 1, so its load "
                                                          "may not %s (%s)" % (driver, check, word, ", ".join(
                                                              "%+.2f fF at %s" % (deltas[c], c) for c in CORNERS)))
        after = self.slacks(driver, deltas, gains)
        for corner in CORNERS:
            for check in CHECKS:
                value = after[corner][check]
                if value is None:
                    continue
                now = self.figures(driver, corner)[check + "_ps"]
                floor = self.floor(driver, corner, check)
                if value == float("-inf"):
                    return Verdict(False, driver, check, now, value, floor, corner,
                                   "%s has no measured %s change for this load change at %s" % (driver, check, corner))
                if value < floor - 1e-9 and value < now - 1e-9:
                    return Verdict(False, driver, check, now, value, floor, corner)
        return Verdict(True)

    def check_all(self, deltas):
        for driver, delta in deltas.items():
            verdict = self.check(driver, delta)
            if not verdict.ok:
                return verdict
        return Verdict(True)

    def lost_checks(self, tolerance_ps=0.01):
        """{driver: checks} of drivers whose functional slack at a corner is below the smaller of its first value and the margin."""
        result = {}
        for driver, entry in self.current.items():
            first = (self.first.get(driver) or {}).get("corners") or {}
            for corner in CORNERS:
                figures = entry["corners"].get(corner) or {}
                before = first.get(corner) or {}
                for check in CHECKS:
                    if (figures.get(check + "_ps") is not None and before.get(check + "_ps") is not None
                            and figures[check + "_ps"] < min(before[check + "_ps"], self.margin) - tolerance_ps):
                        result.setdefault(driver, set()).add(check)
        return result

    def lost(self, tolerance_ps=0.01):
        """Drivers whose functional slack at a corner is below the smaller of its first value and the margin."""
        return sorted(self.lost_checks(tolerance_ps))


# round 1's prediction and its error

def prediction(guard, deltas):
    """Predicted slack changes of every driver whose branch changes, for the next round to measure."""
    drivers = {}
    for driver, delta in deltas.items():
        delta = _deltas(delta)
        if driver not in guard.current or all(value == 0.0 for value in delta.values()):
            continue
        drivers[driver] = {corner: {"load_ff": delta[corner],
                                    **{check: guard.change(driver, corner, check, delta[corner]) for check in CHECKS}}
                           for corner in CORNERS}
    return {"drivers": drivers}


def write_prediction(data, folder):
    with open(os.path.join(folder, PREDICTION_FILE), "w") as stream:
        json.dump(data, stream, indent=1)


def read_prediction(reference_path):
    """Round 1's prediction, written beside its snapshot."""
    path = os.path.join(os.path.dirname(os.path.abspath(reference_path)), PREDICTION_FILE)
    try:
        with open(path) as stream:
            return json.load(stream)
    except OSError as error:
        raise ScanError("the guard's prediction %s of the reference round cannot be read: %s"
                        % (path, error.strerror))
    except ValueError as error:
        raise ScanError("the guard's prediction %s is no valid JSON: %s" % (path, error))


def errors(predicted, first, current):
    """Per corner and check: predicted less measured slack change of every driver that round 1 changed.

    A positive error means the guard was optimistic: the slack fell further
    (or rose less) than it predicted.
    """
    table = {corner: {check: [] for check in CHECKS} for corner in CORNERS}
    rows = []
    before_all = first["guard"]["drivers"]
    after_all = current["guard"]["drivers"]
    for driver, figures in sorted(predicted["drivers"].items()):
        before = (before_all.get(driver) or {}).get("corners") or {}
        after = (after_all.get(driver) or {}).get("corners") or {}
        for corner in CORNERS:
            for check in CHECKS:
                guess = figures[corner][check]
                start = (before.get(corner) or {}).get(check + "_ps")
                end = (after.get(corner) or {}).get(check + "_ps")
                if guess is None or start is None or end is None:
                    continue
                # measured against the change the guard priced, which credits no gain
                error = min(guess, 0.0) - (end - start)
                table[corner][check].append(error)
                rows.append([driver, corner, check, figures[corner]["load_ff"], guess, end - start, error])
    return table, rows


def tail(table):
    """Margin per corner and check: the 99th percentile of optimistic error, never below zero."""
    result = {}
    for corner, checks in table.items():
        result[corner] = {}
        for check, values in checks.items():
            high = _percentile(values, 0.99)
            result[corner][check] = max(high, 0.0) if high is not None else 0.0
    return result


def error_summary(table):
    """{corner: {check: [count, p1, p50, p99, max]}}"""
    result = {}
    for corner, checks in table.items():
        result[corner] = {}
        for check, values in checks.items():
            if values:
                result[corner][check] = [len(values), _percentile(values, 0.01), _percentile(values, 0.5),
                                         _percentile(values, 0.99), max(values)]
            else:
                result[corner][check] = [0, None, None, None, None]
    return result


def write_errors(folder, table, rows, margins, constrained):
    data = {"summary": error_summary(table), "tail": margins,
            "constrained": {driver: sorted(constrained[driver]) for driver in sorted(constrained)}
            if isinstance(constrained, dict) else sorted(constrained),
            "rows": rows}
    with open(os.path.join(folder, ERROR_FILE), "w") as stream:
        json.dump(data, stream, indent=1)
    return data


def round_guard(snapshot, reference, predicted, margin_ps, say):
    """The guard of a round and what it measured.

    Round 1 prices with the bare sensitivities. A later round measures
    round 1's error on the drivers it changed, prices with its tail, and
    forbids a higher load on every driver below the rule.
    """
    if reference is None:
        return Guard(snapshot, None, margin_ps), None
    plain = Guard(snapshot, reference, margin_ps)
    constrained = plain.lost_checks()
    say("drivers below the guard's rule after the last ECO, whose load may not rise (setup) or fall (hold): %d"
        % len(constrained))
    if predicted is None:
        return Guard(snapshot, reference, margin_ps, None, constrained), None
    table, rows = errors(predicted, reference, snapshot)
    margins = tail(table)
    for corner in CORNERS:
        say("guard error at %s over %d changed drivers: setup tail %.2f ps, hold tail %.2f ps"
            % (corner, len(table[corner]["setup"]), margins[corner]["setup"], margins[corner]["hold"]))
    guard = Guard(snapshot, reference, margin_ps, margins, constrained)
    return guard, {"table": table, "rows": rows, "tail": margins, "constrained": constrained}


# report tables

def _value(value, width=8):
    return ("%*s" % (width, "-")) if value is None else ("%*.2f" % (width, value))


def error_text(summary, margins):
    lines = ["Error is predicted less extracted change of functional slack, in ps, over the drivers whose "
             "scan branch round 1 changed; a positive error means the guard was optimistic.", ""]
    header = "%-8s %-6s %6s %8s %8s %8s %8s %10s" % ("corner", "check", "count", "p1", "p50", "p99", "max",
                                                      "margin")
    lines += [header, "-" * len(header)]
    for corner in CORNERS:
        for check in CHECKS:
            count, p1, p50, p99, high = summary[corner][check]
            lines.append("%-8s %-6s %6d %s %s %s %s %s" % (corner, check, count, _value(p1), _value(p50),
                                                           _value(p99), _value(high),
                                                           _value(margins[corner][check], 10)))
    return lines


def sensitivity_text(snapshot):
    """Distribution of the measured slack change per fF over every scan driver, per corner."""
    drivers = snapshot.get("guard", {}).get("drivers", {})
    lines = ["Functional slack change per fF of load on the scan drivers, from the trial timings "
             "(%d drivers)." % len(drivers), ""]
    header = "%-8s %-12s %6s %8s %8s %8s %8s %8s" % ("corner", "figure", "count", "min", "p1", "p50", "p99", "max")
    lines += [header, "-" * len(header)]
    for corner in CORNERS:
        for key in ("setup_up", "setup_down", "hold_up", "hold_down"):
            values = [entry["corners"][corner][key] for entry in drivers.values()
                      if entry["corners"].get(corner) and entry["corners"][corner][key] is not None]
            if not values:
                lines.append("%-8s %-12s %6d %8s" % (corner, key, 0, "none"))
                continue
            lines.append("%-8s %-12s %6d %s %s %s %s %s" % (
                corner, key, len(values), _value(min(values)), _value(_percentile(values, 0.01)),
                _value(_percentile(values, 0.5)), _value(_percentile(values, 0.99)), _value(max(values))))
    restore = [abs(entry["corners"][corner][check + "_restore_ps"]) for entry in drivers.values()
               for corner in CORNERS if entry["corners"].get(corner)
               for check in CHECKS if entry["corners"][corner][check + "_restore_ps"] is not None]
    wrong = 0
    for entry in drivers.values():
        for corner in CORNERS:
            figures = entry["corners"].get(corner)
            if not figures or None in figures["slew_ps"]:
                continue
            same, up, down = figures["slew_ps"]
            if up <= same or (figures["down_ff"] and figures["down_ff"] >= LEAST_DOWN_FF and down >= same):
                wrong += 1
    lines.append("")
    lines.append("Largest slack change from setting the routed models back: %s ps. Driver slews that did not "
                 "move with the trial load: %d." % (_value(max(restore) if restore else None, 0).strip(), wrong))
    return lines
