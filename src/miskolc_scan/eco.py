"""ECO round"""

import argparse
import json
import os
import re
import time

from . import kit
from .errors import ScanError

CORNERS = ("slow", "fast")
FILL_BASES = ("FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")
FILL_FLAVORS = ("R", "L", "SL")
ROUTE_ATTEMPTS = 3
DRC_ATTEMPTS = 2

_NO_ACCESS = re.compile(r"DRT-1231\]\s+Pin\s+(\S+)")
_DRC_NET = re.compile(r"\bnet:(\S+)")


def say(message):
    print("miskolc-scan: %s" % message, flush=True)


# fill cells

def fill_masters(exists):
    """Fill and decap masters of every Vt flavor for which exists(name) holds."""
    return [base + kit.LIBRARY_SUFFIX + tag for tag in FILL_FLAVORS for base in FILL_BASES
            if exists(base + kit.LIBRARY_SUFFIX + tag)]


def flavors_without_fill(masters, fills):
    """Vt flavors of the placed standard cells that no fill master covers."""
    covered = {kit.vt_of(name) for name in fills}
    used = {kit.vt_of(name) for name in masters} - {None}
    return sorted(used - covered, key=kit.VT_ORDER.index)


# routing

def pins_without_access(text):
    """Pins that detailed_route names in DRT-1231 messages, in order of first mention."""
    found = []
    for pin in _NO_ACCESS.findall(text):
        if pin not in found:
            found.append(pin)
    return found


def drc_nets(text):
    """Nets that a detailed-route DRC report names as sources, in order of first mention."""
    found = []
    for line in text.splitlines():
        if not line.strip().startswith("srcs:"):
            continue
        for net in _DRC_NET.findall(line):
            if net not in found:
                found.append(net)
    return found


class NoAccess(Exception):
    """A routing session that stopped on pins without access point, with the nets of those pins."""

    def __init__(self, pins, nets):
        Exception.__init__(self, "detailed_route found no access point for %d pins (first %s)"
                           % (len(pins), pins[0] if pins else "none named"))
        self.pins = list(pins)
        self.nets = list(nets)


def route_failure(text):
    """The error message for a detailed route that stopped, from its messages."""
    pins = pins_without_access(text)
    if pins:
        return "detailed_route found no access point for %d pins (first %s)" % (len(pins), pins[0])
    errors = [line for line in text.splitlines() if line.startswith("[ERROR")]
    return "detailed_route failed: %s" % (errors or text.strip().splitlines() or ["no message"])[-1]


def route_with_retries(route, attempts=ROUTE_ATTEMPTS, progress=say):
    """Run an ECO's routing session, and run it again from the start after pins without access point.

    route(retried) runs one whole session in a new OpenROAD process, from
    the database before the ECO, with the wires of the retried nets
    destroyed as well. It raises NoAccess when the router stops with
    DRT-1231. A session after such a stop is never reused, since a second
    detailed_route in it rerouted most of the block. The nets retried are
    returned. ScanError is raised when the attempts are used up or a pin's
    nets have been retried already.
    """
    retried = []
    for attempt in range(1, attempts + 1):
        try:
            route(list(retried))
            return retried
        except NoAccess as failure:
            pins = failure.pins
            nets = [net for net in failure.nets if net not in retried]
        if attempt == attempts:
            break
        if not nets:
            raise ScanError("detailed_route found no access point for %s, and its net has been rerouted "
                            "already or is a supply net" % (pins[0] if pins else "a pin it did not name"))
        retried += nets
        progress("DRT-1231 on %d pins; routing again from the start in a new session with the wires of "
                 "%d more nets destroyed (attempt %d of %d)" % (len(pins), len(nets), attempt + 1, attempts))
    raise ScanError("detailed_route still found pins without access point after %d attempts (first %s)"
                    % (attempts, pins[0] if pins else "not named"))


# clock nets and changed wires

def changed_nets(before, after):
    """Nets whose wire shapes differ between two signature maps, each with how it changed."""
    result = {}
    for name in sorted(set(before) | set(after)):
        if name in before and name in after and before[name] == after[name]:
            continue
        if name not in after:
            kind = "removed"
        elif name not in before:
            kind = "new"
        elif before[name] is None:
            kind = "routed"
        elif after[name] is None:
            kind = "unrouted"
        else:
            kind = "rerouted"
        result[name] = kind
    return result


def clock_record(clocks, held, changed, edited):
    """What one ECO did to the block's clock nets."""
    clocks = set(clocks)
    moved = sorted(name for name in changed if name in clocks)
    return {
        "clock_nets": len(clocks),
        "held": len(held),
        "held_nets": sorted(held),
        "edited": sorted(clocks & set(edited)),
        "changed": moved,
        "changed_count": len(moved),
        "changed_unedited": [name for name in moved if name not in edited],
    }


def clock_report_lines(record, limit=20):
    lines = ["Clock nets"]
    lines.append("  clock nets             %6d" % record["clock_nets"])
    lines.append("  held through the route %6d" % record["held"])
    lines.append("  named by the edits     %6d" % len(record["edited"]))
    lines.append("  routing changed        %6d" % record["changed_count"])
    lines.append("  changed, not edited    %6d" % len(record["changed_unedited"]))
    for name in record["changed"][:limit]:
        lines.append("    %s%s" % (name, "" if name in record["edited"] else " (no edit names it)"))
    if record["changed_count"] > limit:
        lines.append("    ... %d more in eco_clock.json" % (record["changed_count"] - limit))
    lines.append("  held:")
    for name in record.get("held_nets", []):
        lines.append("    %s" % name)
    return lines


# placement clear of clock wires

def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


class ShapeIndex:
    """Boxes per layer in square bins, so that a cell is checked against its neighbourhood only."""

    def __init__(self, shapes, size):
        self.size = size
        self.bins = {}
        for layer, boxes in shapes.items():
            for box in boxes:
                for key in self._keys(layer, box):
                    self.bins.setdefault(key, []).append(box)

    def _keys(self, layer, box):
        for column in range(box[0] // self.size, box[2] // self.size + 1):
            for row in range(box[1] // self.size, box[3] // self.size + 1):
                yield layer, column, row

    def get(self, layer, box):
        found = []
        for key in self._keys(layer, box):
            found += self.bins.get(key, ())
        return found


def clear_of(boxes, shapes):
    """True when no (layer, box) of a cell overlaps a shape of that layer.

    shapes maps a layer to its boxes, or is a ShapeIndex.
    """
    for layer, box in boxes:
        others = shapes.get(layer, box) if isinstance(shapes, ShapeIndex) else shapes.get(layer, ())
        for other in others:
            if overlaps(box, other):
                return False
    return True


def free_positions(x0, site_width, site_count, occupied, width):
    """Site-aligned x of every place in a row where a cell of this width fits between occupied spans."""
    sites = -(-width // site_width)
    taken = [False] * site_count
    for low, high in occupied:
        first = max(0, (low - x0) // site_width)
        last = min(site_count, -(-(high - x0) // site_width))
        for index in range(first, last):
            taken[index] = True
    result = []
    run = 0
    for index in range(site_count):
        run = 0 if taken[index] else run + 1
        if run >= sites:
            result.append(x0 + (index - sites + 1) * site_width)
    return result


def nearest_clear(target, rows, width, is_clear, limit):
    """Nearest free, clear position (row, x) to target within limit (Manhattan, DBU), or None.

    rows is a list of (y, x0, site_width, site_count, occupied) and
    is_clear(row, x) says whether a cell placed there keeps off every
    clock shape.
    """
    tx, ty = target
    best, best_distance = None, None
    for row in sorted(rows, key=lambda item: abs(item[0] - ty)):
        dy = abs(row[0] - ty)
        if dy > limit or (best_distance is not None and dy >= best_distance):
            break
        positions = free_positions(row[1], row[2], row[3], row[4], width)
        for x in sorted(positions, key=lambda value: abs(value - tx)):
            distance = dy + abs(x - tx)
            if distance > limit or (best_distance is not None and distance >= best_distance):
                break
            if is_clear(row, x):
                best, best_distance = (row, x), distance
                break
    return best


# one round

class RoundResult:
    def __init__(self, out, summary, seconds):
        self.out = out
        self.db = os.path.join(out, "eco.odb")
        self.spef = {corner: os.path.join(out, "%s.spef" % corner) for corner in CORNERS}
        self.summary = summary
        self.seconds = seconds

    @property
    def nets_touched(self):
        return self.summary["nets_touched"]

    @property
    def nets_rerouted(self):
        return self.summary["nets_rerouted"]

    @property
    def drc(self):
        return self.summary["drc_violations"]

    @property
    def changed_nets(self):
        return self.summary["changed_nets"]

    @property
    def clock(self):
        return self.summary["clock"]


def run_round(db, edits, out, reroute_nets=(), threads=4, progress=say):
    """Apply an edit list, reroute, extract, and return a RoundResult."""
    from .launch import run_odb

    start = time.time()
    out = os.path.abspath(out)
    work = os.path.join(out, "work")
    os.makedirs(work, exist_ok=True)
    result = os.path.join(out, "eco.odb")
    report = os.path.join(out, "eco_report.txt")
    spefs = {corner: os.path.join(out, "%s.spef" % corner) for corner in CORNERS}
    summary_path = os.path.join(work, "eco_summary.json")
    record = os.path.join(out, "eco_record.json")
    for path in [result, report, summary_path, record] + list(spefs.values()):
        if os.path.exists(path):
            os.remove(path)

    # apply and reroute, in a new session for each attempt
    no_access = os.path.join(work, "eco_no_access.json")
    attempts = []
    for name in os.listdir(work):
        if name.startswith("openroad_eco_attempt"):
            os.remove(os.path.join(work, name))

    def route(retried):
        attempts.append(retried)
        if os.path.exists(no_access):
            os.remove(no_access)
        try:
            run_odb("eco.py", {
                "db": os.path.abspath(db),
                "edits": os.path.abspath(edits),
                "reroute_nets": list(reroute_nets),
                "retried_nets": list(retried),
                "attempt": len(attempts),
                "no_access": no_access,
                "out": result,
                "report": report,
                "summary": summary_path,
                "record": record,
                "threads": threads,
            }, work, threads, progress)
        except ScanError:
            if not os.path.isfile(no_access):
                raise
            with open(no_access) as stream:
                found = json.load(stream)
            log = os.path.join(work, "openroad_eco.log")
            if os.path.isfile(log):
                os.replace(log, os.path.join(work, "openroad_eco_attempt%d.log" % len(attempts)))
            raise NoAccess(found["pins"], found["nets"])

    route_with_retries(route, progress=progress)

    # extract the result
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    extract_start = time.time()
    try:
        run_odb("extract.py", {
            "db": result,
            "rules": os.path.join(platform, "rcx_patterns.rules"),
            "spef": spefs,
        }, work, threads, progress)
    except ScanError:
        for path in [result] + list(spefs.values()):
            if os.path.exists(path):
                os.remove(path)
        raise
    with open(summary_path) as stream:
        summary = json.load(stream)
    summary["steps"].append(["extraction", time.time() - extract_start])
    with open(report, "a") as stream:
        stream.write("Extraction\n")
        for corner in CORNERS:
            stream.write("  %-6s %s\n" % (corner, spefs[corner]))
        stream.write("  time (s) %.1f\n" % summary["steps"][-1][1])
    return RoundResult(out, summary, time.time() - start)


# command

class Parser(argparse.ArgumentParser):
    def error(self, message):
        raise ScanError(message)


def parser():
    result = Parser(prog="miskolc-scan eco",
                    description="Apply an edit list to a routed database, reroute and extract.")
    result.add_argument("--db", required=True, help="routed database, written before extraction")
    result.add_argument("--edits", required=True)
    result.add_argument("--settings")
    result.add_argument("--reroute-nets", help="file of net names to destroy and reroute as well")
    result.add_argument("--out", required=True)
    result.add_argument("--threads", type=int, default=4)
    return result


def read_net_list(path):
    if not os.path.isfile(path):
        raise ScanError("net list %s does not exist" % path)
    with open(path) as stream:
        return [line.strip() for line in stream if line.strip() and not line.startswith("#")]


def main(argv):
    from .edits import load_edit_list
    from .settings import load_settings

    args = parser().parse_args(argv)
    if not os.path.isfile(args.db):
        raise ScanError("database %s does not exist" % args.db)
    edit_list = load_edit_list(args.edits)
    load_settings(args.settings)
    extra_nets = read_net_list(args.reroute_nets) if args.reroute_nets else []
    if not edit_list.edits and not extra_nets:
        raise ScanError("the edit list is empty and no nets are given to reroute")
    os.makedirs(args.out, exist_ok=True)
    result = os.path.join(args.out, "eco.odb")
    if os.path.exists(result) and os.path.samefile(result, args.db):
        raise ScanError("output %s would overwrite an input" % result)

    say("%d edits, %d extra nets to reroute" % (len(edit_list.edits), len(extra_nets)))
    outcome = run_round(args.db, args.edits, args.out, extra_nets, args.threads)
    say("wrote %s, slow.spef and fast.spef in %.0f s (%d nets touched, %d rerouted, %d DRC violations, "
        "%d clock nets changed their routing)" % (outcome.db, outcome.seconds, outcome.nets_touched,
                                                  outcome.nets_rerouted, outcome.drc, outcome.clock["changed_count"]))
    return 0
